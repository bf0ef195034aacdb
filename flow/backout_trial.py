"""An augment run whose verification is made to fail, to watch the back-out at work.

The timing guard's incremental check times every batch with its estimated load and refuses what that load makes
worse. It is switched off here, so that selection is held only by the endpoint budgets (set guard_ps negative in the
configuration to widen them) and round 1 meets couplings that the estimate did not see. A fallback is timed beside
round 1: the chosen groups with no estimated coupling to a net whose slack lies within a margin of its scene's WNS.
"""

import argparse
import logging
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from jessamine import config as settings  # noqa: E402
from jessamine import group_extraction, pipeline, timing, verify  # noqa: E402


def near_critical(context, margin_s):
    found = np.zeros(len(context.nets), bool)
    for slack, wns in ((context.net_setup_slack, context.scene_setup_wns),
                       (context.net_hold_slack, context.scene_hold_wns)):
        floor = np.where(np.isfinite(wns), wns, 0.0)
        found |= np.any(slack < floor[None, :] + margin_s, axis=1)
    return found


def fallback_of(context, chosen, margin_s):
    critical = near_critical(context, margin_s)
    return [group for group in chosen
            if not any(0 <= int(net) < len(critical) and critical[int(net)] for net, *_ in group.couplings)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin-ps", type=float, default=20.0, help="slack above the WNS that marks a net critical")
    parser.add_argument("--split-only", action="store_true", help="charge by the split alone, with no group "
                        "extracted alone, for comparison")
    arguments = parser.parse_args()
    logging.basicConfig(level=logging.INFO, format="%(message)s")

    if arguments.split_only:
        group_extraction.ALONE_WAVES = 0

    timing.TimingGuard.confirm = lambda guard, batch: list(batch)
    original = verify.verify_and_back_out

    def with_fallback(config, context, chosen, write_copy, folder, **options):
        options.setdefault("fallback", fallback_of(context, chosen, arguments.margin_ps * 1e-12))
        logging.info("fallback: %d of %d chosen groups", len(options["fallback"]), len(chosen))
        return original(config, context, chosen, write_copy, folder, **options)

    verify.verify_and_back_out = with_fallback
    summary = pipeline.augment(settings.load(arguments.config), arguments.out)
    logging.info("worst combined drop %.2f to %.2f mV", summary.before.worst_combined * 1e3,
                 summary.after.worst_combined * 1e3)


if __name__ == "__main__":
    main()
