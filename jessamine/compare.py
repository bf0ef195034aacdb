"""Drop model of a snapshot against OpenROAD's analyze_power_grid, run as signoff runs it.

    python3 -m jessamine.compare SNAPSHOT --out DIR [--database ODB] [--signoff RUN] [--resistors]

Both nets are analysed with the snapshot's instance currents and feeds, or taken from a
finished signoff ir run. The error at each standard cell is reported as a share of the worst
drop over the standard cells.
"""

import argparse
import concurrent.futures
import csv
import json
import math
import re
import sys
from pathlib import Path

import numpy as np
import scipy.sparse
import scipy.sparse.csgraph
import scipy.sparse.linalg

from jessamine import openroad
from jessamine.feeds import FeedError, pin_sources
from jessamine.odb.discretize import source_box
from jessamine.snapshot import KIND_CELL, KIND_MACRO, KIND_PHYSICAL, Snapshot, SnapshotError

PSM = openroad.TCL / "psm.tcl"
RUNS = 4


class CompareError(Exception):
    pass


def solve_drop(grid, inst_current):
    """Drop (VDD) or rise (VSS) at every node, in volts, with the feed nodes held."""
    size = grid.nodes
    matrix = scipy.sparse.coo_matrix((np.r_[grid.edge_g, grid.edge_g], (np.r_[grid.edge_a, grid.edge_b],
                                     np.r_[grid.edge_b, grid.edge_a])), shape=(size, size)).tocsr()
    laplacian = scipy.sparse.diags(np.asarray(matrix.sum(axis=1)).ravel()) - matrix
    fixed = np.zeros(size, dtype=bool)
    fixed[grid.feed_node] = True
    _, label = scipy.sparse.csgraph.connected_components(matrix, directed=False)
    fed = np.zeros(label.max() + 1, dtype=bool)
    fed[label[fixed]] = True
    load = grid.load_vector(inst_current)
    floating = ~fed[label]
    if (floating & (load > 0)).any():
        where = np.flatnonzero(floating & (load > 0))[0]
        raise CompareError(f"{grid.net}: node at ({grid.node_x[where]}, {grid.node_y[where]}) draws current but "
                           "reaches no feed point")
    free = ~fixed & ~floating
    drop = np.zeros(size)
    drop[floating] = np.nan
    drop[free] = scipy.sparse.linalg.spsolve(laplacian[free][:, free].tocsc(), load[free])
    return drop


def read_wires(path, layered=True):
    wires = []
    with open(path) as stream:
        for line in stream:
            fields = line.split("\t")
            layer, box = (fields[0], fields[1:]) if layered else (None, fields)
            wires.append((layer, tuple(int(value) for value in box)))
    return wires


def onto_nodes(sources, wires, current_file):
    """The sign-off script's fix-up: a source box that covers no node of the current file is stretched
    along its wire to the nearest such node."""
    nodes = {layer: set() for layer, _ in sources}
    with open(current_file) as stream:
        for row in csv.reader(stream):
            for layer, *point in (row[:3], row[3:6]):
                if layer in nodes:
                    nodes[layer].add(tuple(round(float(value) * 1000) for value in point * 2))
    moved = []
    for layer, box in sources:
        if any(box[0] <= node[0] <= box[2] and box[1] <= node[1] <= box[3] for node in nodes[layer]):
            moved.append((layer, box))
            continue
        near = [(math.dist(node, box), node, wire) for on, wire in wires
                if on == layer and wire[0] < box[2] and box[0] < wire[2] and wire[1] < box[3] and box[1] < wire[3]
                for node in nodes[layer] if wire[0] <= node[0] <= wire[2] and wire[1] <= node[1] <= wire[3]]
        if not near:
            moved.append((layer, box))
            continue
        _, node, wire = min(near)
        moved.append((layer, (*(max(wire[i], min(box[i], node[i] - 1)) for i in (0, 1)),
                              *(min(wire[i], max(box[i], node[i] + 1)) for i in (2, 3)))))
    return moved


def ohms_of(snapshot):
    table = {layer["name"]: layer["ohms_sq"] for layer in snapshot.meta["layers"] if layer.get("ohms_sq")}
    table.update({cut["name"]: cut["ohms"] for cut in snapshot.meta["cuts"] if cut.get("ohms")})
    return table


def run_psm(snapshot, database, net, folder, timeout=3600, dump=False):
    """PSM's instance voltages for one net: {instance: volts}. With dump, PSM also writes its resistors."""
    folder.mkdir(parents=True, exist_ok=True)
    volts = snapshot.volts
    kinds, current = snapshot.arrays["inst_kind"], snapshot.arrays["inst_current"]
    watts = {name.replace("\\", ""): float(amps * volts) for name, kind, amps in
             zip(snapshot.instances, kinds, current) if kind != KIND_PHYSICAL and amps > 0}
    base = {"odb": str(database), "net": net, "volts": volts, "ohms": ohms_of(snapshot), "watts": watts,
            "stem": net, "dump": 0, "survey": 1, "sources": []}
    if dump:
        folder = folder / net
        folder.mkdir(parents=True, exist_ok=True)
    openroad.run_tcl(PSM, base, folder / f"{net}.survey.log", timeout=timeout, cwd=folder)
    wires = read_wires(folder / f"{net}.wires.tsv")
    level_name = {layer["level"]: layer["name"] for layer in snapshot.meta["layers"]}
    name_level = {name: level for level, name in level_name.items()}
    dbu = snapshot.dbu
    if "feeds" not in snapshot.meta:
        raise CompareError("the snapshot does not record its feed points")
    sources = []
    if snapshot.meta.get("feed_source") == "pins":
        # with no feed point, the sign-off check holds the net on its top-layer pin shapes
        pads = [box for _, box in read_wires(folder / f"{net}.pads.tsv", layered=False)]
        try:
            sources = pin_sources(net, read_wires(folder / f"{net}.pins.tsv"), name_level, pads)
        except FeedError as error:
            raise CompareError(str(error)) from None
    for feed_net, layer, x_um, y_um in snapshot.meta["feeds"]:
        if feed_net != net:
            continue
        box = source_box(name_level[layer], round(x_um * dbu), round(y_um * dbu),
                         [(name_level.get(on), wire) for on, wire in wires])
        if box is None:
            raise CompareError(f"feed point ({x_um}, {y_um}) of {net} lies on no wire of the net")
        sources.append((layer, box[1:]))
    if not sources:
        raise CompareError(f"{net} has no feed point in the snapshot")
    log = ""
    for run in range(RUNS):
        arguments = dict(base, survey=0, dump=int(dump), sources=[[layer, list(box)] for layer, box in sources])
        log = openroad.run_tcl(PSM, arguments, folder / f"{net}.run{run}.log", timeout=timeout, cwd=folder)
        moved = onto_nodes(sources, wires, folder / f"{net}.current.csv")
        if moved == sources:
            break
        sources = moved
    if any(f"PSM-007{digit}]" in log for digit in "123"):
        raise CompareError(f"PSM found no node under the feed points of {net} and made up its own sources")
    held = re.search(r"^Source nodes: (\d+)$", log, re.M)
    if not held:
        raise CompareError(f"PSM printed no count of source nodes for {net}; see {folder / net}.run{run}.log")
    return read_voltages(folder / f"{net}.voltage.csv"), int(held[1])


_NODE = re.compile(r"^([\w ]+?): \(([-\d.]+), ([-\d.]+)\) on (\w+)")


def resistors(path):
    """PSM's wire and via resistors from its conductance dump: {((layer, x, y), (layer, x, y)): siemens}."""
    found = {}
    with open(path) as stream:
        for line in stream:
            left, rest = line.split(" -> ", 1)
            right, value = rest.rsplit(": ", 1)
            ends = [_NODE.match(text.strip()).groups() for text in (left, right)]
            if any(kind != "Node" for kind, *_ in ends):
                continue
            key = tuple(sorted((layer, round(float(x) * 1000), round(float(y) * 1000)) for _, x, y, layer in ends))
            found[key] = found.get(key, 0.0) + float(value)
    return found


def resistor_differences(grid, level_name, psm):
    """Counts of resistors only PSM has, only the model has, and shared ones whose conductance differs."""
    ours = {}
    wires = grid.edge_kind != 2
    for a, b, g in zip(grid.edge_a[wires], grid.edge_b[wires], grid.edge_g[wires]):
        key = tuple(sorted((level_name[int(grid.node_layer[n])], int(grid.node_x[n]), int(grid.node_y[n])) for n in (a, b)))
        ours[key] = ours.get(key, 0.0) + float(g)
    both = ours.keys() & psm.keys()
    return {"psm_only": len(psm.keys() - ours.keys()), "model_only": len(ours.keys() - psm.keys()),
            "different": sum(abs(ours[key] - psm[key]) > 1e-9 * max(1.0, psm[key]) for key in both)}


def read_voltages(path):
    voltages = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            voltages.setdefault(row["Instance"].replace("\\", ""), []).append(float(row["Voltage"]))
    if not voltages:
        raise CompareError(f"{path} holds no voltage")
    return voltages


def signoff_voltages(folder, net):
    """The voltages of a finished sign-off ir check, from its output folder."""
    stem = re.sub(r"[^\w.!-]", "_", net)
    path = Path(folder) / "ir" / f"{stem}.voltage.csv"
    if not path.is_file():
        raise CompareError(f"{path} is missing; the sign-off ir check has not run there")
    return read_voltages(path)


def compare(snapshot, database, out, bar=2.0, jobs=2, dump=False, signoff=None):
    """Model against PSM; with signoff (an output folder of signoff), against its ir check's voltages instead."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    supply = snapshot.meta["supply"]
    names = [name.replace("\\", "") for name in snapshot.instances]
    kinds = snapshot.arrays["inst_kind"]
    current = snapshot.arrays["inst_current"]
    held = {}
    if signoff is not None:
        measured = {role: signoff_voltages(signoff, supply[role]) for role in ("power", "ground")}
        dump = False
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = {role: pool.submit(run_psm, snapshot, database, supply[role], out / "psm", dump=dump)
                       for role in ("power", "ground")}
            measured = {}
            for role, future in futures.items():
                measured[role], held[role] = future.result()
    rows = []
    summary = {"database": str(database), "against": str(signoff) if signoff else "analyze_power_grid", "bar_pct": bar,
               "nets": {}}
    for role in ("power", "ground"):
        net = supply[role]
        grid = snapshot.grid(role)
        model = grid.instance_value(solve_drop(grid, current), len(names))
        psm = np.full(len(names), np.nan)
        for index, name in enumerate(names):
            if name in measured[role]:
                values = measured[role][name]
                psm[index] = max(supply["volts"] - v for v in values) if role == "power" else max(values)
        judged = (kinds == KIND_CELL) & np.isfinite(psm)
        if not judged.any():
            raise CompareError(f"PSM reported no standard cell on {net}")
        missing = (kinds == KIND_CELL) & np.isfinite(psm) & ~np.isfinite(model)
        if missing.any():
            raise CompareError(f"the model has no value for {int(missing.sum())} standard cells on {net}, "
                               f"such as {names[np.flatnonzero(missing)[0]]}")
        error = np.abs(model - psm)
        worst = float(psm[judged].max())
        at = int(np.flatnonzero(judged)[np.argmax(error[judged])])
        macro = (kinds == KIND_MACRO) & np.isfinite(psm) & np.isfinite(model)
        summary["nets"][net] = {
            "cells": int(judged.sum()), "psm_worst_mv": worst * 1e3, "model_worst_mv": float(np.nanmax(model[judged])) * 1e3,
            "max_error_mv": float(error[at]) * 1e3, "max_error_pct_of_worst": 100 * float(error[at]) / worst,
            "at": names[at], "macro_max_error_mv": float(error[macro].max()) * 1e3 if macro.any() else None,
            "feed_nodes": len(grid.feed_node), "psm_source_nodes": held.get(role),
        }
        if dump:
            level_name = {layer["level"]: layer["name"] for layer in snapshot.meta["layers"]}
            summary["nets"][net]["resistors"] = resistor_differences(
                grid, level_name, resistors(out / "psm" / net / "psm_cond.txt"))
        for index in np.flatnonzero(np.isfinite(psm)):
            rows.append((names[index], int(kinds[index]), net, psm[index] * 1e3, model[index] * 1e3, error[index] * 1e3))
    with open(out / "compare.tsv", "w") as stream:
        stream.write("instance\tkind\tnet\tpsm_mv\tmodel_mv\terror_mv\n")
        for row in rows:
            stream.write("%s\t%d\t%s\t%.6f\t%.6f\t%.6f\n" % row)
    # the model must hold exactly as many nodes as PSM takes for sources, where PSM was run here
    summary["pass"] = all(entry["max_error_pct_of_worst"] <= bar and entry["psm_source_nodes"] in (None, entry["feed_nodes"])
                          for entry in summary["nets"].values())
    (out / "compare.json").write_text(json.dumps(summary, indent=1) + "\n")
    return summary


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m jessamine.compare")
    parser.add_argument("snapshot")
    parser.add_argument("--out", required=True)
    parser.add_argument("--database", help="the database to analyse (default: the snapshot's own)")
    parser.add_argument("--bar", type=float, default=2.0, help="largest error allowed, in %% of the worst drop")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--signoff", help="output folder of a signoff run whose ir check to compare with, "
                        "instead of running analyze_power_grid here")
    parser.add_argument("--resistors", action="store_true",
                        help="also dump PSM's resistors and count those that differ from the model's (large files)")
    args = parser.parse_args(argv)
    try:
        snapshot = Snapshot.load(args.snapshot)
        database = Path(args.database or snapshot.meta["database"])
        if not database.is_file():
            raise CompareError(f"{database} is missing")
        summary = compare(snapshot, database.resolve(), args.out, args.bar, args.jobs, args.resistors, args.signoff)
    except (SnapshotError, CompareError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    except openroad.ToolError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    print("net\tcells\tpsm worst mV\tmodel worst mV\tmax error mV\t% of worst\tat\tfeed nodes\tpsm sources")
    for net, entry in summary["nets"].items():
        print(f"{net}\t{entry['cells']}\t{entry['psm_worst_mv']:.3f}\t{entry['model_worst_mv']:.3f}\t"
              f"{entry['max_error_mv']:.4f}\t{entry['max_error_pct_of_worst']:.3f}\t{entry['at']}\t"
              f"{entry['feed_nodes']}\t{entry['psm_source_nodes'] if entry['psm_source_nodes'] is not None else '-'}")
        if "resistors" in entry:
            print(f"{net} resistors: " + ", ".join(f"{key} {value}" for key, value in entry["resistors"].items()))
    if summary["pass"]:
        print("pass")
    else:
        print(f"FAIL: above {args.bar}% of the worst drop, or a count of held nodes other than PSM's")
    return 0 if summary["pass"] else 1


if __name__ == "__main__":
    sys.exit(main())
