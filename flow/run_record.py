"""Tables for a run record from a finished signoff run and the project's scripts over it.

    python3 flow/run_record.py SIGNOFF_OUT --design-json designs/packet_buffer/design.json [--worst 10]

Reads report.json, scene_tns.json (flow/scene_tns.py), drop.json and drop.tsv (flow/combined_drop.py) and
power/instances.tsv, and prints Markdown. A missing input stops it.
"""

import argparse
import csv
import json
import sys
from pathlib import Path


def need(path):
    if not path.is_file():
        raise SystemExit(f"missing {path}")
    return path


def checks_table(report):
    lines = ["| check | verdict | time | items not passed |", "|---|---|---|---|"]
    for name, check in report["checks"].items():
        failing = [item["name"] for item in check.get("items", []) if item["status"] not in ("pass", "n/a")]
        shown = ", ".join(failing[:4]) + (f" and {len(failing) - 4} more" if len(failing) > 4 else "")
        lines.append(f"| {name} | {check['status']} | {check['seconds']:.0f} s | {shown or '-'} |")
    if report.get("not_run"):
        lines.append(f"| not run | {', '.join(report['not_run'])} | | |")
    return lines


def scenes_table(scenes):
    lines = ["| scene | setup WNS | setup TNS | hold WNS | hold TNS |", "|---|---|---|---|---|"]
    for scene in sorted(scenes):
        figures = scenes[scene]
        lines.append(f"| {scene} | {figures['setup_wns_ns'] * 1e3:.3f} ps | {figures['setup_tns_ns'] * 1e3:.3f} ps | "
                     f"{figures['hold_wns_ns'] * 1e3:.3f} ps | {figures['hold_tns_ns'] * 1e3:.3f} ps |")
    return lines


def clocks_table(scenes, periods, corner="SS"):
    """Each clock's own path group at the slow corner, in the first mode (by name) that times it."""
    lines = [f"| clock | scene | period | own setup WNS | share of period |", "|---|---|---|---|---|"]
    for clock, period in periods.items():
        found = [(scene, figures["own_clock_setup_wns_ns"][clock]) for scene, figures in sorted(scenes.items(), key=lambda item: (not item[0].startswith("func"), item[0]))
                 if scene.endswith("/" + corner) and clock in figures.get("own_clock_setup_wns_ns", {})]
        if not found:
            raise SystemExit(f"scene_tns.json has no own-group figure for {clock} at the {corner} corner")
        scene, slack = found[0]
        lines.append(f"| {clock} | {scene} | {period * 1e3:.0f} ps | {slack * 1e3:.3f} ps | {100 * slack / period:.2f}% |")
    return lines


def drop_rows(drop_tsv):
    with open(drop_tsv) as stream:
        rows = [row for row in csv.DictReader((line for line in stream if not line.startswith("#")), delimiter="\t")]
    if not rows:
        raise SystemExit(f"{drop_tsv} holds no cell")
    return sorted(rows, key=lambda row: -float(row["combined_mv"]))


def place(row, key):
    return f"{float(row[key]):.2f} mV, {row['cell']} at ({float(row['x_um']):.3f}, {float(row['y_um']):.3f})"


def worst_table(rows, instances, count):
    power = {}
    with open(instances) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]))
    lines = ["| cell | type | x, y (um) | VDD drop | VSS rise | combined | current |", "|---|---|---|---|---|---|---|"]
    for row in rows[:count]:
        cell, watts = power.get(row["cell"], ("?", float("nan")))
        lines.append(f"| {row['cell']} | {cell} | {float(row['x_um']):.3f}, {float(row['y_um']):.3f} | "
                     f"{float(row['vdd_drop_mv']):.3f} mV | {float(row['vss_rise_mv']):.3f} mV | "
                     f"{float(row['combined_mv']):.3f} mV | {watts / 0.7 * 1e6:.1f} uA |")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path)
    parser.add_argument("--design-json", type=Path, required=True)
    parser.add_argument("--worst", type=int, default=10)
    arguments = parser.parse_args(argv)
    folder = arguments.signoff
    report = json.loads(need(folder / "report.json").read_text())
    scenes = json.loads(need(folder / "scene_tns.json").read_text())
    drop = json.loads(need(folder / "drop.json").read_text())
    design = json.loads(need(arguments.design_json).read_text())
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}

    rows = drop_rows(need(folder / "drop.tsv"))
    out = [f"verdict: {report['verdict']}", ""]
    out += checks_table(report) + [""]
    out += scenes_table(scenes) + [""]
    out += clocks_table(scenes, periods) + [""]
    out += ["| drop over standard cells | figure |", "|---|---|",
            f"| worst combined | {drop['worst_combined_mv']:.2f} mV ({drop['worst_combined_pct']:.2f}%), "
            f"{drop['worst_cell']} at ({drop['worst_x_um']:.3f}, {drop['worst_y_um']:.3f}) |",
            f"| worst VDD drop | {place(max(rows, key=lambda row: float(row['vdd_drop_mv'])), 'vdd_drop_mv')} |",
            f"| worst VSS rise | {place(max(rows, key=lambda row: float(row['vss_rise_mv'])), 'vss_rise_mv')} |",
            f"| cells above {drop['limit_pct']:g}% | {drop['cells_above_limit']} of {drop['cells']} |"]
    for key in ("worst_vdd_mv", "worst_vss_mv", "region_worst_combined_mv"):
        if key in drop:
            out.append(f"| {key.replace('_', ' ')} | {drop[key]} |")
    out += [""] + worst_table(rows, need(folder / "power" / "instances.tsv"), arguments.worst)
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
