import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from .timing import TimingGuard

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


# Five groups each under a quarter of one endpoint's budget fail together where extraction reads a third above the
# estimate, so the fallback holds the sum of its charges under a quarter, not each group's.
FALLBACK_SHARE = 0.25


class SharedGuard(TimingGuard):
    """The timing guard with every endpoint's setup and hold budget cut to a share of its own."""

    def __init__(self, context, guard_ps, derate, share=FALLBACK_SHARE):
        super().__init__(context, guard_ps, derate, protected=np.zeros(len(context.nets), bool))
        self.share = share
        self.hold_budget = self.hold_budget * share

    def setup_allowed(self, endpoints, relief, reserve=None):
        return self.share * super().setup_allowed(endpoints, relief, reserve)


@dataclass
class Closest:
    """The endpoint that refused a group: its charge with the fallback's (seconds) against the share allowed."""
    group: object
    endpoint: str
    check: str
    scene: str
    charge_s: float
    allowed_s: float


@dataclass
class Fallback:
    groups: list
    chosen: int
    share: float
    refused: list = field(default_factory=list)
    closest: Closest = None
    fullest: Closest = None
    spare: int = 0
    spare_taken: int = 0

    def note(self):
        head = f"fallback set: {len(self.groups) - self.spare_taken} of {self.chosen} chosen groups"
        if self.spare:
            head += f" and {self.spare_taken} of {self.spare} spare groups that selection left open"
        share = "a quarter" if self.share == 0.25 else f"{self.share:g} times"
        if self.groups:
            text = f"{head}, their summed estimated charge within {share} of every endpoint's budget"
            if self.fullest is not None:
                text += f" (nearest: {describe(self.fullest)})"
            return text
        if not self.chosen:
            return f"{head}: nothing was chosen"
        if self.closest is None:
            return f"{head}: no group has an estimated charge that the guard could judge"
        return (f"{head}: no group's estimated charge fits within {share} of its endpoints' budgets; the closest "
                f"was {describe(self.closest)}")


def describe(found):
    text = (f"{found.charge_s * 1e12:.3f} ps of {found.check} charge at {found.endpoint} ({found.scene}) against "
            f"{found.allowed_s * 1e12:.3f} ps allowed")
    return text if found.group is None else f"group {found.group.id} with {text}"


def with_landings(group, by_id, present):
    """The group with every chosen group whose metal it lands on, transitively and leaving out those in present,
    each after the groups that it lands on. None where it lands on metal that was not chosen."""
    order, seen = [], set()

    def visit(current):
        if current.id in seen or current.id in present:
            return True
        seen.add(current.id)
        for number in getattr(current, "joins", ()):
            if number not in by_id or not visit(by_id[number]):
                return False
        order.append(current)
        return True
    return order if visit(group) else None


def tightest(guard, members):
    """(ratio, Closest) of the endpoint nearest its limit once the members are charged on top of what the guard
    holds; the ratio is charge over allowed, infinite where nothing is allowed."""
    worst = (-np.inf, None)
    context = guard.context
    booked = []
    for group in members:
        charge = guard.charge(group)
        for (endpoints, delay, spent, allowed), check in zip(guard._limits(charge), ("setup", "hold")):
            if not len(endpoints):
                continue
            total = spent[endpoints] + delay
            ratio = np.where(allowed > 0, total / np.where(allowed > 0, allowed, 1.0),
                             np.where(total > 0, np.inf, 0.0))
            row, column = np.unravel_index(int(np.argmax(ratio)), ratio.shape)
            if ratio[row, column] > worst[0]:
                worst = (float(ratio[row, column]),
                         Closest(group, context.endpoints[int(endpoints[row])], check, context.scenes[column],
                                 float(total[row, column]), float(allowed[row, column])))
        guard.take(group, charge)
        booked.append(group)
    for group in reversed(booked):
        guard.release(group)
    return worst


def fallback_set(chosen, guard, gains, spare=()):
    """The fallback: chosen groups taken by gain for each second of estimated charge (the largest delay that the
    guard charges the group at any endpoint), each with the groups whose metal it lands on, while the summed charge
    at every endpoint stays within the guard's budgets (a SharedGuard's share). gains gives each group's gain.

    spare groups, left open by selection and clear of the chosen ones, are ranked with them, so that the fallback
    is not empty where every chosen group loads an endpoint that has no budget."""
    spare_ids = {group.id for group in spare}
    chosen = list(chosen) + list(spare)
    by_id = {group.id: group for group in chosen}
    order = {group.id: number for number, group in enumerate(chosen)}

    def ratio(group):
        members = with_landings(group, by_id, set()) or [group]
        gain = sum(gains.get(member.id, 0.0) for member in members)
        charge = sum(guard.largest_delay(member) for member in members)
        if charge <= 0:
            return np.inf if gain > 0 else 0.0 if gain == 0 else -np.inf
        return gain / charge

    ranked = sorted(chosen, key=lambda group: (-ratio(group), order[group.id]))
    taken, refused, closest = {}, [], None
    for group in ranked:
        if group.id in taken:
            continue
        members = with_landings(group, by_id, taken)
        if members is None:
            refused.append(group.id)
            continue
        booked = []
        for member in members:
            if guard.reason(member) is not None:
                break
            guard.take(member)
            booked.append(member)
        if len(booked) == len(members):
            taken.update({member.id: member for member in members})
            continue
        for member in reversed(booked):
            guard.release(member)
        refused.append(group.id)
        found = tightest(guard, members)
        if found[1] is not None and (closest is None or found[0] < closest[0]):
            closest = found
    fullest = None
    if taken:
        fullest = tightest_held(guard)
    groups = sorted(taken.values(), key=lambda group: order[group.id])
    return Fallback(groups, len(chosen) - len(spare_ids), getattr(guard, "share", 1.0), refused,
                    closest and closest[1], fullest, spare=len(spare_ids),
                    spare_taken=sum(1 for group in groups if group.id in spare_ids))


def tightest_held(guard):
    """The endpoint whose held charge comes nearest its allowance, as a Closest with no group."""
    context = guard.context
    best = (-np.inf, None)
    endpoints = np.arange(len(context.endpoints))
    relief = guard.setup_relief
    for check, spent, allowed in (("setup", guard.setup_charge, guard.setup_allowed(endpoints, relief)),
                                  ("hold", guard.hold_charge, guard.hold_budget)):
        used = spent > 0
        if not used.any():
            continue
        ratio = np.where(used & (allowed > 0), spent / np.where(allowed > 0, allowed, 1.0), -np.inf)
        row, column = np.unravel_index(int(np.argmax(ratio)), ratio.shape)
        if ratio[row, column] > best[0]:
            best = (float(ratio[row, column]), Closest(None, context.endpoints[row], check, context.scenes[column],
                                                       float(spent[row, column]), float(allowed[row, column])))
    return best[1]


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
