import contextlib
import re
import subprocess
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

from .odb import group_nets
from .timing import TCL, TimingError, canonical, cut_resistances, openroad_command, tail, write_settings

# OpenRCX grounds a pair of segments whose coupling is below its threshold (0.1 fF by default) on one side only, and
# most of a group's pairs are smaller than that, so the scratch copy keeps every pair.
COUPLING_THRESHOLD_FF = 1e-6
EXTRACT_TIMEOUT_S = 3600
# A net whose total capacitance grew by less than this is taken as unchanged: an untouched net extracts exactly as
# in the start, and SPEF prints six digits.
MOVED_F = 1e-20
# Groups extracted alone in one round: two waves of config.jobs processes, each about 20 s on the full-size start
# (write, extraction and read in one thread). Copies not done within the time limit keep the split.
ALONE_WAVES = 2
ALONE_TIMEOUT_S = 180


class ExtractionError(Exception):
    pass


@dataclass
class GroupCoupling:
    """Each added group's capacitance onto each signal net (farads): its coupling in the scratch copy, or for the
    groups in refined, the net's own gain in a copy of the start with that group alone added as supply metal."""
    coupling: dict
    totals: dict = field(default_factory=dict)
    seconds: dict = field(default_factory=dict)
    refined: set = field(default_factory=set)
    missing: dict = field(default_factory=dict)

    def on(self, net):
        """{group: farads} of the groups coupled to one net."""
        net = canonical(net)
        return {group: nets[net] for group, nets in self.coupling.items() if nets.get(net, 0.0) > 0}


def rows_of(groups):
    """[(group id, rows)] of candidates that carry change rows, or None when any of them has none."""
    found = []
    for group in groups:
        rows = getattr(group, "rows", None)
        if not rows:
            return None
        found.append((group.id, rows))
    return found


class Cancelled(Exception):
    pass


def run_cancellable(argv, log, cancel=None, timeout=EXTRACT_TIMEOUT_S):
    """Runs a tool to its end, or ends it when cancel (a threading.Event) is set."""
    if cancel is not None and cancel.is_set():
        raise Cancelled()
    started = time.monotonic()
    with open(log, "w") as stream:
        process = subprocess.Popen(argv, stdin=subprocess.DEVNULL, stdout=stream, stderr=subprocess.STDOUT)
        try:
            while True:
                try:
                    process.wait(timeout=1.0)
                    break
                except subprocess.TimeoutExpired:
                    if cancel is not None and cancel.is_set():
                        raise Cancelled()
                    if time.monotonic() - started > timeout:
                        raise ExtractionError(f"openroad ran past {timeout} s; see {log}")
        except BaseException:
            process.kill()
            process.wait()
            raise
    if process.returncode != 0:
        raise ExtractionError(f"openroad failed (exit {process.returncode}); see {log}: {tail(log)}")


def extract(config, database, spef, log, cancel=None, threshold_ff=None):
    """OpenRCX with the verification's rules and settings; threshold_ff replaces its coupling threshold."""
    if config.rcx_rules is None:
        raise ExtractionError("parasitics.rcx_rules is needed to extract the database")
    spef = Path(spef)
    values = {"step": "extract", "odb": Path(database).resolve(), "rules": config.rcx_rules, "spef": spef.resolve(),
              "cut_ohms": cut_resistances(config)}
    if threshold_ff is not None:
        values["coupling_threshold"] = threshold_ff
    settings = write_settings(spef.with_suffix(".extract.tcl"), values, TCL / "verify.tcl")
    spef.unlink(missing_ok=True)
    try:
        command = openroad_command(settings)
    except TimingError as error:
        raise ExtractionError(str(error)) from None
    run_cancellable(command, log, cancel)
    if not spef.exists():
        raise ExtractionError(f"the extraction wrote no SPEF; see {log}")
    return spef


def read_coupling(spef):
    """GroupCoupling from a SPEF of the scratch copy: each group net's coupling to every other net, read in the
    other net's section, and every net's total capacitance."""
    names, farads_per_unit = {}, 1e-12
    coupling, totals = {}, {}
    groups_seen = set()
    net, group = None, None
    section = None
    with open(spef) as stream:
        for line in stream:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*D_NET":
                    _, name, total = line.split()[:3]
                    net = canonical(names.get(name, name))
                    group = group_nets.group_of(net)
                    totals[net] = float(total) * farads_per_unit
                    if group is not None:
                        groups_seen.add(group)
                    section = None
                elif word in ("*CAP", "*RES", "*CONN", "*END"):
                    section = word
                elif word == "*C_UNIT":
                    value, unit = line.split()[1:3]
                    farads_per_unit = float(value) * {"PF": 1e-12, "FF": 1e-15}[unit.upper()]
                elif word == "*NAME_MAP":
                    section = word
                elif section == "*NAME_MAP" and re.match(r"\*\d+\s", line):
                    key, value = line.split()[:2]
                    names[key] = value
                continue
            if section != "*CAP" or net is None or group is not None:
                continue
            parts = line.split()
            if len(parts) != 4:
                continue
            for node in parts[1:3]:
                owner = group_nets.group_of(names.get(node.split(":", 1)[0], ""))
                if owner is not None:
                    entry = coupling.setdefault(owner, {})
                    entry[net] = entry.get(net, 0.0) + float(parts[3]) * farads_per_unit
                    break
    for found in groups_seen:
        coupling.setdefault(found, {})
    return GroupCoupling(coupling, totals)


def net_totals(spef):
    """{net: total capacitance in farads} from the *D_NET lines of a SPEF."""
    names, totals, farads_per_unit = {}, {}, 1e-12
    in_map = False
    with open(spef) as stream:
        for line in stream:
            if not line.startswith("*"):
                continue
            if line.startswith("*D_NET"):
                in_map = False
                _, name, total = line.split()[:3]
                totals[canonical(names.get(name, name))] = float(total) * farads_per_unit
            elif in_map and re.match(r"\*\d+\s", line):
                key, value = line.split()[:2]
                names[key] = value
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                farads_per_unit = float(value) * {"PF": 1e-12, "FF": 1e-15}[unit.upper()]
            elif not in_map:
                continue
    return totals


def group_coupling(config, edited, groups, folder, cancel=None, alone=None, start_spef=None):
    """Per-group extraction of an edited copy: the scratch copy, its extraction and its coupling table.

    edited is the database that the shape writer made from these groups. alone lists the groups to extract alone
    as well (see alone_gains); by default every group is, when there are no more than alone_limit(config) of them.
    Raises ExtractionError when the groups carry no change rows or any step fails, and Cancelled when cancel is set
    first.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    found = rows_of(groups)
    if found is None:
        raise ExtractionError("the groups carry no change rows")
    seconds = {}
    started = time.monotonic()
    try:
        scratch = group_nets.write(edited, folder / "groups.odb", found, folder / "groups.log")
    except Exception as error:
        raise ExtractionError(f"scratch copy: {error}") from None
    seconds["write"] = time.monotonic() - started
    if cancel is not None and cancel.is_set():
        raise Cancelled()
    started = time.monotonic()
    spef = extract(config, scratch, folder / "groups.spef", folder / "groups_extract.log", cancel,
                   COUPLING_THRESHOLD_FF)
    seconds["extract"] = time.monotonic() - started
    started = time.monotonic()
    table = read_coupling(spef)
    missing = [group for group, _ in found if group_nets.net_name(group) not in table.totals]
    if missing:
        raise ExtractionError(f"the scratch extraction holds no net for group {missing[0]}; see "
                              f"{folder / 'groups_extract.log'}")
    seconds["read"] = time.monotonic() - started
    table.seconds = seconds
    if alone is None:
        alone = [group for group, _ in found] if len(found) <= alone_limit(config) else []
    if alone:
        if cancel is not None and cancel.is_set():
            raise Cancelled()
        table = refined(table, alone_gains(config, edited, groups, alone, folder / "alone", start_spef))
    return table



def alone_limit(config):
    return ALONE_WAVES * max(1, int(getattr(config, "jobs", 1) or 1))


def gains_between(before, after):
    """{net: farads gained} of every net whose total grew from one {net: farads} to the other."""
    return {net: after[net] - before[net] for net in after if net in before and after[net] - before[net] > MOVED_F}


@dataclass
class AloneGains:
    """Each group's own gain on every net, {group: {net: farads}}, and the groups left out with the reason."""
    gains: dict
    missing: dict
    seconds: float = 0.0


def alone_gains(config, edited, groups, chosen, folder, start_spef=None, held=None, timeout=ALONE_TIMEOUT_S):
    """Extracts, for each chosen group, a copy of the start with that group alone added as supply metal.

    The copies are made from the edited database by taking the other groups out, and each gain is taken against
    start_spef, or against a copy with every group taken out when there is none. At most config.jobs copies are
    made and extracted at once, each inside held() when given. Copies not done within timeout are left out.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    found = rows_of(groups)
    if found is None:
        raise ExtractionError("the groups carry no change rows")
    known = {group for group, _ in found}
    chosen = list(dict.fromkeys(chosen))
    unknown = [group for group in chosen if group not in known]
    if unknown:
        raise ExtractionError(f"group {unknown[0]} is not in the edited copy")
    held = held or contextlib.nullcontext
    stop = threading.Event()
    timer = threading.Timer(timeout, stop.set)
    timer.daemon = True
    started = time.monotonic()

    def totals_of(keep):
        name = "bare" if keep is None else f"group_{keep}"
        with held():
            if stop.is_set():
                raise Cancelled()
            try:
                database = group_nets.write(edited, folder / f"{name}.odb", found, folder / f"{name}.log",
                                            alone=True, keep=keep)
            except Exception as error:
                raise ExtractionError(f"copy with {name}: {error}") from None
            if stop.is_set():
                raise Cancelled()
            spef = extract(config, database, folder / f"{name}.spef", folder / f"{name}_extract.log", stop)
        totals = net_totals(spef)
        Path(database).unlink(missing_ok=True)
        spef.unlink(missing_ok=True)
        return totals

    gains, missing = {}, {}
    timer.start()
    try:
        with ThreadPoolExecutor(max_workers=max(1, int(getattr(config, "jobs", 1) or 1))) as pool:
            base = pool.submit(net_totals, start_spef) if start_spef else pool.submit(totals_of, None)
            copies = {group: pool.submit(totals_of, group) for group in chosen}
            try:
                before = base.result()
            except Cancelled:
                raise ExtractionError(f"the copy without groups was not extracted within {timeout} s") from None
            except BaseException:
                stop.set()
                raise
            for group, future in copies.items():
                try:
                    gains[group] = gains_between(before, future.result())
                except Cancelled:
                    missing[group] = f"not done within {timeout} s"
                except ExtractionError as error:
                    missing[group] = str(error)
    finally:
        timer.cancel()
    return AloneGains(gains, missing, time.monotonic() - started)


def refined(table, alone):
    """The table with each group of alone described by its own gain on every net instead of its coupling."""
    coupling = {group: dict(nets) for group, nets in table.coupling.items()}
    for group, nets in alone.gains.items():
        coupling[group] = dict(nets)
    seconds = dict(table.seconds)
    seconds["alone"] = seconds.get("alone", 0.0) + alone.seconds
    return GroupCoupling(coupling, table.totals, seconds, set(table.refined) | set(alone.gains),
                         {**table.missing, **alone.missing})
