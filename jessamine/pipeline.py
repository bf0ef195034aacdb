import gzip
import json
import logging
import re
import shutil
import time
from pathlib import Path

import numpy as np

from jessamine import candidates as build
from jessamine import changes, feeds, openroad, report, selection, timing, verify
from jessamine.config import ConfigError
from jessamine.hotspots import Hotspot
from jessamine.model import DropModel
from jessamine.odb import connectivity, read_snapshot, write_shapes
from jessamine.reserve import Reserve
from jessamine.snapshot import Snapshot

log = logging.getLogger("jessamine")


UNFIXABLE_CELLS = 20
# extraction couples a new strap to signal wires a few tracks away and across layers, beyond the estimate's reach
NEAR_UM = 1.0


class RunError(Exception):
    pass


def _is_macro_library(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        head = stream.read(400_000)
    return re.search(r"\bmemory\s*\(", head) is not None


def supply_of(config):
    return {"power": config.power_net, "ground": config.ground_net, "volts": config.volts}


def feed_points(config):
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

def settings_of(config, snapshot):
    return selection.Settings.from_config(config, dbu=int(snapshot.meta["dbu"]))


def drops_of(model):
    drops = model.instance_drops()
    return drops.vdd, drops.vss


def figures(model, settings):
    vdd, vss = drops_of(model)
    cells = model.cells
    return report.DropFigures.of(vdd[cells], vss[cells], settings.limit, settings.threshold)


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
    summary = report.Summary(design=snapshot.meta["design"], volts=config.volts, limit_pct=config.drop_limit_pct,
                             threshold_pct=config.hotspot_pct, before=figures(model, settings))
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


# augment

class Augment:
    def __init__(self, config, out, replayed=()):
        self.config = config
        self.out = Path(out)
        self.replayed = list(replayed)
        self.started = time.monotonic()
        self.deadline = self.started + config.time_limit_s

    def stage(self, text):
        log.info("%6.0f s  %s", time.monotonic() - self.started, text)

    def run(self):
        config, out = self.config, self.out
        out.mkdir(parents=True, exist_ok=True)

        self.stage("snapshot and instance power")
        snapshot = take_snapshot(config, out)
        self.snapshot = snapshot
        meta = snapshot.meta
        model = DropModel.from_snapshot(snapshot)
        settings = settings_of(config, snapshot)
        self.settings = settings
        hotspots = selection.hotspots_of(model, snapshot.arrays["inst_x"], snapshot.arrays["inst_y"], settings)
        write_drop_map(out / "drops_before.tsv", snapshot, model)
        self.stage(f"{len(hotspots)} hot spots above {config.hotspot_pct}%")

        self.stage("timing context of every scene")
        context, servers = timing.build_context(config, out / "timing", nets=meta["nets"], serve=True)
        try:
            return self._select_and_verify(snapshot, model, settings, hotspots, context, servers)
        finally:
            if servers is not None:
                servers.close()

    def _select_and_verify(self, snapshot, model, settings, hotspots, context, servers):
        config, out, meta = self.config, self.out, snapshot.meta
        layout = build.Layout.from_snapshot(snapshot)
        protected = build.protected_nets(layout, config.protect_nets, context.net_is_clock, context.net_dont_touch)
        protection = build.Protection(layout, protected, config.crossing_cap_ff)
        reserve = Reserve(layout, config.reserve)
        flags = np.zeros(len(context.nets), bool)
        flags[protected] = True
        guard = timing.TimingGuard(context, config.guard_ps, config.derate, protected=flags,
                                   protected_cap_ff=config.crossing_cap_ff, timer=servers)

        self.stage("candidates")
        generator = build.Generator(layout, protection, reserve, config.strap_layers, config.stack_layers)
        generation = generator.generate(hotspots, config.window_um, jobs=config.jobs)
        pool = list(generation.candidates)
        preselected = []
        if self.replayed:
            fits, replayed = changes.replay(self.replayed, snapshot, guard, reserve, protection)
            changes.write_fit(out / "fit.tsv", fits)
            pool = replayed + pool
            preselected = [candidate.id for candidate in replayed]
        self.stage(f"{len(pool)} candidates")

        gates = dict(build.gates(layout, reserve, protection), **{"slack-budget": guard})
        rules = selection.Rules.from_meta(meta)
        settings.deadline = time.monotonic() + config.selection_s
        def regenerate(batch, focus):
            return generator.regenerate(batch, focus, jobs=config.jobs).candidates

        chooser = selection.Selection(model, hotspots, pool, settings, rules, gates, preselected=preselected,
                                      regenerate=regenerate)
        result = chooser.run()
        pool = chooser.candidates
        self.stage(f"selection took {len(result.taken)} candidates in {len(result.batches)} batches "
                   f"({len(result.compound_taken())} compound, {len(result.joining_taken())} on earlier batches' "
                   f"metal, {len(result.regenerated)} made again during selection)")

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

        def write_copy(groups, folder):
            folder = Path(folder)
            folder.mkdir(parents=True, exist_ok=True)
            # a group that lands on a removed group's metal goes with it
            rows = build.number_rows(build.closure(groups))
            return write_shapes.write(config.database, folder / "edited.odb", rows, meta, folder / "write.log")

        def refill(kept, removed, locked):
            # the freed budget goes to the next best candidates that keep clear of the locked nets and of the
            # kept ones, through the same gates as in selection, and no two of them on adjacent tracks
            locked = set(int(net) for net in locked)
            extra = []
            budget = len(removed)
            near_locked = {candidate.id for candidate in nearby(available, sorted(locked))} if locked else set()
            fresh = build.gates(layout, reserve, protection)
            for gate in fresh.values():
                gate.taken.update({candidate.id: candidate for candidate in kept})
            placed = chooser.geometry.index(index_of[candidate.id] for candidate in kept)
            kept_ids = {candidate.id for candidate in kept}
            for candidate in available:
                if len(extra) >= budget:
                    break
                if any(number not in kept_ids for number in candidate.joins):
                    continue
                if candidate.id in near_locked or any(int(net) in locked for net, *_ in candidate.couplings):
                    continue
                if chooser.geometry.against(placed, index_of[candidate.id]) is not None:
                    continue
                booked = []
                for gate in fresh.values():
                    if not gate.allows(candidate):
                        break
                    booked.append(gate)
                # allows() books the candidate's charge when it passes
                if len(booked) < len(fresh) or not guard.allows(candidate):
                    for gate in booked:
                        gate.release(candidate)
                    continue
                extra.append(candidate)
                chooser.geometry.add(placed, index_of[candidate.id])
            return kept + extra

        nearby = near_groups(snapshot, round(NEAR_UM * int(meta["dbu"])))

        self.stage("verification: extraction and timing of every scene")
        start_timing = verify.start_timing(self.config, cache=out / "verify" / "start")
        outcome = verify.verify_and_back_out(config, context, result.taken, write_copy, out / "verify",
                                             refill=refill, guard=guard, start=start_timing, deadline=self.deadline,
                                             nearby=nearby)
        shipped = build.closure(outcome.groups)
        self.stage(f"verification shipped {len(shipped)} of {len(result.taken)} candidates")

        shipped = build.closure(self._rule_check(shipped, meta))
        rows = build.number_rows(shipped)
        change_list = changes.ChangeList(design=meta["design"], fingerprint=meta["fingerprint"],
                                         dbu=int(meta["dbu"]), rows=rows)
        changes.write(out / "changes.tsv", change_list)
        augmented = out / "augmented.odb"
        write_shapes.write(config.database, augmented, rows, meta, out / "augmented.log")
        if rows:
            broken = connectivity.check(augmented, write_shapes.plan(rows, meta), out / "connectivity.log")
            if broken:
                raise RunError(f"{len(broken)} added shapes are not connected to their net; see "
                               f"{out / 'connectivity.log'}")

        final = model.with_candidates(shipped)
        write_drop_map(out / "drops_after.tsv", snapshot, final)
        return self._report(snapshot, model, final, result, shipped, generation, outcome, guard, protection,
                            reserve, settings, pool)

    def _rule_check(self, shipped, meta):
        try:
            from jessamine import drc
        except ImportError:
            raise RunError("the rule check of the changed region (jessamine.drc) is not installed") from None
        if not shipped:
            return shipped
        self.stage("rule check of the changed region")
        folder = self.out / "drc"
        rows = build.number_rows(shipped)
        edited = write_shapes.write(self.config.database, folder / "edited.odb", rows, meta, folder / "write.log")
        flags = drc.check_region(self.config, self.config.database, edited, rows, meta, folder)
        if not flags:
            return shipped
        kept_rows, removed = drc.remove_flagged(rows, flags)
        kept_groups = {row.group for row in kept_rows}
        (self.out / "drc_removed.tsv").write_text(
            "group\trule\tplace\n" + "".join(f"{group}\t{rule}\t{place}\n" for group, rule, place in removed))
        return [candidate for candidate in shipped if candidate.id in kept_groups]

    def _report(self, snapshot, start, final, result, shipped, generation, outcome, guard, protection, reserve,
                settings, pool):
        config, out, meta = self.config, self.out, snapshot.meta
        shipped_ids = {candidate.id for candidate in shipped}
        selected = result.taken
        result.model = final
        result.taken = shipped
        for state in result.states:
            state.taken = [cid for cid in state.taken if cid in shipped_ids]
        selection.assign_reasons(result, settings, generation.barred)

        before, after = start.instance_drops(), final.instance_drops()
        summary = report.Summary(design=meta["design"], volts=config.volts, limit_pct=config.drop_limit_pct,
                                 threshold_pct=config.hotspot_pct, before=figures(start, settings),
                                 after=figures(final, settings))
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

        combined = after.combined
        over = sorted((int(i) for i in start.cells if combined[i] > settings.limit), key=lambda i: -combined[i])
        # the saturation solve costs a subset search a cell, so only the worst cells above the limit are examined
        examined = over[:UNFIXABLE_CELLS]
        if len(over) > len(examined):
            summary.notes.append(f"{len(over)} standard cells are above the limit; the saturation solve examined the "
                                 f"worst {len(examined)}, and the other {len(over) - len(examined)} are neither "
                                 "shown unfixable nor fixed")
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
        summary.notes.append(f"protected nets: {len(protection.nets)}; crossing capacitance added to them: "
                             f"{sum(protection.added(shipped).values()) * 1e15:.3f} fF in total")
        summary.notes.append(f"spare tracks left (smallest share of a gcell's start-free tracks): "
                             + ", ".join(f"{layer} {share:.2f}" for layer, share in reserve.remaining(shipped).items()))
        summary.runtime_s = time.monotonic() - self.started
        report.write_all(out, summary)
        self.stage("report written")
        return summary


def augment(config, out, replayed=()):
    return Augment(config, out, replayed).run()


def apply(config, changes_path, out):
    out = Path(out)
    try:
        change_list = changes.read(changes_path)
    except changes.ChangeListError as error:
        raise ConfigError(str(error)) from None
    out.mkdir(parents=True, exist_ok=True)
    snapshot = take_snapshot(config, out)
    layout = build.Layout.from_snapshot(snapshot)
    context, servers = timing.build_context(config, out / "timing", nets=snapshot.meta["nets"])
    protected = build.protected_nets(layout, config.protect_nets, context.net_is_clock, context.net_dont_touch)
    protection = build.Protection(layout, protected, config.crossing_cap_ff)
    reserve = Reserve(layout, config.reserve)
    flags = np.zeros(len(context.nets), bool)
    flags[protected] = True
    guard = timing.TimingGuard(context, config.guard_ps, config.derate, protected=flags,
                               protected_cap_ff=config.crossing_cap_ff)
    fits, fitting = changes.replay(change_list.rows, snapshot, guard, reserve, protection)
    changes.write_fit(out / "fit.tsv", fits)
    rows = build.number_rows(fitting)
    meta = snapshot.meta
    changes.write(out / "changes.tsv", changes.ChangeList(design=meta["design"], fingerprint=meta["fingerprint"],
                                                          dbu=int(meta["dbu"]), rows=rows))
    write_shapes.write(config.database, out / "augmented.odb", rows, meta, out / "augmented.log")
    skipped = sum(1 for fit in fits if fit.status != "fits")
    return len(fits) - skipped, skipped
