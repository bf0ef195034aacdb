"""Bars of an edited block against its start, from two finished signoff runs.

    python3 flow/compare_runs.py START_OUT EDITED_OUT [--drop-cut 20] [--baseline BASELINE_OUT]

Each folder is a signoff output folder that holds report.json with signoff's electrical check, the check's
timing/MODE/CORNER/max_slew.rpt, and drop.json from flow/combined_drop.py. TNS comes from flow/scene_tns.py over
the same sessions. Exits 1 when a bar is missed, or when a figure or report is missing or can't be read.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
# signoff reports slack to 1 fs, so a figure 1 fs lower is worse; the margin absorbs the rounding of the text
NOISE_NS = 1e-6 - 1e-9
LAYOUT_CHECKS = ("routing", "grid", "frozen", "drc", "lvs", "placement")
# a row of report_check_types -max_slew, read as signoff reads it
SLEW_ROW = re.compile(r"(\S+).*?\s(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*\((MET|VIOLATED)\)\s*")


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


def slew_report(path):
    """{pin: (limit, slew)} of every pin over its slew limit in one scene's max_slew.rpt."""
    if not path.is_file():
        raise SystemExit(f"{path}: no slew report")
    over = {}
    for line in path.read_text().splitlines():
        if match := SLEW_ROW.fullmatch(line):
            limit, slew, slack = map(float, match.group(2, 3, 4))
            if match[5] == "VIOLATED" or slack < 0:
                over[match[1]] = (limit, slew)
        elif re.search(r"\d|MET|VIOLATED", line):
            raise SystemExit(f"{path}: cannot read {line!r}")
    return over


def slew_violators(folder, report):
    """{scene: {pin: (limit, slew)}} over the slew items of signoff's electrical check."""
    electrical = report["checks"].get("electrical")
    if electrical is None:
        raise SystemExit(f"{folder}: report.json has no electrical check (run signoff with electrical)")
    items = [item for item in electrical.get("items", []) if item.get("name", "").startswith("slew/")]
    if not items:
        raise SystemExit(f"{folder}: the electrical check has no slew item")

    # the item gives only a count and the worst two pins, so the pins come from the scene's own report
    scenes = {}
    for item in items:
        scene = item["name"].removeprefix("slew/")
        count = re.match(r"(\d+) pins over;", item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or count is None:
            raise SystemExit(f"{folder}: slew/{scene} was not judged: {item.get('status')} {item.get('text')!r}")
        over = slew_report(Path(folder) / "timing" / scene / "max_slew.rpt")
        if len(over) != int(count[1]) or (item["status"] == "pass") != (not over):
            raise SystemExit(f"{folder}: slew/{scene} counts {count[1]} pins over and is {item['status']}, "
                             f"but its max_slew.rpt has {len(over)}")
        scenes[scene] = over
    return scenes


def new_slew_violators(label, start_slews, slews, lines):
    """Lines for each scene, and a miss for each pin over its limit in a scene where the start's is not."""
    if lost := sorted(start_slews.keys() - slews.keys()):
        raise SystemExit(f"{label}: no slew item for the start's scenes {', '.join(lost)}")
    missed = []
    for scene in sorted(slews):
        before, after = start_slews.get(scene, {}), slews[scene]
        lines.append(f"{label + ' slew violators ' + scene:34} {len(before):>12} {len(after):>12}")
        for pin in sorted(after.keys() - before.keys()):
            limit, slew = after[pin]
            lines.append(f"  {pin} {1000 * slew:.3f} ps over {1000 * limit:.3f} ps in {scene}, not over at the start")
            missed.append(f"{label} slew {scene} {pin}")
    return missed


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
    start_slews = slew_violators(arguments.start, start_report)
    slews = slew_violators(arguments.edited, report)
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
        baseline_report, baseline_drop, _ = load(arguments.baseline)
        baseline_slews = slew_violators(arguments.baseline, baseline_report)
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

    # slew violators against the start's
    missed += new_slew_violators("edited", start_slews, slews, lines)
    if arguments.baseline:
        missed += new_slew_violators("baseline", start_slews, baseline_slews, lines)

    print("\n".join(lines))
    if missed:
        print("missed: " + "; ".join(missed))
        return 1
    print("every compared bar holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
