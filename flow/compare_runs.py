"""Bars of an edited block against its start, from two finished signoff runs.

    python3 flow/compare_runs.py START_OUT EDITED_OUT [--drop-cut 20] [--baseline BASELINE_OUT]

Each folder is a signoff output folder that holds report.json, and drop.json from flow/combined_drop.py.
TNS comes from flow/scene_tns.py over the same sessions. Exits 1 when a bar is missed, 2 when a figure
is missing.
"""

import argparse
import json
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
# signoff reports slack to 1 fs, so a figure 1 fs lower is worse; the margin absorbs the rounding of the text
NOISE_NS = 1e-6 - 1e-9
LAYOUT_CHECKS = ("routing", "grid", "frozen", "drc", "lvs", "placement")


def load(folder):
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    drop = folder / "drop.json"
    if not drop.exists():
        raise SystemExit(f"{folder}: no drop.json (run flow/combined_drop.py on its ir output)")
    tns = folder / "scene_tns.json"
    if not tns.exists() and (folder / "timing").is_dir():
        subprocess.run([sys.executable, str(HERE / "scene_tns.py"), str(folder)], check=True)
    return report, json.loads(drop.read_text()), json.loads(tns.read_text()) if tns.exists() else None


def status(report, check):
    found = report["checks"].get(check)
    if found is None:
        return "not run"
    return found.get("status") or found.get("verdict") or "?"


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("edited")
    parser.add_argument("--baseline", default=None)
    parser.add_argument("--drop-cut", type=float, default=None, help="required cut of the worst combined drop, %%")
    arguments = parser.parse_args(argv)

    start_report, start_drop, start_tns = load(arguments.start)
    report, drop, tns = load(arguments.edited)
    missed = []
    lines = [f"{'figure':34} {'start':>12} {'edited':>12}"]

    def row(name, before, after, worse):
        lines.append(f"{name:34} {before:12.6f} {after:12.6f}" + ("  WORSE" if worse else ""))
        if worse:
            missed.append(name)

    row("worst combined drop (mV)", start_drop["worst_combined_mv"], drop["worst_combined_mv"],
        drop["worst_combined_mv"] > start_drop["worst_combined_mv"])
    row("cells above the limit", start_drop["cells_above_limit"], drop["cells_above_limit"],
        drop["cells_above_limit"] > start_drop["cells_above_limit"])
    cut = 100 * (1 - drop["worst_combined_mv"] / start_drop["worst_combined_mv"])
    lines.append(f"{'cut of the worst combined drop (%)':34} {'':>10} {cut:10.2f}")
    if arguments.drop_cut is not None and cut < arguments.drop_cut:
        missed.append(f"drop cut {cut:.1f}% < {arguments.drop_cut}%")
    if arguments.baseline:
        _, baseline_drop, _ = load(arguments.baseline)
        lines.append(f"{'baseline worst combined drop (mV)':34} {'':>10} {baseline_drop['worst_combined_mv']:10.4f}")
        if drop["worst_combined_mv"] >= baseline_drop["worst_combined_mv"]:
            missed.append("not below the baseline")

    figures, start_figures = report["figures"], start_report["figures"]
    for key in sorted(start_figures):
        if key.startswith(("setup_slack_", "hold_slack_")) and key.count("_") >= 4:
            if key not in figures:
                raise SystemExit(f"{arguments.edited}: no figure {key}")
            row(key, start_figures[key], figures[key], figures[key] < start_figures[key] - NOISE_NS)
    if start_tns is None or tns is None:
        raise SystemExit("no TNS figures: both runs need signoff's timing checks")
    for scene in sorted(start_tns):
        for key in ("setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns"):
            before, after = start_tns[scene][key], tns[scene][key]
            row(f"{scene} {key}", before, after, after < before - NOISE_NS)

    for check in LAYOUT_CHECKS:
        before, after = status(start_report, check), status(report, check)
        lines.append(f"{check:34} {before:>10} {after:>10}")
        if after not in ("pass", "not run") and before == "pass":
            missed.append(f"{check} {after}")

    print("\n".join(lines))
    if missed:
        print("missed: " + "; ".join(missed))
        return 1
    print("every compared bar holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
