import argparse
import json
import logging
import os
import sys
import time
from pathlib import Path

for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from jessamine import candidates as build  # noqa: E402
from jessamine import config as configuration  # noqa: E402
from jessamine import pipeline, selection, timing  # noqa: E402
from jessamine.model import DropModel  # noqa: E402
from jessamine.reserve import Reserve  # noqa: E402


class BatchLog(logging.Handler):
    """Worst combined drop after each batch, read from the selection's own log line."""

    def __init__(self):
        super().__init__()
        self.rows = []
        self.started = time.monotonic()

    def emit(self, record):
        text = record.getMessage()
        if text.startswith("batch ") and "worst combined" in text:
            number = int(text.split()[1].rstrip(":"))
            worst = float(text.split("worst combined ")[1].split()[0])
            taken = int(text.split(" taken")[0].split()[-1])
            self.rows.append((number, taken, worst, time.monotonic() - self.started))


def main():
    parser = argparse.ArgumentParser(description="Selection to saturation under the tool's legality, protection, "
                                                 "reserve and limit rules, without the timing guard.")
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--minutes", type=float, default=60.0)
    parser.add_argument("--batches", type=int, default=1000)
    parser.add_argument("--batch", type=int, default=None, help="candidates a batch, in place of the configuration's")
    parser.add_argument("--jobs", type=int, default=None, help="processes for candidate generation")
    threshold = parser.add_mutually_exclusive_group()
    threshold.add_argument("--hotspot-pct", type=float, default=None,
                           help="fixed hot-spot line, %% of the supply, in place of the tool's share")
    threshold.add_argument("--hotspot-share", type=float, default=None,
                           help="hot-spot line, share of the worst unsaturated cell's combined drop (the tool's 0.8)")
    parser.add_argument("--min-gain-share", type=float, default=0.0,
                        help="minimum gain of a batch, share of the start's worst; 0, the default, runs to saturation "
                             "(the tool's is 0.01)")
    args = parser.parse_args()

    logging.basicConfig(level=logging.INFO, format="%(asctime)s %(message)s")
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    config = configuration.load(args.config, jobs=args.jobs)
    began = time.monotonic()

    snapshot = pipeline.take_snapshot(config, out)
    model = DropModel.from_snapshot(snapshot)
    overrides = {"max_batches": args.batches, "min_gain_share": args.min_gain_share}
    if args.batch:
        overrides.update(batch=args.batch, shortlist=args.batch)
    if args.hotspot_pct:
        overrides["threshold"] = config.volts * args.hotspot_pct / 100.0
    if args.hotspot_share:
        overrides["share"] = args.hotspot_share
    settings = pipeline.settings_of(config, snapshot, **overrides)
    arrays = snapshot.arrays
    hotspots = selection.hotspots_of(model, arrays["inst_x"], arrays["inst_y"], settings)

    # clock and dont-touch nets come from the timer, as in a tool run
    context, _ = timing.build_context(config, out / "timing", nets=snapshot.meta["nets"])
    layout = build.Layout.from_snapshot(snapshot)
    protected = build.protected_nets(layout, config.protect_nets, context.net_is_clock, context.net_dont_touch)
    protection = build.Protection(layout, protected, config.crossing_cap_ff)
    reserve = Reserve(layout, config.reserve)
    generator = build.Generator(layout, protection, reserve, config.strap_layers, config.stack_layers)
    generation = generator.generate(hotspots, config.window_um, jobs=config.jobs)
    generated = time.monotonic() - began

    batches = BatchLog()
    logging.getLogger("jessamine.selection").addHandler(batches)
    settings.deadline = time.monotonic() + 60.0 * args.minutes

    def regenerate(batch, focus):
        return generator.regenerate(batch, focus, jobs=config.jobs).candidates

    def generate(drawn):
        return generator.generate(drawn, config.window_um, jobs=config.jobs).candidates

    chooser = selection.Selection(model, hotspots, generation.candidates, settings,
                                  selection.Rules.from_meta(snapshot.meta), build.gates(layout, reserve, protection),
                                  regenerate=regenerate, generate=generate,
                                  positions=(arrays["inst_x"], arrays["inst_y"]))
    result = chooser.run()
    selection.write_batches(out / "selection.tsv", result)

    before = model.cell_drops().combined
    after = result.model.cell_drops().combined
    limit = settings.limit
    track = sum(candidate.track_length() for candidate in result.taken)
    summary = {
        "config": str(args.config), "database": str(config.database),
        "cells": int(len(model.cells)), "hotspots": len(hotspots), "candidates": len(generation.candidates),
        "start_worst_mv": float(before.max() * 1e3), "ceiling_worst_mv": float(after.max() * 1e3),
        "cut_pct": float(100.0 * (1.0 - after.max() / before.max())),
        "taken": len(result.taken), "batches": len(result.batches), "stop": result.stop,
        "hotspots_drawn": len(result.states), "made_for_drawn_hotspots": len(result.made),
        "track_um": float(track / layout.dbu),
        "cells_above_limit_before": int(np.sum(before > limit)), "cells_above_limit_after": int(np.sum(after > limit)),
        "statuses": {state.hotspot.name: state.status for state in result.states},
        "refused": dict(result.rejected), "generation_s": round(generated, 1),
        "selection_s": round(time.monotonic() - began - generated, 1),
    }
    (out / "ceiling.json").write_text(json.dumps(summary, indent=1) + "\n")
    lines = ["batch\ttaken\tworst_combined_mv\tseconds"]
    lines += [f"{number}\t{taken}\t{worst:.2f}\t{seconds:.0f}" for number, taken, worst, seconds in batches.rows]
    (out / "batches.tsv").write_text("\n".join(lines) + "\n")
    print(json.dumps(summary, indent=1))


if __name__ == "__main__":
    main()
