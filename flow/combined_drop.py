import argparse
import csv
import json
import re
import subprocess
import sys
from pathlib import Path

STANDARD, MACRO, PHYSICAL = "standard", "macro", "physical"
COLUMNS = ["cell", "x_um", "y_um", "vdd_drop_mv", "vss_rise_mv", "combined_mv", "combined_pct"]


class DropError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def voltage_file(folder, net):
    # signoff names each file after its net with anything but word characters, '.', '!' and '-' replaced
    stem = re.sub(r"[^\w.!-]", "_", net)
    for candidate in (Path(folder) / "ir" / f"{stem}.voltage.csv", Path(folder) / f"{stem}.voltage.csv"):
        if candidate.is_file():
            return candidate
    raise DropError(f"no voltage file for {net} in {folder} (looked for ir/{stem}.voltage.csv)")


def read_voltages(path):
    """Every voltage row of each instance, by its name without escapes."""
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise DropError(f"{path}: empty file")
        header = [field.strip() for field in header]
        for column in ("Instance", "Voltage"):
            if column not in header:
                raise DropError(f"{path}: no {column} column (columns: {', '.join(header)})")
        name_index, volt_index = header.index("Instance"), header.index("Voltage")

        voltages = {}
        for number, row in enumerate(reader, 2):
            if not row:
                continue
            if len(row) != len(header):
                raise DropError(f"{path}:{number}: {len(row)} fields, header has {len(header)}")
            try:
                volts = float(row[volt_index])
            except ValueError:
                raise DropError(f"{path}:{number}: voltage {row[volt_index]!r} is not a number") from None
            if volts != volts or volts in (float("inf"), float("-inf")):
                raise DropError(f"{path}:{number}: voltage {row[volt_index]!r} is not finite")
            voltages.setdefault(plain(row[name_index]), []).append(volts)
    if not voltages:
        raise DropError(f"{path}: no instance rows")
    return voltages


def read_cells(path):
    """Cell list written by --list-cells: name, kind, centre in um."""
    cells = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in (STANDARD, MACRO, PHYSICAL):
                raise DropError(f"{path}:{number}: expected name, kind, x_um, y_um")
            try:
                cells[plain(fields[0])] = (fields[1], float(fields[2]), float(fields[3]))
            except ValueError:
                raise DropError(f"{path}:{number}: coordinates are not numbers") from None
    if not cells:
        raise DropError(f"{path}: no cells")
    return cells


def list_cells(database, out):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", str(Path(__file__).resolve()),
               "--list-cells", str(database), str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not Path(out).is_file():
        raise DropError(f"listing the cells of {database} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def combine(cells, power, ground, volts):
    """Rows of every standard cell, worst first; fails on any cell missing from either file."""
    standard = {name: cell for name, cell in cells.items() if cell[0] == STANDARD}
    if not standard:
        raise DropError("the database has no standard cells")
    for net_name, voltages in (("power", power), ("ground", ground)):
        missing = [name for name in standard if name not in voltages]
        if missing:
            raise DropError(f"{len(missing)} standard cells are missing from the {net_name} voltage file, e.g. {', '.join(missing[:3])}")
        unknown = [name for name in voltages if name not in cells]
        if unknown:
            raise DropError(f"{len(unknown)} instances of the {net_name} voltage file are not in the database, e.g. {', '.join(unknown[:3])}")

    rows = []
    for name, (_, x, y) in standard.items():
        drop = volts - min(power[name])
        rise = max(ground[name])
        combined = drop + rise
        rows.append({"cell": name, "x_um": x, "y_um": y, "vdd_drop_mv": drop * 1e3, "vss_rise_mv": rise * 1e3,
                     "combined_mv": combined * 1e3, "combined_pct": 100 * combined / volts})
    rows.sort(key=lambda row: (-row["combined_mv"], row["cell"]))
    return rows


def inside(row, region):
    x0, y0, x1, y1 = region
    return x0 <= row["x_um"] <= x1 and y0 <= row["y_um"] <= y1


def write_rows(path, rows, comment):
    with open(path, "w") as stream:
        stream.write(f"# {comment}\n")
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join([row["cell"], f"{row['x_um']:.3f}", f"{row['y_um']:.3f}"] +
                                   [f"{row[key]:.4f}" for key in COLUMNS[3:]]) + "\n")


def read_rows(path):
    """Reads a drop map written by this script (used by the baseline)."""
    rows = []
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("#") and line.strip()]
    if not lines or lines[0].split("\t") != COLUMNS:
        raise DropError(f"{path}: header must be {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise DropError(f"{path}: row {number} has {len(fields)} fields")
        try:
            rows.append({"cell": fields[0], **{key: float(value) for key, value in zip(COLUMNS[1:], fields[1:])}})
        except ValueError:
            raise DropError(f"{path}: row {number} is not numeric") from None
    if not rows:
        raise DropError(f"{path}: no cells")
    return rows


def describe(row, volts):
    return (f"{row['combined_mv']:.2f} mV ({row['combined_pct']:.3f}% of {volts:g} V) at {row['cell']} "
            f"({row['x_um']:.3f}, {row['y_um']:.3f}) um, VDD drop {row['vdd_drop_mv']:.2f} mV, VSS rise {row['vss_rise_mv']:.2f} mV")


def summarize(rows, volts, limit_pct, region):
    above = [row for row in rows if row["combined_pct"] > limit_pct]
    summary = {
        "volts": volts,
        "cells": len(rows),
        "worst_combined_mv": rows[0]["combined_mv"],
        "worst_combined_pct": rows[0]["combined_pct"],
        "worst_cell": rows[0]["cell"],
        "worst_x_um": rows[0]["x_um"],
        "worst_y_um": rows[0]["y_um"],
        "worst_vdd_drop_mv": max(row["vdd_drop_mv"] for row in rows),
        "worst_vss_rise_mv": max(row["vss_rise_mv"] for row in rows),
        "limit_pct": limit_pct,
        "cells_above_limit": len(above),
    }
    lines = [
        f"standard cells     {len(rows)}",
        f"worst combined     {describe(rows[0], volts)}",
        f"worst VDD drop     {summary['worst_vdd_drop_mv']:.2f} mV",
        f"worst VSS rise     {summary['worst_vss_rise_mv']:.2f} mV",
        f"above {limit_pct:g}%        {len(above)} cells",
    ]
    if region is not None:
        local = [row for row in rows if inside(row, region)]
        if not local:
            raise DropError(f"no standard cell inside the region {' '.join(f'{value:g}' for value in region)} um")
        summary.update({"region_um": list(region), "region_cells": len(local), "region_worst_combined_mv": local[0]["combined_mv"],
                        "region_worst_combined_pct": local[0]["combined_pct"], "region_worst_cell": local[0]["cell"]})
        lines.append(f"worst in region    {describe(local[0], volts)} ({len(local)} cells in region)")
    return summary, lines


def cell_lister(database, out):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    with open(out, "w") as stream:
        stream.write(f"# cells of {database}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            kind = master.getType()
            signals = [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]
            if master.isBlock():
                category = MACRO
            elif kind.startswith("CORE") and kind not in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") and signals:
                category = STANDARD
            else:
                category = PHYSICAL
            box = inst.getBBox()
            x, y = (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units
            stream.write(f"{plain(inst.getName())}\t{category}\t{x:.4f}\t{y:.4f}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="combined_drop.py",
                                     description="Combined VDD drop and VSS rise of each standard cell from signoff's ir output.")
    parser.add_argument("--signoff", required=True, help="signoff output folder (holds ir/NET.voltage.csv)")
    cells = parser.add_mutually_exclusive_group(required=True)
    cells.add_argument("--database", help="the .odb that signoff judged")
    cells.add_argument("--cells", help="cell list written by --list-cells")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--limit-pct", type=float, default=5.0)
    region = parser.add_mutually_exclusive_group()
    region.add_argument("--region", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="um")
    region.add_argument("--region-from", help="baseline summary whose region_um is used")
    parser.add_argument("--out", required=True, help="drop map (TSV) to write")
    parser.add_argument("--summary", help="JSON summary to write")
    args = parser.parse_args(argv)

    try:
        if not args.volts > 0:
            raise DropError("--volts must be positive")
        if args.region_from:
            try:
                args.region = [float(value) for value in json.loads(Path(args.region_from).read_text())["region_um"]]
            except (ValueError, KeyError, TypeError) as error:
                raise DropError(f"{args.region_from}: no region_um ({error})") from None
            if len(args.region) != 4:
                raise DropError(f"{args.region_from}: region_um must have four values")
        power = read_voltages(voltage_file(args.signoff, args.power))
        ground = read_voltages(voltage_file(args.signoff, args.ground))
        if args.database:
            if not Path(args.database).is_file():
                raise DropError(f"{args.database}: no such database")
            listing = Path(args.out).with_suffix(".cells.tsv")
            listing.parent.mkdir(parents=True, exist_ok=True)
            list_cells(args.database, listing)
            table = read_cells(listing)
        else:
            table = read_cells(args.cells)
        rows = combine(table, power, ground, args.volts)
        summary, lines = summarize(rows, args.volts, args.limit_pct, args.region)
    except (DropError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    write_rows(args.out, rows, f"combined drop from {args.signoff} at {args.volts:g} V")
    if args.summary:
        Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--list-cells":
        cell_lister(sys.argv[2], sys.argv[3])
    else:
        sys.exit(main())
