import re
import subprocess
import time
from dataclasses import dataclass, field
from pathlib import Path

from .odb import group_nets
from .timing import TCL, TimingError, canonical, cut_resistances, openroad_command, tail, write_settings

# OpenRCX grounds a pair of segments whose coupling is below its threshold (0.1 fF by default) on one side only, and
# most of a group's pairs are smaller than that, so the scratch copy keeps every pair.
COUPLING_THRESHOLD_FF = 1e-6
EXTRACT_TIMEOUT_S = 3600


class ExtractionError(Exception):
    pass


@dataclass
class GroupCoupling:
    """Coupling of each added group to each signal net, from an extraction of the scratch copy (farads)."""
    coupling: dict
    totals: dict = field(default_factory=dict)
    seconds: dict = field(default_factory=dict)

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


def group_coupling(config, edited, groups, folder, cancel=None):
    """Per-group extraction of an edited copy: the scratch copy, its extraction and its coupling table.

    edited is the database that the shape writer made from these groups. Raises ExtractionError when the groups
    carry no change rows or any step fails, and Cancelled when cancel is set first.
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
    return table

