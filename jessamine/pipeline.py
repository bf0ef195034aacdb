import gzip
import json
import logging
import re
import shutil
import tempfile
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from contextlib import contextmanager
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from jessamine import candidates as build
from jessamine import changes, critical, feeds, openroad, remodel, report, selection, timing, verify
from jessamine.config import ConfigError
from jessamine.hotspots import Hotspot, strap_pitch
from jessamine.legality import SUPPLY_WIRE
from jessamine.model import DropModel, ModelError
from jessamine.odb import connectivity, read_snapshot, write_shapes
from jessamine.reserve import Reserve
from jessamine.snapshot import GROUND_NET, POWER_NET, Snapshot, SnapshotError

log = logging.getLogger("jessamine")


UNFIXABLE_CELLS = 20
RAIL_NETS = {POWER_NET: "power", GROUND_NET: "ground"}
# extraction couples a new strap to signal wires a few tracks away and across layers, beyond the estimate's reach
NEAR_UM = 1.0
# floor of the coupling to a port reference's clock tree within NEAR_UM of a group of the fallback set
# (timing.TreeReach); extraction found up to 0.022 fF a group beyond the coupling table on the packet buffer
TREE_REACH_F = 0.03e-15


class RunError(Exception):
    pass


def _is_macro_library(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        head = stream.read(400_000)
    return re.search(r"\bmemory\s*\(", head) is not None


def supply_of(config):
    return {"power": config.power_net, "ground": config.ground_net, "volts": config.volts}


def feed_points(config, check=False):
    """The snapshot's feeds: "pins", or the points of the feed file.

    With check, a pin feed is checked on the database in a short OpenROAD run, so that a net with
    no block pin stops the run before anything is written.
    """
    if config.feed_source == "pins":
        if check:
            with tempfile.TemporaryDirectory() as folder:
                log = Path(folder) / "feeds.log"
                try:
                    read_snapshot.check_feeds(config.database, supply_of(config), "pins", log)
                except openroad.ToolError as error:
                    if error.status != 2:
                        raise
                    lines = [line[len("Error: "):] for line in log.read_text(errors="replace").splitlines()
                             if line.startswith("Error: ")]
                    raise ConfigError(lines[-1] if lines else str(error)) from None
        return "pins"
    try:
        feed_file = feeds.read_feeds(config.feeds)
        feeds.check_supplies(feed_file, config.power_net, config.ground_net)
    except feeds.FeedError as error:
        raise ConfigError(str(error)) from None
    return [(feed.net, feed.layer, feed.x_um, feed.y_um) for feed in feed_file.feeds]


# snapshot and power

def instance_power(config, folder):
    folder.mkdir(parents=True, exist_ok=True)
    out = folder / "power.tsv"
    libraries = config.liberty["typical"]
    macro_libs = [path for path in libraries if _is_macro_library(path)]
    cell_libs = [path for path in libraries if path not in macro_libs]
    mode = config.modes[0]
    pins, unannotated = openroad.run_power(
        config.database, cell_libs, macro_libs, mode.sdc, mode.vars, config.activity, config.activity_scope, out,
        spef=config.spef.get("typical"), rcx_rules=config.rcx_rules,
        cut_ohms={layer: ohms for layer, ohms in config.resistance.items() if layer.startswith("V")})
    share = unannotated / pins if pins else 1.0
    if share > 0.05:
        raise RunError(f"the activity file annotates only {100 * (1 - share):.1f}% of the {pins} pins; check "
                       f"activity.scope ({config.activity_scope!r}) and {folder / 'power.log'}")
    return out, pins, unannotated


def take_snapshot(config, folder):
    folder = Path(folder)
    power, pins, unannotated = instance_power(config, folder / "power")
    snapshot = read_snapshot.run(config.database, folder / "snapshot", supply_of(config), config.resistance,
                                 feed_points(config), power, folder / "snapshot.log")
    snapshot.meta["activity_pins"] = [pins, unannotated]
    return snapshot


# drop map

def settings_of(config, snapshot, **overrides):
    """Selection settings, with hot cells linked at the pitch of the start's own lowest straps on the tool's
    layers."""
    levels = [int(name[1:]) for name in config.strap_layers] + [int(name[1:]) + 1 for name in config.stack_layers]
    link = strap_pitch(snapshot.meta, snapshot.arrays, min(levels))
    return selection.Settings.from_config(config, link, dbu=int(snapshot.meta["dbu"]), **overrides)


def drops_of(model):
    drops = model.instance_drops()
    return drops.vdd, drops.vss


def figures(model, settings, line):
    vdd, vss = drops_of(model)
    cells = model.cells
    return report.DropFigures.of(vdd[cells], vss[cells], settings.limit, line)


def write_drop_map(path, snapshot, model):
    vdd, vss = drops_of(model)
    names = snapshot.meta["instances"]
    dbu = snapshot.meta["dbu"]
    x, y = snapshot.arrays["inst_x"], snapshot.arrays["inst_y"]
    lines = ["instance\tx_um\ty_um\tvdd_drop_mv\tvss_rise_mv\tcombined_mv"]
    for index in model.cells:
        lines.append(f"{names[index]}\t{x[index] / dbu:.3f}\t{y[index] / dbu:.3f}\t{vdd[index] * 1e3:.4f}\t"
                     f"{vss[index] * 1e3:.4f}\t{(vdd[index] + vss[index]) * 1e3:.4f}")
    Path(path).write_text("\n".join(lines) + "\n")


def analyze(config, out):
    started = time.monotonic()
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    snapshot = take_snapshot(config, out)
    model = DropModel.from_snapshot(snapshot)
    settings = settings_of(config, snapshot)
    hotspots = selection.hotspots_of(model, snapshot.arrays["inst_x"], snapshot.arrays["inst_y"], settings)
    write_drop_map(out / "drops.tsv", snapshot, model)
    line = settings.line(model.cell_drops().combined)
    summary = report.Summary(design=snapshot.meta["design"], volts=config.volts, limit_pct=config.drop_limit_pct,
                             threshold_pct=100.0 * line / config.volts, share=settings.share,
                             before=figures(model, settings, line))
    drops = model.instance_drops()
    dbu = snapshot.meta["dbu"]
    lines = ["id\tx0_um\ty0_um\tx1_um\ty1_um\tcells\tworst_cell\tvdd_drop_mv\tvss_rise_mv\tcombined_mv"]
    for hotspot in hotspots:
        worst = hotspot.worst_cell
        box = "\t".join(f"{value / dbu:.3f}" for value in hotspot.box)
        lines.append(f"{hotspot.name}\t{box}\t{len(hotspot.cells)}\t{snapshot.meta['instances'][worst]}\t"
                     f"{drops.vdd[worst] * 1e3:.3f}\t{drops.vss[worst] * 1e3:.3f}\t"
                     f"{(drops.vdd[worst] + drops.vss[worst]) * 1e3:.3f}")
    (out / "hotspots.tsv").write_text("\n".join(lines) + "\n")
    summary.runtime_s = time.monotonic() - started
    report.write_report(out / "report.txt", summary)
    return summary


def tree_reach(snapshot, guard):
    arrays = snapshot.arrays
    boxes = np.stack([arrays["shape_x0"], arrays["shape_y0"], arrays["shape_x1"], arrays["shape_y1"]], axis=1)
    return timing.TreeReach(boxes, arrays["shape_net"], guard.trees, round(NEAR_UM * int(snapshot.meta["dbu"])),
                            TREE_REACH_F)


def near_groups(snapshot, reach):
    """nearby(groups, nets) for the back-out: the groups with a shape within reach (dbu, in plan, on any layer) of a
    wire or via of those signal nets, nearest first."""
    arrays = snapshot.arrays
    boxes = np.stack([arrays["shape_x0"], arrays["shape_y0"], arrays["shape_x1"], arrays["shape_y1"]], axis=1)
    owners = arrays["shape_net"]

    def nearby(groups, nets, at_least=0):
        wires = boxes[np.isin(owners, np.asarray(list(nets), dtype=owners.dtype)) & (owners >= 0)]
        if not len(wires) or not groups:
            return []
        low, high = wires[:, :2].min(axis=0) - reach, wires[:, 2:].max(axis=0) + reach
        found = []
        for group in groups:
            own = np.array([row.box for row in group.rows], dtype=np.int64).reshape(-1, 4)
            if not at_least:
                own = own[(own[:, 0] <= high[0]) & (own[:, 2] >= low[0]) & (own[:, 1] <= high[1]) & (own[:, 3] >= low[1])]
            if not len(own):
                continue
            gap_x = np.maximum(wires[None, :, 0] - own[:, None, 2], own[:, None, 0] - wires[None, :, 2])
            gap_y = np.maximum(wires[None, :, 1] - own[:, None, 3], own[:, None, 1] - wires[None, :, 3])
            found.append((float(np.hypot(np.maximum(gap_x, 0), np.maximum(gap_y, 0)).min()), group))
        found.sort(key=lambda pair: pair[0])
        return [group for rank, (gap, group) in enumerate(found) if gap <= reach or rank < at_least]
    return nearby


# run time

def write_remodels(path, remodels):
    """batches.tsv: for each batch, the updated model against the model rebuilt from the shapes chosen so far, the
    candidates left out on the rebuilt model and the seconds of the leave-outs, the rebuild and the whole step after
    the batch; and the note of the selection stage that sums it up."""
    lines = ["batch\ttaken\tgroups\tupdated_worst_mv\tworst_mv\tvdd_mv\tvdd_pct\tvdd_cell\tvss_mv\tvss_pct\t"
             "vss_cell\tleft_out\tleave_out_s\trebuild_s\tseconds"]
    for row in remodels:
        left_out = ",".join(str(number) for number in row.get("left_out", ())) or "-"
        lines.append(f"{row['batch']}\t{row['taken']}\t{row['groups']}\t{row['updated_mv']:.4f}\t"
                     f"{row['worst_mv']:.4f}\t{row['power']['mv']:.4f}\t{row['power']['pct']:.3f}\t{row['power']['cell']}\t"
                     f"{row['ground']['mv']:.4f}\t{row['ground']['pct']:.3f}\t{row['ground']['cell']}\t{left_out}\t"
                     f"{row.get('leave_out_s', 0.0):.1f}\t{row['rebuild_s']:.1f}\t{row['seconds']:.1f}")
    Path(path).write_text("\n".join(lines) + "\n")
    if not remodels:
        return "no batch was taken, so the model was not rebuilt"
    vdd = max(remodels, key=lambda row: row["power"]["pct"])
    vss = max(remodels, key=lambda row: row["ground"]["pct"])
    seconds = sum(row["seconds"] + row.get("leave_out_s", 0.0) for row in remodels)
    left_out = sum(len(row.get("left_out", ())) for row in remodels)
    return (f"model rebuilt after {len(remodels)} batches in {seconds:.0f} s; the updated model lay at most "
            f"{vdd['power']['pct']:.2f}% (VDD, batch {vdd['batch']}) and {vss['ground']['pct']:.2f}% (VSS, batch "
            f"{vss['batch']}) of the worst drop from it; {left_out} left out of their batch by the rebuilt model")


@dataclass
class StageTime:
    name: str
    began_s: float
    seconds: float
    note: str = ""


class RunClock:
    """The run's wall time against run.time_limit_s, and the time of each stage."""

    def __init__(self, config, clock=time.monotonic, started=None):
        self.clock = clock
        self.started = clock() if started is None else started
        self.deadline = self.started + config.time_limit_s
        self.round_s = float(config.round_s)
        self.finish_s = float(config.finish_s)
        self.rounds = {}
        self.begun = {}
        self.stages = []

    def elapsed(self):
        return self.clock() - self.started

    def left(self):
        return self.deadline - self.clock()

    def record(self, name, began, seconds, note=""):
        self.stages.append(StageTime(name, began - self.started, seconds, note))

    @contextmanager
    def stage(self, name):
        began = self.clock()
        notes = []
        try:
            yield notes
        finally:
            self.record(name, began, self.clock() - began, "; ".join(notes))

    @property
    def round_estimate(self):
        measured = [seconds for seconds in self.rounds.values() if seconds is not None]
        return max(measured) if measured else self.round_s

    def last_round_start(self):
        """The latest start of a verification round that still leaves the finish its time."""
        return self.deadline - self.finish_s - self.round_estimate

    def room_for_round(self):
        return self.clock() <= self.last_round_start()

    def selection_deadline(self, selection_s):
        # a failed round 1 is the ordinary case at full size, so selection leaves room for a second round
        return min(self.clock() + selection_s, self.last_round_start() - self.round_estimate)

    def verification_deadline(self):
        """Deadline for the start of a verification round, or None when even round 1 would end past the limit.
        Selection checks its deadline before each batch, so its last batch can end past the last round start. Round 1
        is then timed at once and no round follows it."""
        now = self.clock()
        if now + self.round_estimate > self.deadline:
            return None
        return max(self.last_round_start(), now + 1.0)

    def refill_until(self, refill_s):
        """End of the refill's search, or None when it is off or no other round could follow it in time."""
        if refill_s == 0 or not self.room_for_round():
            return None
        return min(self.clock() + refill_s, self.last_round_start())

    def round_begun(self, folder):
        self.rounds[Path(folder)] = None
        self.begun[Path(folder)] = (self.clock(), time.time())

    def measure_rounds(self):
        """(name, start, seconds) of each round. A round runs from the call that writes its copy to the last file
        that its timing wrote, so that sets timed side by side are each measured whole."""
        for folder, (_, wall) in self.begun.items():
            files = [entry for entry in folder.rglob("*") if entry.is_file()] if folder.is_dir() else []
            if files:
                self.rounds[folder] = max(entry.stat().st_mtime for entry in files) - wall
        return [(folder.name, began, self.rounds[folder])
                for folder, (began, _) in sorted(self.begun.items(), key=lambda item: item[1][0])]

    def ordered(self):
        return sorted(self.stages, key=lambda entry: entry.began_s)

    def write(self, path):
        lines = ["stage\tstart_s\tseconds\tnote"]
        for entry in self.ordered():
            lines.append(f"{entry.name}\t{entry.began_s:.1f}\t{entry.seconds:.1f}\t{entry.note or '-'}")
        Path(path).write_text("\n".join(lines) + "\n")


def pick(available, count, admits, clock, stop_at):
    """Up to count candidates of available, in order, that admits() takes, until the clock passes stop_at.
    Returns the picks and whether the time ran out first."""
    extra = []
    for candidate in available:
        if len(extra) >= count:
            break
        if clock() > stop_at:
            return extra, True
        if admits(candidate):
            extra.append(candidate)
    return extra, False


@dataclass
class RuleCheck:
    checked: set
    removed: list
    seconds: float = 0.0


def screen(groups, checks):
    """The groups that a rule check cleared, the (group, rule, place) of every flagged one, and the groups that
    no check covered. A group flagged by any check is removed, whatever set it ships in."""
    flagged, covered = {}, set()
    for check in checks:
        covered |= set(check.checked)
        for group, rule, place in check.removed:
            flagged.setdefault(group, []).append((rule, place))
    kept, removed, unchecked = [], [], []
    for group in groups:
        if group.id in flagged:
            removed += [(group.id, rule, place) for rule, place in flagged[group.id]]
        elif group.id in covered:
            kept.append(group)
        else:
            unchecked.append(group)
    return kept, removed, unchecked


# augment

class Augment:
    def __init__(self, config, out, replayed=(), clock=time.monotonic, started=None):
        """replayed are the rows of a change list to replay; started is the time at which the command began, so that
        the run's time covers its input checks."""
        self.config = config
        self.out = Path(out)
        self.replayed = list(replayed)
        self.fits = []
        self.clock = RunClock(config, clock, started)
        if started is not None:
            self.clock.record("input checks", started, clock() - started)
        self.started = self.clock.started
        self.deadline = self.clock.deadline
        self.notes = []
        self.written_note = None
        self.batches = []
        self.rebuilder = None

    def stage(self, text):
        log.info("%6.0f s  %s", self.clock.elapsed(), text)

    def run(self):
        config, out = self.config, self.out
        out.mkdir(parents=True, exist_ok=True)

        self.stage("snapshot and instance power")
        with self.clock.stage("snapshot and power"):
            snapshot = take_snapshot(config, out)
            self.snapshot = snapshot
            meta = snapshot.meta
            model = DropModel.from_snapshot(snapshot)
            settings = settings_of(config, snapshot)
            self.settings = settings
            hotspots = selection.hotspots_of(model, snapshot.arrays["inst_x"], snapshot.arrays["inst_y"], settings)
            write_drop_map(out / "drops_before.tsv", snapshot, model)
        self.stage(f"{len(hotspots)} hot spots above {settings.line(model.cell_drops().combined) * 1e3:.2f} mV, "
                   f"cells linked at {settings.link / int(meta['dbu']):g} um")

        self.stage("timing context of every scene")
        with self.clock.stage("timing context"):
            context, servers = timing.build_context(config, out / "timing", nets=meta["nets"], serve=True)
        background = ThreadPoolExecutor(max_workers=2)
        try:
            return self._select_and_verify(snapshot, model, settings, hotspots, context, servers, background)
        finally:
            # a failed run does not wait for a rule check or a fallback still running beside it
            background.shutdown(wait=False, cancel_futures=True)
            outcome = getattr(self, "outcome", None)
            if outcome is not None and outcome.pending is not None:
                outcome.pending.finish(timeout=0.0)
            if servers is not None:
                servers.close()

    def _select_and_verify(self, snapshot, model, settings, hotspots, context, servers, background):
        config, out, meta, clock = self.config, self.out, snapshot.meta, self.clock
        layout = build.Layout.from_snapshot(snapshot)
        protected = build.protected_nets(layout, config.protect_nets, context.net_is_clock, context.net_dont_touch)
        protection = build.Protection(layout, protected, config.crossing_cap_ff)
        reserve = Reserve(layout, config.reserve)
        flags = np.zeros(len(context.nets), bool)
        flags[protected] = True
        guard = timing.TimingGuard(context, config.guard_ps, config.derate, protected=flags,
                                   protected_cap_ff=config.crossing_cap_ff, timer=servers)

        replayed = []
        if self.replayed:
            self.stage(f"replay of {len(self.replayed)} rows")
            with clock.stage("replay") as notes:
                replayed = self.replay(snapshot, context, hotspots, protection, reserve, flags)
                fitted, skipped = changes.fit_counts(self.fits)
                notes.append(f"{fitted} of {len(self.fits)} rows fit in {len(replayed)} groups"
                             + "".join(f", {count} skipped for {rule}" for rule, count in skipped.items()))
            self.stage(f"replay: {fitted} of {len(self.fits)} rows fit in {len(replayed)} groups")
        preselected = [candidate.id for candidate in replayed]

        self.stage("candidates")
        with clock.stage("candidates"):
            generator = build.Generator(layout, protection, reserve, config.strap_layers, config.stack_layers)
            # replayed groups keep their ids, so new candidates are numbered after them
            generator.next_id = max(preselected, default=0) + 1
            generation = generator.generate(hotspots, config.window_um, jobs=config.jobs)
            pool = replayed + list(generation.candidates)
        self.stage(f"{len(pool)} candidates")

        # the unedited start is timed beside selection
        cache = out / "verify" / "start"
        cached = any(cache.glob("start-timing/*/timing.json"))

        def time_start():
            began = clock.clock()
            found = verify.start_timing(config, cache=cache)
            seconds = clock.clock() - began
            clock.record("start timing, beside selection", began, seconds, "cached" if cached else "")
            if not cached:
                # one round of the start is the best estimate of a round
                clock.rounds[cache] = seconds
            return found
        start_pending = background.submit(time_start)

        gates = dict(build.gates(layout, reserve, protection), **{"slack-budget": guard})
        rules = selection.Rules.from_meta(meta)
        with clock.stage("selection") as notes:
            began = clock.clock()
            settings.deadline = clock.selection_deadline(config.selection_s)
            if settings.deadline < began + config.selection_s:
                notes.append(f"cut to {max(settings.deadline - began, 0):.0f} s to leave a round and the finish")

            def regenerate(batch, focus):
                return generator.regenerate(batch, focus, jobs=config.jobs).candidates

            def generate(drawn):
                made = generator.generate(drawn, config.window_um, jobs=config.jobs)
                for key, counts in made.barred.items():
                    generation.barred.setdefault(key, Counter()).update(counts)
                return made.candidates

            try:
                rebuilder = remodel.Rebuilder(snapshot, model, layout, jobs=config.jobs)
            except remodel.RemodelError as error:
                raise RunError(str(error)) from None
            chooser = selection.Selection(model, hotspots, pool, settings, rules, gates, preselected=preselected,
                                          regenerate=regenerate, generate=generate,
                                          positions=(snapshot.arrays["inst_x"], snapshot.arrays["inst_y"]),
                                          remodel=remodel.remodeller(rebuilder, meta["instances"]))
            try:
                result = chooser.run()
            except remodel.RemodelError as error:
                raise RunError(f"the model could not be rebuilt after a batch: {error}") from None
            pool = chooser.candidates
            selection.write_batches(out / "selection.tsv", result)
            notes.append(f"{len(result.taken)} taken in {len(result.batches)} batches, {len(result.compound_taken())} "
                         f"compound, {len(result.joining_taken())} on earlier batches' metal, "
                         f"{len(result.regenerated)} made again, {len(result.made)} made for hot spots drawn "
                         f"during selection; stopped: {selection.STOPS[result.stop]}")
            notes.append(write_remodels(out / "batches.tsv", result.remodels))
            self.batches = result.remodels
            self.rebuilder = rebuilder
        self.stage(f"selection took {len(result.taken)} candidates in {len(result.batches)} batches "
                   f"({len(result.compound_taken())} compound, {len(result.joining_taken())} on earlier batches' "
                   f"metal, {len(result.regenerated)} made again during selection, {len(result.states)} hot spots "
                   f"drawn) and stopped at {selection.STOPS[result.stop]}")

        # the scene servers serve selection only; closing them frees their memory for verification
        if servers is not None:
            servers.close()
            guard.timer = None

        by_id = {candidate.id: candidate for candidate in pool}
        index_of = {candidate.id: index for index, candidate in enumerate(chooser.candidates)}
        taken_ids = {c.id for c in result.taken}

        # refill ranks what selection left open by first-order gain for each unit of track on the final model
        cells = np.unique(np.concatenate([state.positions for state in chooser.states] or [np.zeros(0, np.int64)]))
        final_drops = result.model.cell_drops().combined
        adjoint = result.model.adjoint(chooser.objective(cells).gradient(final_drops))
        open_ids = [candidate.id for candidate in pool
                    if candidate.id not in taken_ids and not chooser.unavailable[index_of[candidate.id]]]
        gain_of = {key: -result.model.first_order(chooser.updates[index_of[key]], adjoint) for key in open_ids}
        available = sorted((by_id[key] for key in open_ids if gain_of[key] > 0),
                           key=lambda candidate: -gain_of[candidate.id] / chooser.tracks[index_of[candidate.id]])

        nearby = near_groups(snapshot, round(NEAR_UM * int(meta["dbu"])))

        with clock.stage("fallback set") as notes:
            critical_nets = self.critical_nets(context, list(result.taken) + available)
            gains = {candidate.id: -result.model.first_order(chooser.updates[index_of[candidate.id]], adjoint)
                     for candidate in result.taken}
            shared = critical.SharedGuard(context, config.guard_ps, config.derate)
            shared.near = tree_reach(snapshot, shared)
            spare = spare_groups(available, result.taken, chooser, build.gates(layout, reserve, protection),
                                 settings.batch)
            gains.update({candidate.id: gain_of[candidate.id] for candidate in spare})
            self.fallback = critical.fallback_set(result.taken, shared, gains, spare)
            fallback = self.fallback.groups
            notes.append(self.fallback.note())
        self.critical = critical_nets
        self.stage(self.fallback.note())
        if result.taken and not fallback:
            self.notes.append(self.fallback.note())

        timed_groups = {}

        def write_copy(groups, folder):
            folder = Path(folder)
            folder.mkdir(parents=True, exist_ok=True)
            clock.round_begun(folder)
            timed_groups.update({group.id: group for group in groups})
            # a group that lands on a removed group's metal goes with it
            rows = build.number_rows(build.closure(groups))
            return write_shapes.write(config.database, folder / "edited.odb", rows, meta, folder / "write.log")

        def refill(kept, removed, locked):
            # the freed budget goes to the next best candidates that keep clear of the locked nets and of the
            # kept ones, through the same gates as in selection, and no two of them on adjacent tracks
            with clock.stage("refill") as notes:
                clock.measure_rounds()
                stop_at = clock.refill_until(config.refill_s)
                if stop_at is None:
                    notes.append("off" if config.refill_s == 0 else
                                 f"no room for another round of {clock.round_estimate:.0f} s before the limit")
                    return kept
                locked = set(int(net) for net in locked)
                near_locked = {candidate.id for candidate in nearby(available, sorted(locked))} if locked else set()
                fresh = build.gates(layout, reserve, protection)
                for gate in fresh.values():
                    gate.taken.update({candidate.id: candidate for candidate in kept})
                placed = chooser.geometry.index(index_of[candidate.id] for candidate in kept)
                kept_ids = {candidate.id for candidate in kept}

                def admits(candidate):
                    # a candidate already kept, or one that lands on metal no longer kept, is not refilled
                    if candidate.id in kept_ids or any(number not in kept_ids for number in candidate.joins):
                        return False
                    if candidate.id in near_locked or any(int(net) in locked for net, *_ in candidate.couplings):
                        return False
                    if chooser.geometry.against(placed, index_of[candidate.id]) is not None:
                        return False
                    booked = []
                    for gate in fresh.values():
                        if not gate.allows(candidate):
                            break
                        booked.append(gate)
                    # allows() books the candidate's charge when it passes
                    if len(booked) < len(fresh) or not guard.allows(candidate):
                        for gate in booked:
                            gate.release(candidate)
                        return False
                    chooser.geometry.add(placed, index_of[candidate.id])
                    return True

                extra, cut = pick(available, len(removed), admits, clock.clock, stop_at)
                notes.append(f"{len(extra)} of {len(removed)} refilled" + (", stopped at its time cap" if cut else ""))
                return kept + extra

        deadline = clock.verification_deadline() if result.taken else None
        if result.taken and deadline is None:
            self.notes.append(f"the time limit left no room for round 1 after selection ({clock.left():.0f} s left, "
                              f"a round takes about {clock.round_estimate:.0f} s), so no group shipped")
        checks, pending = [], None
        if deadline is not None and config.overlap_rule_check:
            # the fallback's spare groups are checked with round 1's set, on one copy that holds both
            spare_taken = [group for group in fallback if group.id not in taken_ids]
            checked = list(result.taken) + spare_taken
            self.stage("rule check of round 1's set" + (" and the fallback's spare groups" if spare_taken else "")
                       + ", beside its timing")
            pending = background.submit(self.rule_check, checked, checked, out / "drc" / "round1", meta,
                                        "rule check of round 1's set, beside verification")

        self.stage("verification: extraction and timing of every scene")
        with clock.stage("waiting for the start's timing"):
            start_timing = start_pending.result()
        if deadline is None:
            outcome = verify.Outcome([], [], [], False)
        else:
            try:
                outcome = verify.verify_and_back_out(config, context, result.taken, write_copy, out / "verify",
                                                     refill=refill, guard=guard, start=start_timing,
                                                     deadline=deadline, nearby=nearby,
                                                     round_estimate_s=clock.round_estimate,
                                                     fallback=fallback, keep_fallback=True)
            finally:
                for name, began, seconds in clock.measure_rounds():
                    clock.record(f"verification {name}", began, seconds if seconds is not None else 0.0,
                                 "" if seconds is not None else "no file written")
        self.outcome = outcome
        self.stage(f"verification shipped {len(build.closure(outcome.groups))} of {len(result.taken)} candidates")

        if pending is not None:
            with clock.stage("waiting for the rule check"):
                checks.append(pending.result())

        def count_critical(shipped):
            self.shipped_timed = shipped if outcome.timed else []
            self.beside = critical.beside_critical(
                {"chosen": result.taken, "timed": list(timed_groups.values()), "shipped": self.shipped_timed},
                critical_nets, row_nets_of(layout))
            critical.write_counts(out / "critical.tsv", self.beside)

        self.stage("change list, augmented copy and connectivity")
        shipped, rows, augmented = self.ship(outcome, checks, meta, start_timing)
        count_critical(shipped)
        with clock.stage("model of the shipped set"):
            final = model.with_candidates(shipped)
        written = final
        if rows:
            with clock.stage("snapshot of the written copy"):
                written = self.written_model(augmented, snapshot, final, settings, shipped=shipped)

        self.stage("written-copy check")
        reduced, folder = self.written_check(snapshot, model, shipped, final, written, start_timing, outcome)
        if folder is not None:
            shipped = reduced
            self.stage(f"change list, augmented copy and connectivity of the {len(shipped)} groups left")
            with clock.stage("output of the reduced set"):
                count_critical(shipped)
                rows, augmented, broken = self.write_outputs(shipped, meta, copy=folder / "edited.odb")
                if broken:
                    raise RunError(f"{len(broken)} added shapes of the written-copy check's set are not connected "
                                   f"to their net; see {out / 'connectivity.log'}")
                final = model.with_candidates(shipped)
                # the leave-out's snapshot is that of the copy now in augmented.odb, so it is not taken again
                target = self.out / "written"
                shutil.rmtree(target / "snapshot", ignore_errors=True)
                target.mkdir(parents=True, exist_ok=True)
                shutil.move(folder / "snapshot", target / "snapshot")
                shutil.copyfile(folder / "snapshot.log", target / "snapshot.log")
                written = self.written_model(augmented, snapshot, final, settings,
                                             copy=Snapshot.load(target / "snapshot"), shipped=shipped)
        write_drop_map(out / "drops_after.tsv", snapshot, written)
        return self._report(snapshot, model, final, result, shipped, generation, outcome, guard, protection,
                            reserve, settings, pool, written)

    def replay(self, snapshot, context, hotspots, protection, reserve, flags):
        """The replayed rows judged on the start, with fit.tsv written: the groups that fit, each given the hot spot of
        this start that it serves. They are judged against a guard of their own, since selection books them again."""
        config = self.config
        guard = timing.TimingGuard(context, config.guard_ps, config.derate, protected=flags,
                                   protected_cap_ff=config.crossing_cap_ff)
        self.fits, replayed = changes.replay(self.replayed, snapshot, guard, reserve, protection)
        changes.write_fit(self.out / "fit.tsv", self.fits)
        reach = round(config.window_um * int(snapshot.meta["dbu"]) / 2)
        return changes.retarget(replayed, hotspots, reach)

    def replay_figures(self, shipped):
        """Rows and groups replayed, skipped by rule, backed out and shipped."""
        if not self.replayed:
            return None
        fitted, skipped = changes.fit_counts(self.fits)
        fitting = {}
        status = {fit.id: fit.status for fit in self.fits}
        for row in self.replayed:
            if status.get(row.id) == "fits":
                fitting.setdefault(row.group, []).append(row.id)
        ids = {candidate.id for candidate in shipped}
        backed = sorted(group for group in fitting if group not in ids)
        return report.ReplayFigures(rows=len(self.fits), fitted=fitted, skipped=skipped, groups=len(fitting),
                                    backed_out=backed, backed_out_rows=sum(len(fitting[group]) for group in backed))

    def write_outputs(self, shipped, meta, copy=None):
        """changes.tsv and augmented.odb of the shipped set, and the connectivity check of the copy: (rows, path,
        the (row, group, net, reason) of every row that does not reach its net). copy is an edited database already
        written from the same rows, which is moved into place."""
        config, out = self.config, self.out
        rows = build.number_rows(shipped)
        change_list = changes.ChangeList(design=meta["design"], fingerprint=meta["fingerprint"],
                                         dbu=int(meta["dbu"]), rows=rows)
        changes.write(out / "changes.tsv", change_list)
        augmented = out / "augmented.odb"
        if copy is None:
            write_shapes.write(config.database, augmented, rows, meta, out / "augmented.log")
        else:
            shutil.move(copy, augmented)
            shutil.copyfile(Path(copy).with_name("write.log"), out / "augmented.log")
        broken = []
        if rows:
            broken = connectivity.check(augmented, write_shapes.plan(rows, meta), out / "connectivity.log")
        return rows, augmented, broken

    def written_model(self, augmented, snapshot, final, settings, copy=None, shipped=None):
        """The drop model of the written copy: a snapshot of augmented.odb with the start's instance power. The
        report's after figures come from it, and a note gives the largest difference at a standard cell between it
        and the start's model with the shipped shapes added by low-rank updates, and between it and the model
        rebuilt from the shipped shapes where shipped is given. copy is a snapshot of augmented.odb already taken."""
        config, folder = self.config, self.out / "written"
        if copy is None:
            copy = read_snapshot.run(augmented, folder / "snapshot", supply_of(config), config.resistance,
                                     feed_points(config), self.out / "power" / "power.tsv", folder / "snapshot.log")
        if list(copy.meta["instances"]) != list(snapshot.meta["instances"]):
            raise RunError("the written copy's instances differ from the start's; see "
                           f"{folder / 'snapshot.log'}")
        written = DropModel.from_snapshot(copy)
        cells = written.cells
        updated, judged = final.instance_drops(), written.instance_drops()
        parts = []
        for net in ("vdd", "vss"):
            difference = np.abs(getattr(updated, net)[cells] - getattr(judged, net)[cells])
            worst = float(getattr(judged, net)[cells].max())
            at = int(cells[int(np.argmax(difference))])
            share = 100 * float(difference.max()) / worst if worst > 0 else 0.0
            parts.append(f"{net.upper()} {difference.max() * 1e3:.4f} mV ({share:.3f}% of the worst) at "
                         f"{snapshot.meta['instances'][at]}")
        note = ("after figures from a snapshot of augmented.odb; the start's model with the shipped shapes added "
                "differs from it by at most " + ", ".join(parts))
        if shipped is not None and self.rebuilder is not None:
            note += "; " + self.rebuilt_agreement(written, shipped, snapshot.meta["instances"])
        # a set reduced by the written-copy check replaces the figures of the set that verification shipped
        if self.written_note in self.notes:
            self.notes[self.notes.index(self.written_note)] = note
        else:
            self.notes.append(note)
        self.written_note = note
        return written

    def rebuilt_agreement(self, written, shipped, names):
        """The note's part on the model rebuilt from the shipped shapes, which selection's rebuilds must equal."""
        try:
            rebuilt = self.rebuilder.model(shipped)
        except (remodel.RemodelError, ModelError, write_shapes.WriteError) as error:
            return f"the model rebuilt from the shipped shapes could not be made ({error})"
        found = remodel.agreement(rebuilt, written, names)
        parts = [f"{label} {found[net]['mv']:.6f} mV ({found[net]['pct']:.4f}% of the worst)" +
                 (f" at {found[net]['cell']}" if found[net]["mv"] > 0 else "")
                 for net, label in (("power", "VDD"), ("ground", "VSS"))]
        return "the model rebuilt from the shipped shapes differs from it by at most " + ", ".join(parts)

    def written_check(self, snapshot, model, shipped, final, written, start_timing, outcome):
        """Shipped groups near the written copy's worst cell left out where the copy reads more than 1% above the
        updated model there, in up to two passes, and the reduced set timed in one more round. Returns the set that
        ships and the folder of its leave-out copy, or None where the shipped set stands."""
        config, clock, names = self.config, self.clock, snapshot.meta["instances"]
        with clock.stage("written-copy check") as notes:
            reason = None
            if not shipped:
                reason = "no group shipped"
            elif config.written_check_groups == 0:
                reason = "it is off (run.written_check_groups = 0)"
            else:
                snapshot_s = self.stage_seconds("snapshot of the written copy")
                round_s = self.last_round_seconds()
                if clock.left() < 2 * snapshot_s + round_s:
                    reason = (f"{max(clock.left(), 0):.0f} s were left, and two snapshots of the written copy "
                              f"({snapshot_s:.0f} s each) and a verification round ({round_s:.0f} s) need "
                              f"{2 * snapshot_s + round_s:.0f} s")
            if reason:
                notes.append(f"not run: {reason}")
                self.notes.append(f"written-copy check not run: {reason}")
                return shipped, None

            current, updated, drops, taken, left_out = shipped, final, written.instance_drops(), None, []
            for number in (1, 2):
                found, why = self.leave_out_pass(number, snapshot, model, current, updated, drops)
                if found is None:
                    # a second pass that finds nothing leaves its reason in the stage note alone
                    if number == 1:
                        self.notes.append(f"written-copy check left nothing out: {why}")
                    notes.append(f"pass {number}: {why}")
                    self.stage(f"written-copy check, pass {number}: {why}")
                    break
                group, kept, folder, after, cell, before = found
                dragged = sorted({candidate.id for candidate in current} - {candidate.id for candidate in kept}
                                 - {group.id})
                left_out.append(group.id)
                self.notes.append(f"written-copy check left out group {group.id}"
                                  + (f" with {named_groups(dragged)} on its metal" if dragged else "")
                                  + f": the written worst combined drop at {names[cell]} was {before * 1e3:.2f} mV "
                                  f"and falls to {after.combined[model.cells].max() * 1e3:.2f} mV")
                notes.append(f"pass {number}: group {group.id} left out")
                if taken is not None:
                    discard_copy(taken)
                current, drops, taken = kept, after, folder
                if number == 1:
                    updated = model.with_candidates(current)
            if not left_out:
                return shipped, None

            timing_rows, record = self.time_reduced(taken / "edited.odb", current, left_out, start_timing)
            if record.passed:
                for entry in outcome.rounds:
                    entry.shipped = False
                record.shipped = True
                outcome.groups, outcome.rows, outcome.shipped_from = list(current), timing_rows, "written"
                verify.write_timing_tsv(self.out / "verify" / "timing.tsv", timing_rows)
            outcome.rounds.append(record)
            verify.write_rounds(self.out / "verify" / "rounds.tsv", outcome.rounds)
            seconds = record.seconds.get("timing", 0.0)
            if not record.passed:
                why = ", ".join(record.worse) if record.worse else record.cause
                notes.append(f"round failed in {seconds:.0f} s, groups put back")
                self.notes.append(f"written-copy check: the set without {named_groups(left_out)} "
                                  f"failed its verification round ({why}), and the set that verification shipped "
                                  "stands")
                return shipped, None
            notes.append(f"round passed in {seconds:.0f} s, {len(current)} of {len(shipped)} groups ship")
            return current, taken

    def leave_out_pass(self, number, snapshot, model, current, updated, drops):
        """One pass of the written-copy check: (group, kept, folder, drops, cell, worst) of the leave-out taken and
        an empty reason, or None and the reason why nothing was left out."""
        config, names = self.config, snapshot.meta["instances"]
        cells = model.cells
        combined = drops.combined
        cell = int(cells[int(np.argmax(combined[cells]))])
        worst = float(combined[cell])
        figure = float(updated.instance_drops().combined[cell])
        where = f"{names[cell]} ({worst * 1e3:.2f} mV written, {figure * 1e3:.2f} mV updated)"
        if worst - figure <= 0.01 * worst:
            return None, f"at {where} the written copy lies within 1% of the updated model"

        arrays, dbu = snapshot.arrays, int(snapshot.meta["dbu"])
        box = [int(arrays[key][cell]) for key in ("inst_x0", "inst_y0", "inst_x1", "inst_y1")]
        reach = round(config.window_um * dbu)
        near = groups_near(current, box, reach)
        near = [group for group in near
                if build.closure([other for other in current if other.id != group.id])]
        first = "power" if drops.vdd[cell] >= drops.vss[cell] else "ground"
        rails, cuts = own_rails(snapshot, box, reach), rail_cuts(snapshot)
        tried = rail_groups_first(near, rails, first, cuts)[:config.written_check_groups]
        if not tried:
            return None, f"no shipped group that can be left out lies within {config.window_um:g} um of {where}"

        on_rails = sum(1 for group in tried if on_own_rail(group, rails, cuts))
        self.stage(f"written-copy check, pass {number}: {len(tried)} leave-outs near {names[cell]}, "
                   f"{on_rails} with a V2 on the cell's own rails")
        with ThreadPoolExecutor(max_workers=min(config.jobs, len(tried))) as pool:
            done = list(pool.map(lambda group: self.leave_out(number, snapshot, current, group), tried))
        best = None
        for group, (kept, folder, after, error) in zip(tried, done):
            if error is not None:
                self.notes.append(f"written-copy check, pass {number}: the copy without group {group.id} could not "
                                  f"be made ({error}), so the group stays")
                continue
            figure = float(after.combined[cells].max())
            if best is None or figure < best[3]:
                best = (group, kept, folder, figure, after)
        gained = best is not None and worst - best[3] > 0.001 * worst

        for _, folder, _, _ in done:
            if not gained or folder != best[2]:
                discard_copy(folder)
        if best is None:
            return None, (f"no copy without groups {', '.join(str(group.id) for group in tried)} could be made near "
                          f"{where}")
        if not gained:
            tail = f" (best: group {best[0].id}, {best[3] * 1e3:.2f} mV)"
            return None, (f"no leave-out of groups {', '.join(str(group.id) for group in tried)} lowered the "
                          f"written worst combined drop at {where} by more than 0.1%{tail}")
        group, kept, folder, _, after = best
        return (group, kept, folder, after, cell, worst), ""

    def leave_out(self, number, snapshot, current, group):
        """(kept, folder, drops, error) of the shipped set less the group, written, snapshotted and solved as the
        written copy is."""
        config, meta = self.config, snapshot.meta
        folder = self.out / "written_check" / f"pass{number}_group{group.id}"
        folder.mkdir(parents=True, exist_ok=True)
        kept = build.closure([other for other in current if other.id != group.id])
        try:
            edited = write_shapes.write(config.database, folder / "edited.odb", build.number_rows(kept), meta,
                                        folder / "write.log")
            copy = read_snapshot.run(edited, folder / "snapshot", supply_of(config), config.resistance,
                                     feed_points(config), self.out / "power" / "power.tsv", folder / "snapshot.log")
            if list(copy.meta["instances"]) != list(meta["instances"]):
                raise RunError(f"its instances differ from the start's; see {folder / 'snapshot.log'}")
            drops = DropModel.from_snapshot(copy).instance_drops()
        except (openroad.ToolError, write_shapes.WriteError, read_snapshot.SnapshotError, SnapshotError, ModelError,
                RunError, OSError) as error:
            return kept, folder, None, f"{type(error).__name__}: {error}"
        return kept, folder, drops, None

    def time_reduced(self, database, reduced, left_out, start_timing):
        """One verification round of the reduced set, compared with the start as every round is."""
        return self.time_set("written", database, reduced, f"written-copy check: {named_groups(left_out)} left out",
                             start_timing)

    def time_set(self, name, database, groups, cause, start_timing):
        """Extraction and timing of every scene of a written set, under DIR/verify/NAME, compared with the start
        at 1 fs: (rows, Round). A set that cannot be timed has no rows and has not passed."""
        folder = self.out / "verify" / name
        began = self.clock.clock()
        record = verify.Round(name, [group.id for group in groups], [], cause=cause)
        try:
            edited = verify.time_database(self.config, database, folder, verify.thresholds_of(start_timing))
        except (timing.TimingError, openroad.ToolError, OSError) as error:
            record.cause += f"; not timed ({type(error).__name__}: {error})"
            record.seconds = {"timing": self.clock.clock() - began}
            return [], record
        rows = verify.compare(start_timing, edited)
        record.timed(rows)
        record.seconds = {"timing": self.clock.clock() - began}
        folder.mkdir(parents=True, exist_ok=True)
        verify.write_timing_tsv(folder / "timing.tsv", rows)
        return rows, record

    # shipping

    def ship(self, outcome, checks, meta, start_timing):
        """The set that ships, written with its change list and connectivity check: (groups, rows, augmented).

        Verification timed closure(outcome.groups). The rule checks and the connectivity test may then take groups
        out with their dependants, and a set so pruned is timed again before it ships. Where it fails, or no round
        fits before the time limit, the last set that was timed exactly as it would ship is written: the fallback,
        where it passed and neither test touches it, else the empty set. outcome, timing.tsv and rounds.tsv are made
        to describe the set written."""
        clock = self.clock
        timed = build.closure(outcome.groups)
        kept = build.closure(self.screen_rules(timed, checks, meta))
        with clock.stage("output") as notes:
            kept, rows, augmented, disconnected = self.connected(kept, meta)
            if disconnected:
                notes.append(f"{named_groups(disconnected)} not connected, removed with their dependants")
        if ids_of(kept) == ids_of(timed):
            self.settle_fallback(outcome, needed=False)
            self.write_verification(outcome)
            return kept, rows, augmented

        removed = sorted(ids_of(timed) - ids_of(kept))
        cause = f"{outcome.shipped_from} less {named_groups(removed)} (rule check or connectivity)"
        self.stage(f"the rule check or the connectivity test removed {named_groups(removed)} from the shipped set")
        if not clock.room_for_round():
            why = (f"no room for a round of {clock.round_estimate:.0f} s before the time limit "
                   f"({max(clock.left(), 0):.0f} s left)")
        else:
            self.stage(f"verification of the pruned set ({len(kept)} groups)")
            with clock.stage("verification pruned") as notes:
                timing_rows, record = self.time_set("pruned", augmented, kept, cause, start_timing)
                notes.append("passed" if record.passed else "failed")
            outcome.rounds.append(record)
            if record.passed:
                outcome.groups, outcome.rows, outcome.shipped_from = list(kept), timing_rows, "pruned"
                outcome.timed = True
                outcome.reason = f"{cause}, timed again"
                self.settle_fallback(outcome, needed=False)
                self.write_verification(outcome)
                return kept, rows, augmented
            why = "it failed its round (" + (", ".join(record.worse) or record.cause) + ")"
        self.notes.append(f"the set that verification shipped ({outcome.shipped_from}) lost {named_groups(removed)} "
                          f"to the rule check or the connectivity test and was not shipped: {why}")
        return self.ship_timed(outcome, checks, meta, start_timing, timed)

    def ship_timed(self, outcome, checks, meta, start_timing, failed):
        """The last set timed exactly as it ships: the fallback where it passed and is whole after the rule check
        and the connectivity test, else the empty set."""
        record = self.settle_fallback(outcome, needed=True)
        groups = build.closure(outcome.fallback)
        if record is not None and record.passed and record.rows and groups and ids_of(groups) != ids_of(failed):
            _, flagged, unchecked = screen(groups, checks)
            if not flagged and not unchecked:
                with self.clock.stage("output of the fallback"):
                    rows, augmented, broken = self.write_outputs(groups, meta)
                if not broken:
                    outcome.groups, outcome.rows, outcome.shipped_from = groups, record.rows, "fallback"
                    outcome.timed, outcome.reason = True, "the fallback passed and neither test touched it"
                    self.write_verification(outcome)
                    return groups, rows, augmented
                self.notes.append(f"the fallback was not shipped: {len(broken)} of its shapes are not connected")
            else:
                self.notes.append(f"the fallback was not shipped: the rule check flagged {len(flagged)} and did not "
                                  f"cover {len(unchecked)} of its groups")
        with self.clock.stage("output of the empty set"):
            rows, augmented, _ = self.write_outputs([], meta)
        outcome.groups, outcome.rows, outcome.shipped_from = [], verify.compare(start_timing, start_timing), "empty"
        outcome.timed, outcome.reason = False, "the pruned set did not ship and no fallback could take its place"
        outcome.rounds.append(verify.Round("empty", [], [], passed=True, cause=outcome.reason))
        self.write_verification(outcome)
        return [], rows, augmented

    def connected(self, groups, meta):
        """Outputs of the groups less every group with a shape that does not reach its net, and every group that
        lands on its metal: (groups, rows, augmented, ids removed). connectivity_removed.tsv lists them."""
        removed, lines = [], []
        while True:
            rows, augmented, broken = self.write_outputs(groups, meta)
            if not broken:
                break
            faulty = {int(group) for _, group, _, _ in broken}
            lines += [f"{group}\t{row}\t{net}\t{reason}" for row, group, net, reason in broken]
            left = build.closure([group for group in groups if group.id not in faulty])
            removed += sorted(ids_of(groups) - ids_of(left))
            groups = left
        if lines:
            (self.out / "connectivity_removed.tsv").write_text("group\trow\tnet\treason\n" + "\n".join(lines) + "\n")
        return groups, rows, augmented, removed

    def settle_fallback(self, outcome, needed):
        """The fallback's record once its timing is over. Where the set that ships does not need it, a timing still
        running is stopped; otherwise it is awaited while the time limit leaves the finish its time."""
        pending, outcome.pending = outcome.pending, None
        if pending is not None:
            if needed:
                with self.clock.stage("waiting for the fallback"):
                    pending.finish(timeout=max(self.clock.left() - self.config.finish_s, 0.0),
                                   reason="stopped at the time limit")
            else:
                pending.finish(timeout=0.0, reason="stopped: the set that ships was timed as it ships")
        return outcome.fallback_record()

    def write_verification(self, outcome):
        """timing.tsv and rounds.tsv of the set that ships, with its round marked."""
        for record in outcome.rounds:
            record.shipped = record.name == outcome.shipped_from
        folder = self.out / "verify"
        if outcome.rows:
            verify.write_timing_tsv(folder / "timing.tsv", outcome.rows)
        if outcome.rounds:
            verify.write_rounds(folder / "rounds.tsv", outcome.rounds)

    def stage_seconds(self, name):
        found = [entry.seconds for entry in self.clock.stages if entry.name == name]
        return found[-1] if found else 0.0

    def last_round_seconds(self):
        """Length of the last verification round. The fallback, timed beside round 1, is not counted."""
        rounds = [entry for entry in self.clock.ordered()
                  if entry.name.startswith("verification ") and entry.name != "verification fallback"]
        return rounds[-1].seconds if rounds else self.clock.round_estimate

    def critical_nets(self, context, groups):
        """Nets near the setup or hold WNS among those that the groups couple to. Periods come from the SDC that
        the timer wrote for the power step (the first mode)."""
        path = self.out / "power" / "mode.sdc"
        try:
            clocks = critical.sdc_clocks(path)
            nets = {net for group in groups for net in critical.coupled_nets(group)}
            return critical.critical_nets(context, nets, clocks)
        except (OSError, critical.PeriodError) as error:
            raise RunError(f"no clock period for the critical-net rule: {error}") from None

    def rule_check(self, written, checked, folder, meta, stage):
        """Rule check of the changed region of the checked groups, on a copy of the start that holds every
        written group."""
        try:
            from jessamine import drc
        except ImportError:
            raise RunError("the rule check of the changed region (jessamine.drc) is not installed") from None
        began = self.clock.clock()
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        rows = build.number_rows(written)
        ids = {group.id for group in checked}
        edited = write_shapes.write(self.config.database, folder / "edited.odb", rows, meta, folder / "write.log")
        mine = [row for row in rows if row.group in ids]
        flags = drc.check_region(self.config, self.config.database, edited, mine, meta, folder)
        _, removed = drc.remove_flagged(mine, flags, int(meta["dbu"]))
        seconds = self.clock.clock() - began
        self.clock.record(stage, began, seconds, f"{len(removed)} flagged groups of {len(ids)}")
        return RuleCheck(ids, removed, seconds)

    def screen_rules(self, shipped, checks, meta):
        """The shipped set less every flagged group. Groups that no check covered (the refill's, or every group
        when the check did not run beside round 1) are checked now, or left out when the limit leaves no time."""
        kept, removed, unchecked = screen(shipped, checks)
        if unchecked:
            estimate = max((check.seconds for check in checks), default=0.0)
            if self.clock.left() < estimate:
                self.notes.append(f"{len(unchecked)} refilled groups were left out unchecked: the rule check took "
                                  f"{estimate:.0f} s and {max(self.clock.left(), 0):.0f} s were left")
            else:
                name = "refill" if checks else "shipped"
                self.stage(f"rule check of the {len(unchecked)} groups that no check covered")
                check = self.rule_check(kept + unchecked, unchecked, self.out / "drc" / name, meta,
                                        f"rule check of the {name} groups")
                more, flagged, _ = screen(unchecked, [check])
                removed += flagged
                order = {group.id: number for number, group in enumerate(shipped)}
                kept = sorted(kept + more, key=lambda group: order[group.id])
        if removed:
            (self.out / "drc_removed.tsv").write_text(
                "group\trule\tplace\n" + "".join(f"{group}\t{rule}\t{place}\n" for group, rule, place in removed))
        return kept

    def _report(self, snapshot, start, final, result, shipped, generation, outcome, guard, protection, reserve,
                settings, pool, written=None):
        """final is the start's model with the shipped shapes as updates, which the saturation solve extends;
        written, the model of the written copy, gives the after figures (final where nothing was written)."""
        written = final if written is None else written
        report_began = self.clock.clock()
        config, out, meta = self.config, self.out, snapshot.meta
        shipped_ids = {candidate.id for candidate in shipped}
        selected = result.taken
        result.model = final
        result.taken = shipped
        for state in result.states:
            state.taken = [cid for cid in state.taken if cid in shipped_ids]
        before, after = start.instance_drops(), written.instance_drops()
        selection.assign_reasons(result, settings, generation.barred, after)
        line = settings.line(start.cell_drops().combined)
        summary = report.Summary(design=meta["design"], volts=config.volts, limit_pct=config.drop_limit_pct,
                                 threshold_pct=100.0 * line / config.volts, share=settings.share,
                                 threshold_after_pct=100.0 * result.line / config.volts,
                                 before=figures(start, settings, line), after=figures(written, settings, result.line))
        summary.hotspots = report.hotspot_rows(result.states, meta["instances"], meta["dbu"], before, after)
        shapes = {}
        for candidate in shipped:
            for row in candidate.rows:
                shapes[row.layer] = shapes.get(row.layer, 0) + 1
        summary.shapes = shapes
        summary.barred = report.barred_counts(generation.barred, result.rejected)
        summary.moves = report.move_counts(selected, shipped, result.regenerated)
        scenes = {}
        for row in outcome.rows:
            scenes.setdefault(row["scene"], {"scene": row["scene"]})[row["figure"]] = (row["start"], row["edited"])
        summary.timing = list(scenes.values())
        summary.timed_by = outcome.shipped_from if outcome.rows else None
        if getattr(self, "fallback", None) is not None:
            summary.fallback = report.FallbackFigures.of(self.fallback, outcome.fallback_record())

        combined = after.combined
        over = sorted((int(i) for i in start.cells if combined[i] > settings.limit), key=lambda i: -combined[i])
        # the saturation solve costs a subset search a cell, so only the worst cells above the limit are examined
        examined = over[:UNFIXABLE_CELLS]
        if len(over) > len(examined):
            summary.notes.append(f"{len(over)} standard cells are above the limit; the saturation solve examined the "
                                 f"worst {len(examined)}, and the other {len(over) - len(examined)} are neither "
                                 "shown unfixable nor fixed")
        verdicts = []
        if examined:
            # replayed rows are candidates too, so the bound covers their anchors
            verdicts = selection.saturation_solve(result, pool, examined, settings)
            summary.unfixable = report.unfixable_rows([v for v in verdicts if v.unfixable], meta["instances"],
                                                      snapshot.arrays["inst_x"], snapshot.arrays["inst_y"],
                                                      meta["dbu"])
            summary.undecided = [{"cell": meta["instances"][v.instance],
                                  "x_um": snapshot.arrays["inst_x"][v.instance] / meta["dbu"],
                                  "y_um": snapshot.arrays["inst_y"][v.instance] / meta["dbu"],
                                  "after_mv": v.after * 1e3, "best_mv": v.best * 1e3, "bound_mv": v.bound * 1e3}
                                 for v in verdicts if not v.unfixable]
        summary.over = report.over_rows(over, selection.holders(result, over), verdicts, meta["instances"],
                                        snapshot.arrays["inst_x"], snapshot.arrays["inst_y"], meta["dbu"], combined)
        summary.notes.append(f"protected nets: {len(protection.nets)}; crossing capacitance added to them: "
                             f"{sum(protection.added(shipped).values()) * 1e15:.3f} fF in total")
        summary.notes.append(f"spare tracks left (smallest share of a gcell's start-free tracks): "
                             + ", ".join(f"{layer} {share:.2f}" for layer, share in reserve.remaining(shipped).items()))
        summary.notes += self.notes
        summary.batches = self.batches
        summary.critical = report.CriticalFigures.of(self.critical, self.beside, outcome.timed)
        summary.replay = self.replay_figures(shipped)
        self.clock.record("report", report_began, self.clock.clock() - report_began)
        summary.stages = [(entry.name, entry.began_s, entry.seconds, entry.note) for entry in self.clock.ordered()]
        summary.runtime_s = self.clock.elapsed()
        report.write_all(out, summary)
        self.clock.write(out / "stages.tsv")
        self.stage("report written")
        return summary


def spare_groups(available, chosen, chooser, gates, count):
    """Up to count open candidates, best first, that land on no other candidate's metal, clear the chosen groups and
    each other, and pass the layout gates beside the chosen groups."""
    index_of = {candidate.id: index for index, candidate in enumerate(chooser.candidates)}
    for gate in gates.values():
        gate.taken.update({candidate.id: candidate for candidate in chosen})
    placed = chooser.geometry.index(index_of[candidate.id] for candidate in chosen)
    found = []
    for candidate in available:
        if len(found) >= count:
            break
        index = index_of[candidate.id]
        if getattr(candidate, "joins", ()) or chooser.geometry.against(placed, index) is not None:
            continue
        booked = []
        for gate in gates.values():
            if not gate.allows(candidate):
                break
            booked.append(gate)
        if len(booked) < len(gates):
            for gate in booked:
                gate.release(candidate)
            continue
        chooser.geometry.add(placed, index)
        found.append(candidate)
    return found


def named_groups(ids):
    return ("group " if len(ids) == 1 else "groups ") + ", ".join(map(str, ids))


def ids_of(groups):
    return {group.id for group in groups}


def discard_copy(folder):
    # a full block's copy and snapshot are large, so only the logs of a leave-out not taken are kept
    (folder / "edited.odb").unlink(missing_ok=True)
    shutil.rmtree(folder / "snapshot", ignore_errors=True)


def groups_near(groups, box, reach):
    """The groups with a shape within reach (dbu, in plan) of the box, nearest first."""
    found = []
    for order, group in enumerate(groups):
        own = np.array([row.box for row in group.rows], dtype=np.int64).reshape(-1, 4)
        if not len(own):
            continue
        gap_x = np.maximum(box[0] - own[:, 2], own[:, 0] - box[2])
        gap_y = np.maximum(box[1] - own[:, 3], own[:, 1] - box[3])
        gap = float(np.hypot(np.maximum(gap_x, 0), np.maximum(gap_y, 0)).min())
        if gap <= reach:
            found.append((gap, order, group))
    return [group for _, _, group in sorted(found, key=lambda entry: entry[:2])]


def own_rails(snapshot, box, reach):
    """The M2 rails that the cell in the box sits on, as (net, x0, y0, x1, y1) cut to reach (dbu) of the box along
    the rail: the rails whose centre line lies within the box in y and that cross it in x."""
    arrays, meta = snapshot.arrays, snapshot.meta
    level = {layer["name"]: int(layer["level"]) for layer in meta["layers"]}.get("M2")
    if level is None:
        return []
    boxes = np.column_stack([arrays[f"shape_{key}"] for key in ("x0", "y0", "x1", "y1")]).astype(np.int64)
    nets = np.asarray(arrays["shape_net"])
    middle = (boxes[:, 1] + boxes[:, 3]) // 2
    mine = ((np.asarray(arrays["shape_layer"]) == level) & (np.asarray(arrays["shape_kind"]) == SUPPLY_WIRE)
            & np.isin(nets, list(RAIL_NETS)) & (boxes[:, 2] - boxes[:, 0] > boxes[:, 3] - boxes[:, 1])
            & (middle >= box[1]) & (middle <= box[3]))
    lines = {}
    for index in np.flatnonzero(mine):
        x0, y0, x1, y1 = boxes[index].tolist()
        lines.setdefault((int(nets[index]), y0, y1), []).append((x0, x1))

    # a rail can be written in pieces, so touching pieces on one line make one rail
    rails = []
    for (net, y0, y1), pieces in lines.items():
        runs = []
        for x0, x1 in sorted(pieces):
            if runs and x0 <= runs[-1][1]:
                runs[-1][1] = max(runs[-1][1], x1)
            else:
                runs.append([x0, x1])
        rails += [(RAIL_NETS[net], max(x0, box[0] - reach), y0, min(x1, box[2] + reach), y1)
                  for x0, x1 in runs if x0 <= box[2] and x1 >= box[0]]
    return sorted(rails)


def rail_cuts(snapshot):
    return {cut["name"] for cut in snapshot.meta.get("cuts", []) if cut.get("below") == "M2"}


def on_own_rail(group, rails, cuts):
    """Whether the group places a via with its centre on one of the rails of its own net."""
    mine = [rail for rail in rails if rail[0] == group.net]
    for row in group.rows:
        if row.kind != "via" or row.layer not in cuts:
            continue
        x, y = (row.box[0] + row.box[2]) // 2, (row.box[1] + row.box[3]) // 2
        if any(x0 <= x <= x1 and y0 <= y <= y1 for _, x0, y0, x1, y1 in mine):
            return True
    return False


def rail_groups_first(near, rails, first, cuts):
    """The groups near a cell (nearest first) with those that place a via on its own rails ahead: the first
    net's, then the other net's, then the rest, each in the order given."""
    def tier(group):
        if not on_own_rail(group, rails, cuts):
            return 2
        return 0 if group.net == first else 1
    return sorted(near, key=tier)


def row_nets_of(layout):
    """Nets within coupling distance of one added shape, by the candidates' own coupling model."""
    found = {}

    def row_nets(row):
        if row.kind != "wire":
            return set()
        key = (row.layer, tuple(row.box))
        if key not in found:
            found[key] = {int(net) for net, *_ in build.couplings(layout, [key])}
        return found[key]
    return row_nets


def augment(config, out, replayed=(), started=None):
    return Augment(config, out, replayed, started=started).run()


def check_design(config, change_list):
    """Stops a replay whose change list was made on another design than the configured database's."""
    with tempfile.TemporaryDirectory() as folder:
        name = read_snapshot.block_name(config.database, Path(folder) / "block.log")
    if name != change_list.design:
        raise ConfigError(f"the change list was made on design {change_list.design}, the database holds {name}")


def apply(config, change_list, out, started=None):
    """The rows of the change list judged on the configured database as augment judges them, without a drop model,
    extraction or timing: fit.tsv, and the rows that fit in changes.tsv and a copy of the database."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    clock = RunClock(config, started=started)
    if started is not None:
        clock.record("input checks", started, clock.elapsed())

    with clock.stage("snapshot"):
        snapshot = read_snapshot.run(config.database, out / "snapshot", supply_of(config), config.resistance,
                                     feed_points(config), None, out / "snapshot.log")
    meta = snapshot.meta
    with clock.stage("timing context"):
        context, _ = timing.build_context(config, out / "timing", nets=meta["nets"])

    with clock.stage("replay") as notes:
        layout = build.Layout.from_snapshot(snapshot)
        protected = build.protected_nets(layout, config.protect_nets, context.net_is_clock, context.net_dont_touch)
        protection = build.Protection(layout, protected, config.crossing_cap_ff)
        reserve = Reserve(layout, config.reserve)
        flags = np.zeros(len(context.nets), bool)
        flags[protected] = True
        guard = timing.TimingGuard(context, config.guard_ps, config.derate, protected=flags,
                                   protected_cap_ff=config.crossing_cap_ff)
        fits, fitting = changes.replay(change_list.rows, layout, guard, reserve, protection)
        changes.write_fit(out / "fit.tsv", fits)
        fitted, skipped = changes.fit_counts(fits)
        notes.append(f"{fitted} of {len(fits)} rows fit in {len(fitting)} groups"
                     + "".join(f", {count} skipped for {rule}" for rule, count in skipped.items()))

    with clock.stage("output"):
        rows = build.number_rows(fitting)
        changes.write(out / "changes.tsv", changes.ChangeList(design=meta["design"], fingerprint=meta["fingerprint"],
                                                              dbu=int(meta["dbu"]), rows=rows))
        augmented = write_shapes.write(config.database, out / "augmented.odb", rows, meta, out / "augmented.log")
        if rows:
            broken = connectivity.check(augmented, write_shapes.plan(rows, meta), out / "connectivity.log")
            if broken:
                raise RunError(f"{len(broken)} replayed shapes are not connected to their net; see "
                               f"{out / 'connectivity.log'}")
    clock.write(out / "stages.tsv")
    return fitted, len(fits) - fitted
