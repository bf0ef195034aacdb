"""Runs inside KLayout (klayout -b -r klayout_region.py -rd arguments=FILE): the region of a routed database as
one flat cell for the deck."""

import json

import pya


def main(arguments):
    technology = pya.Technology()
    technology.load(arguments["technology"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments["lefs"]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.map_file = ""
    layout = pya.Layout()
    layout.read(arguments["def"], options)
    if not layout.has_cell(arguments["top"]):
        raise RuntimeError(f"{arguments['def']} holds no cell {arguments['top']}")
    top = layout.cell(arguments["top"])

    # The kit's cells take their GDS, as in the flow's stream. A cell with none (an SRAM) keeps its LEF pins,
    # which is how signoff draws a black box.
    library = pya.Layout()
    for path in arguments["gds"]:
        library.read(path)
    drawn = {cell.name for cell in library.each_cell()}
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used & drawn:
        layout.cell(name).clear()
    for path in arguments["gds"]:
        layout.read(path)
    abstract = sorted(name for name in used - drawn if not name.startswith("VIA"))

    # every shape that touches a layer's zone is copied whole, pins as drawn metal, so that no clipped edge
    # reads as a fault
    scale = 1 / (arguments["dbu"] * layout.dbu)
    out = pya.Layout()
    out.dbu = layout.dbu
    cell = out.create_cell(arguments["top"])
    counts = {}
    for number, boxes in sorted(arguments["zones"].items(), key=lambda item: int(item[0])):
        zone = pya.Region([pya.Box(*(round(value * scale) for value in box)) for box in boxes]).merged()
        found = pya.Region()
        for datatype in (0, 251):
            index = layout.find_layer(int(number), datatype)
            if index is not None:
                found.insert(pya.RecursiveShapeIterator(layout, top, index, zone, False))
        counts[number] = found.count()
        cell.shapes(out.layer(int(number), 0)).insert(found)
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    out.write(arguments["out"], options)

    summary = {"shapes": counts, "abstract": abstract, "cells": len(used), "dbu": layout.dbu}
    with open(arguments["summary"], "w") as file:
        json.dump(summary, file, indent=1)
    print(arguments["finished"])


# klayout -rd arguments=FILE sets the global
with open(globals()["arguments"]) as file:
    main(json.load(file))
