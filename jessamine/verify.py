import hashlib
import json
import os
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from .timing import (CHECKS, TCL, TimingError, extract, file_name, read_rows, run_openroad, scene_name,
                     scene_settings, scenes_of, seconds, write_settings)

FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns")
ROLES = ("data", "launch", "capture")
# Extraction is deterministic, but new supply metal near a clock or data wire moves a slack by fractions of a
# femtosecond (0.014 fs of hold on the reduced block). A fall counts as worse from 1 fs, the resolution at which
# signoff reports slack.
NOISE_S = 1e-15


@dataclass
class SceneTiming:
    scene: str
    figures: dict
    endpoints: dict
    paths: dict = field(default_factory=dict)

    def as_json(self):
        return {"scene": self.scene, "figures": self.figures, "endpoints": self.endpoints, "paths": self.paths}


def parse_scene(scene, path):
    figures, endpoints, paths = {}, {check: {} for check in CHECKS}, {check: {} for check in CHECKS}
    for row in read_rows(path):
        if row[0] == "end":
            endpoints[row[1]][row[2]] = seconds(row[3])
        elif row[0] == "figure":
            figures[f"{row[1]}_wns"] = seconds(row[2])
            figures[f"{row[1]}_tns"] = float(row[3])
        elif row[0] == "path":
            paths[row[1]].setdefault(row[2], {})[row[3]] = row[4:]
    missing = [figure for figure in FIGURES if figure not in figures]
    if missing:
        raise TimingError(f"{path}: no figure for {', '.join(missing)}")
    return SceneTiming(scene, figures, endpoints, paths)


def time_database(config, database, folder, thresholds=None):
    """Extracts the database and times every scene in parallel processes: {scene: SceneTiming}.

    thresholds is {scene: {check: seconds}}: the nets of each worst path below it are read back for back-out.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    spef = extract(config, database, folder / "parasitics.spef", folder / "extract.log")
    jobs = []
    for mode, corner in scenes_of(config):
        scene = scene_name(mode, corner)
        result = folder / f"{file_name(scene)}.tsv"
        result.unlink(missing_ok=True)
        limits = (thresholds or {}).get(scene, {})
        settings = write_settings(folder / f"{file_name(scene)}.tcl", scene_settings(
            config, mode, corner, database, spef, folder, step="time", result=result.resolve(),
            thresholds={check: limits.get(check, "") for check in CHECKS}), TCL / "verify.tcl")
        jobs.append((scene, settings, folder / f"{file_name(scene)}.log", result))
    with ThreadPoolExecutor(max_workers=config.jobs) as pool:
        list(pool.map(lambda job: run_openroad(job[1], job[2]), jobs))
    return {scene: parse_scene(scene, result) for scene, _, _, result in jobs}


def save_timing(path, results):
    Path(path).write_text(json.dumps({scene: result.as_json() for scene, result in results.items()}))


def load_timing(path):
    stored = json.loads(Path(path).read_text())
    return {scene: SceneTiming(**entry) for scene, entry in stored.items()}


def digest_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def start_key(config):
    """What the start's timing depends on: the database, the libraries, the constraints, the rules and the tools."""
    version = subprocess.run(["openroad", "-version"], capture_output=True, text=True).stdout.strip()
    files = [config.database, config.rcx_rules, *(path for corner in config.corners for path in config.liberty[corner]),
             *(path for mode in config.modes for path in mode.sdc), TCL / "verify.tcl"]
    described = {"files": {str(path): digest_of(path) for path in files},
                 "modes": [(mode.name, sorted(mode.vars.items())) for mode in config.modes],
                 "corners": list(config.corners), "derate": config.derate, "cuts": sorted(config.resistance.items()),
                 "openroad": version, "root": str(Path.cwd())}
    return hashlib.sha256(json.dumps(described, sort_keys=True).encode()).hexdigest()


def start_timing(config, cache=None):
    """The unedited start, timed as every edited copy is. The run is kept under the cache and reused."""
    cache = Path(cache or os.environ.get("JESSAMINE_CACHE") or Path.home() / ".cache" / "jessamine")
    folder = cache / "start-timing" / start_key(config)
    stored = folder / "timing.json"
    if stored.exists():
        return load_timing(stored)
    results = time_database(config, config.database, folder)
    save_timing(stored, results)
    return results


def thresholds_of(start):
    """Path nets are read below max(start WNS, 0): no other endpoint can make WNS or TNS worse."""
    return {scene: {check: max(result.figures[f"{check}_wns"], 0.0) + NOISE_S for check in CHECKS}
            for scene, result in start.items()}


def compare(start, edited, noise=NOISE_S):
    rows = []
    for scene, result in edited.items():
        for figure in FIGURES:
            before, after = start[scene].figures[figure], result.figures[figure]
            delta = after - before if np.isfinite(before) and np.isfinite(after) else 0.0 if before == after else -np.inf
            # the judge prints slack to the noise step, so a fall of less than a step can still show as one
            if np.isfinite(delta):
                worse = round(after / noise) < round(before / noise)
            else:
                worse = delta < 0
            rows.append({"scene": scene, "figure": figure, "start": before, "edited": after, "delta": delta,
                         "worse": bool(worse)})
    return rows


def write_timing_tsv(path, rows):
    def ps(value):
        return "inf" if value == np.inf else "-inf" if value == -np.inf else f"{value * 1e12:.3f}"
    found = {(row["scene"], row["figure"]): row for row in rows}
    lines = ["scene\tcheck\twns_before_ps\twns_after_ps\ttns_before_ps\ttns_after_ps\tstatus"]
    for scene in dict.fromkeys(row["scene"] for row in rows):
        for check in CHECKS:
            wns, tns = found[(scene, f"{check}_wns")], found[(scene, f"{check}_tns")]
            status = "worse" if wns["worse"] or tns["worse"] else "held"
            lines.append(f"{scene}\t{check}\t{ps(wns['start'])}\t{ps(wns['edited'])}\t{ps(tns['start'])}\t"
                         f"{ps(tns['edited'])}\t{status}")
    Path(path).write_text("\n".join(lines) + "\n")


def shape_writer(config, meta):
    """write_copy for verify_and_back_out: the start with the groups' change-list rows added, by the shape writer."""
    from .odb import write_shapes

    def write_copy(groups, folder):
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        rows = [row for group in groups for row in group.rows]
        return write_shapes.write(config.database, folder / "edited.odb", rows, meta, folder / "write_shapes.log")
    return write_copy


# back-out

@dataclass
class Fallen:
    scene: str
    check: str
    pin: str
    start: float
    edited: float
    nets: dict

    @property
    def fall(self):
        return self.start - self.edited


def fallen_endpoints(start, edited, rows, noise=NOISE_S):
    """Endpoints whose slack fell, in every scene and check whose WNS or TNS got worse."""
    found = []
    for scene, check in sorted({(row["scene"], row["figure"].split("_")[0]) for row in rows if row["worse"]}):
        before, after = start[scene].endpoints[check], edited[scene].endpoints[check]
        for pin, nets in edited[scene].paths.get(check, {}).items():
            slack = after.get(pin, np.inf)
            if slack < before.get(pin, np.inf) - noise:
                found.append(Fallen(scene, check, pin, before.get(pin, np.inf), slack,
                                    {role: list(nets.get(role, [])) for role in ROLES}))
    return found


def hurting(check):
    """Added capacitance on these roles of a path makes its check worse."""
    return ("data", "launch") if check == "setup" else ("capture",)


def group_effects(groups, context, fallen, derate):
    """{group id: [estimated delay on each fallen endpoint's path]} (seconds), and the same over all roles."""
    index = {name: number for number, name in enumerate(context.nets)}
    ohms = context.net_driver_res.max(axis=1) + 0.5 * context.net_wire_res
    paths = []
    for entry in fallen:
        worse = {index[net] for role in hurting(entry.check) for net in entry.nets[role] if net in index}
        every = {index[net] for role in ROLES for net in entry.nets[role] if net in index}
        paths.append((worse, every))
    effects, any_effect = {}, {}
    for group in groups:
        delays = {}
        for net, _, _, _, farads in group.couplings:
            delays[int(net)] = delays.get(int(net), 0.0) + farads * ohms[int(net)] * (1.0 + derate)
        effects[group.id] = [sum(delays.get(net, 0.0) for net in worse) for worse, _ in paths]
        any_effect[group.id] = sum(delays.get(net, 0.0) for _, every in paths for net in every)
    return effects, any_effect


def removals(groups, context, fallen, derate):
    """Groups to take out, largest estimated effect first, until each fallen endpoint is estimated to be back at its
    start slack. An endpoint that no group's estimate reaches is left to the caller's other rules, since covering it
    would take out every group."""
    effects, _ = group_effects(groups, context, fallen, derate)
    need = np.array([entry.fall for entry in fallen])
    reached = np.zeros(len(fallen), bool)
    for values in effects.values():
        reached |= np.asarray(values) > 0
    need[~reached] = 0.0
    chosen = []
    for group in sorted(groups, key=lambda group: -sum(effects[group.id])):
        if not np.any(need > 0):
            break
        gain = np.array(effects[group.id])
        if np.any(gain[need > 0] > 0):
            chosen.append(group)
            need -= gain
    return chosen


def on_clock_nets(groups, context):
    """Groups with any estimated coupling onto a clock net."""
    clock = context.net_is_clock
    return [group for group in groups
            if any(0 <= int(net) < len(clock) and clock[int(net)] for net, *_ in group.couplings)]


def locked_nets(context, fallen):
    index = {name: number for number, name in enumerate(context.nets)}
    return sorted({index[net] for entry in fallen for role in ROLES for net in entry.nets[role] if net in index})


@dataclass
class Round:
    name: str
    groups: list
    worse: list
    removed: list = field(default_factory=list)
    locked: list = field(default_factory=list)
    passed: bool = False


@dataclass
class Outcome:
    groups: list
    rows: list
    rounds: list
    timed: bool


def least_effect_half(groups, any_effect):
    ranked = sorted(groups, key=lambda group: any_effect[group.id])
    return ranked[:max(1, len(ranked) // 2)]


def verify_and_back_out(config, context, chosen, write_copy, folder, refill=None, guard=None, start=None,
                        deadline=None, nearby=None):
    """Verification rounds over the chosen groups (candidates with id and couplings).

    write_copy(groups, folder) returns the path of an edited copy of the start. refill(kept, removed, locked) returns
    the next set after a back-out, from the remaining candidates. deadline is a time.monotonic() value past which no
    further set is timed. nearby(groups, nets) gives the groups whose metal lies near the wires of those nets, for
    falls that no estimated coupling explains. Returns the Outcome that ships.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    start = start or start_timing(config)
    thresholds = thresholds_of(start)
    rounds = []
    failed = []

    def timed(groups, name):
        if deadline is not None and time.monotonic() > deadline:
            write_rounds(folder / "rounds.tsv", rounds)
            raise TimingError(f"the time limit ran out before {name} could be timed; no verified set to ship")
        database = write_copy(groups, folder / name)
        edited = time_database(config, database, folder / name, thresholds)
        rows = compare(start, edited)
        record = Round(name, [group.id for group in groups],
                       [f"{row['scene']} {row['figure']}" for row in rows if row["worse"]])
        record.passed = not record.worse
        rounds.append(record)
        if not record.passed:
            failed.extend(fallen_endpoints(start, edited, rows))
        return rows, record

    def finish(groups, rows, was_timed):
        write_timing_tsv(folder / "timing.tsv", rows)
        write_rounds(folder / "rounds.tsv", rounds)
        return Outcome(groups, rows, rounds, was_timed)

    unchanged = compare(start, start)
    current = list(chosen)
    for number in range(1, config.rounds + 1):
        if not current:
            return finish([], unchanged, False)
        count = len(failed)
        rows, record = timed(current, f"round{number}")
        if record.passed:
            return finish(current, rows, True)
        if number == config.rounds:
            break
        fallen = failed[count:]
        removed = removals(current, context, fallen, config.derate)
        effects, _ = group_effects(current, context, fallen, config.derate)
        unexplained = [entry for number, entry in enumerate(fallen)
                       if not any(values[number] > 0 for values in effects.values())]
        if unexplained and nearby is not None:
            # falls that no estimate reaches take out what lies near their paths as well
            removed += [group for group in nearby(current, locked_nets(context, unexplained)) if group not in removed]
        if not removed:
            # Extraction moved the paths where no estimated coupling reaches. A load on any clock net shifts that
            # clock's arrivals, and with them the port budgets that follow its mean arrival, so groups on clock nets
            # go first, with what lies near the paths' wires; failing both, the tenth of the set nearest to them.
            removed = on_clock_nets(current, context)
            if nearby is not None:
                nets = locked_nets(context, fallen)
                near = nearby(current, nets)
                removed += [group for group in near if group not in removed]
                if not removed:
                    removed = nearby(current, nets, at_least=max(1, len(current) // 10))
        record.removed = [group.id for group in removed]
        record.locked = locked_nets(context, fallen)
        if guard is not None:
            guard.lock(record.locked)
            for group in removed:
                guard.release(group)
        kept = [group for group in current if group not in removed]
        current = refill(kept, removed, record.locked) if refill else kept
        if not current:
            _, any_effect = group_effects(kept + removed, context, fallen, config.derate)
            current = least_effect_half(kept + removed, any_effect)

    # clean-up: drop every group with any estimated effect on a path that failed in any round
    _, any_effect = group_effects(current, context, failed, config.derate)
    cleaned = [group for group in current if any_effect[group.id] == 0]
    clocked = {group.id for group in on_clock_nets(cleaned, context)}
    cleaned = [group for group in cleaned if group.id not in clocked]
    if nearby is not None and failed:
        near = {group.id for group in nearby(cleaned, locked_nets(context, failed))}
        cleaned = [group for group in cleaned if group.id not in near]
    if not cleaned:
        cleaned = least_effect_half(current, any_effect)
    rounds[-1].removed = [group.id for group in current if group not in cleaned]
    rows, record = timed(cleaned, "cleanup")
    if record.passed:
        return finish(cleaned, rows, True)
    return finish([], unchanged, False)


def write_rounds(path, rounds):
    lines = ["round\tgroups\tpassed\tworse\tremoved\tlocked_nets"]
    for record in rounds:
        lines.append("\t".join([record.name, str(len(record.groups)), "yes" if record.passed else "no",
                                ";".join(record.worse) or "-", ",".join(map(str, record.removed)) or "-",
                                str(len(record.locked))]))
    Path(path).write_text("\n".join(lines) + "\n")
