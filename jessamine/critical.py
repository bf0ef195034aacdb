import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

SETUP_SHARE = 0.10
HOLD_WINDOW_S = 5e-12
# an endpoint ends a net's worst path when its own slack is no larger than the net's, to the timer's rounding
SLACK_MATCH_S = 1e-15
SETS = ("chosen", "timed", "shipped")
CHECKS = ("setup", "hold", "either")


class PeriodError(Exception):
    pass


@dataclass
class Clock:
    name: str
    period_s: float
    ports: list = field(default_factory=list)
    pins: list = field(default_factory=list)


def _words(text):
    return [word for word in re.split(r"[\s{}]+", text) if word]


def sdc_clocks(path):
    """Clocks of an SDC that the timer wrote (write_sdc): name, period and source ports or pins."""
    text = Path(path).read_text().replace("\\\n", " ")
    scale = 1e-9
    units = re.search(r"^set_units\b.*-time\s+(\S+)", text, re.M)
    if units:
        found = re.fullmatch(r"([\d.]*)\s*(fs|ps|ns|us)", units[1].lower())
        if not found:
            raise PeriodError(f"{path}: time unit {units[1]!r} is not read")
        scale = float(found[1] or 1) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[found[2]]
    clocks = []
    for line in re.findall(r"^create_clock\b.*$", text, re.M):
        name = re.search(r"-name\s+(\{[^}]*\}|\S+)", line)
        period = re.search(r"-period\s+([\d.eE+-]+)(?=\s)", line + " ")
        if not name or not period:
            raise PeriodError(f"{path}: a clock without a name or a numeric period: {line.strip()}")
        ports = [word for found in re.findall(r"\[get_ports\s+([^\]]*)\]", line) for word in _words(found)]
        pins = [word for found in re.findall(r"\[get_pins\s+([^\]]*)\]", line) for word in _words(found)]
        clocks.append(Clock(name[1].strip("{}").strip(), float(period[1]) * scale, ports, pins))
    if not clocks:
        raise PeriodError(f"{path} defines no clock")
    return clocks


def endpoint_periods(context, clocks):
    """Period of each endpoint's capturing clock (the longest when several reach it), NaN where no clock's
    source net reaches the endpoint's check, and the clocks whose source net was found."""
    index = {name.replace("\\", ""): number for number, name in enumerate(context.nets)}
    periods = np.full(len(context.endpoints), np.nan)
    mapped = []
    for clock in clocks:
        nets = [index[source] for source in clock.ports if source in index]
        if nets:
            mapped.append(clock.name)
        for net in nets:
            reached = context.cone(net, "capture")
            periods[reached] = np.fmax(periods[reached], clock.period_s)
    return periods, mapped


def net_periods(context, nets, periods, default_s):
    """[len(nets), scenes] period for each net's setup slack: that of the endpoints that end its worst path
    in the scene (the longest, if several could), or default_s where none is known."""
    setup = context.endpoint_setup_slack
    found = np.full((len(nets), len(context.scenes)), float(default_s))
    for row, net in enumerate(nets):
        cone = context.cone(int(net))
        known = cone[np.isfinite(periods[cone])]
        if not len(known):
            continue
        ends = setup[known] <= context.net_setup_slack[int(net)][None, :] + SLACK_MATCH_S
        candidates = np.where(ends, periods[known][:, None], -np.inf).max(axis=0)
        found[row] = np.where(np.isfinite(candidates), candidates, default_s)
    return found


@dataclass
class CriticalNets:
    setup: set
    hold: set
    slow_scenes: list
    clocks: list
    mapped: list
    default_s: float

    @property
    def either(self):
        return self.setup | self.hold


def near_endpoints(context, periods, default_s, slow):
    """Endpoints near the setup WNS (slow corner) and near the hold WNS (any scene)."""
    setup = context.endpoint_setup_slack[:, slow]
    limits = SETUP_SHARE * np.where(np.isfinite(periods), periods, default_s)
    near_setup = np.any(np.isfinite(setup) & (setup < limits[:, None]), axis=1)
    hold, wns = context.endpoint_hold_slack, context.scene_hold_wns
    near_hold = np.any(np.isfinite(hold) & np.isfinite(wns)[None, :] & (hold <= wns[None, :] + HOLD_WINDOW_S), axis=1)
    return near_setup, near_hold


def critical_nets(context, nets, clocks):
    """Among the given nets, those on a path near the setup WNS (slow-corner setup slack under a tenth of the
    period, in any mode) and those near the hold WNS (hold slack within 5 ps of the scene's hold WNS, any scene).

    A clock net's own pin slack does not follow the paths that it launches or captures, so a clock net counts
    when any endpoint that it captures or launches to is near either WNS."""
    nets = np.unique(np.asarray(list(nets), np.int64))
    nets = nets[(nets >= 0) & (nets < len(context.nets))]
    if not clocks:
        raise PeriodError("no clock period is known, so no net can be judged near the setup WNS")
    default_s = max(clock.period_s for clock in clocks)
    periods, mapped = endpoint_periods(context, clocks)
    slow = [number for number, scene in enumerate(context.scenes) if scene.split("/")[-1] == "slow"]
    if not slow:
        raise PeriodError("the timing context has no slow-corner scene")

    setup = set()
    if len(nets):
        limits = SETUP_SHARE * net_periods(context, nets, periods, default_s)[:, slow]
        slack = context.net_setup_slack[nets][:, slow]
        setup = set(nets[np.any(np.isfinite(slack) & (slack < limits), axis=1)].tolist())

    hold = set()
    if len(nets):
        wns = context.scene_hold_wns
        slack = context.net_hold_slack[nets]
        near = np.isfinite(slack) & np.isfinite(wns)[None, :] & (slack <= wns[None, :] + HOLD_WINDOW_S)
        hold = set(nets[np.any(near, axis=1)].tolist())

    near_setup, near_hold = near_endpoints(context, periods, default_s, slow)
    for net in nets[context.net_is_clock[nets]].tolist():
        reached = np.union1d(context.cone(net, "capture"), context.cone(net))
        if near_setup[reached].any():
            setup.add(net)
        if near_hold[reached].any():
            hold.add(net)
    return CriticalNets(setup, hold, [context.scenes[number] for number in slow], clocks, mapped, default_s)


def coupled_nets(group):
    return {int(net) for net, *_ in group.couplings}


def conservative(chosen, critical, clock_nets=(), nearby=None):
    """The chosen groups less every one within coupling distance of a critical net or of any clock net, and, with
    nearby(groups, nets), less those that it finds near the wires of those nets.

    Every clock net is left bare, because input and output delays that follow a clock's mean arrival tie a port
    path to loads anywhere on that clock's tree, which no fan-out cone shows. Extraction also couples a strap to
    wires beyond the coupling table's reach, which nearby covers."""
    barred = critical.either | {int(net) for net in clock_nets}
    kept = [group for group in chosen if not coupled_nets(group) & barred]
    if nearby is not None and kept and barred:
        near = {group.id for group in nearby(kept, sorted(barred))}
        kept = [group for group in kept if group.id not in near]
    return kept


def beside_critical(sets, critical, row_nets):
    """{set: {check: (groups, shapes)}}: groups with any coupling onto a critical net, and their shapes whose own
    coupling reaches one. row_nets(row) gives the nets within coupling distance of one shape (vias couple to none
    in the model)."""
    kinds = {"setup": critical.setup, "hold": critical.hold, "either": critical.either}
    found = {}
    for name, groups in sets.items():
        counts = {}
        for check, nets in kinds.items():
            near = [group for group in groups if coupled_nets(group) & nets]
            shapes = sum(1 for group in near for row in group.rows if row_nets(row) & nets)
            counts[check] = (len(near), shapes)
        found[name] = counts
    return found


def write_counts(path, counts):
    lines = ["set\tcheck\tgroups\tshapes"]
    for name in SETS:
        for check in CHECKS:
            if name in counts:
                groups, shapes = counts[name][check]
                lines.append(f"{name}\t{check}\t{groups}\t{shapes}")
    Path(path).write_text("\n".join(lines) + "\n")
