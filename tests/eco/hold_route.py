import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402

import eco_trial as trial  # noqa: E402

database, listed_count, result = sys.argv[1], int(sys.argv[2]), sys.argv[3]
settings = trial.platform_settings(Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7")
tech = Tech()
design = Design(tech)
session = trial.Session(design)
session.tcl("set_thread_count 2")
session.tcl(f"read_db {{{database}}}")
block = design.getBlock()
for name in trial.LAYER_SETTINGS:
    os.environ[name] = settings[name]
session.tcl(f"source {{{settings['FASTROUTE_TCL']}}}")

# the signal nets nearest the die centre, clock nets left out
die = block.getDieArea()
centre = ((die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2)
routed = []
for net in block.getNets():
    if (net.getSigType() == "SIGNAL" and not net.isSpecial() and net.getWire() is not None
            and "clk" not in net.getName() and net.getITermCount() + net.getBTermCount() >= 2):
        routed.append(net)


def distance(net):
    boxes = [box for _, _, box in trial.wire_shapes(odb, net.getWire())]
    x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
    y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
    return abs(x - centre[0]) + abs(y - centre[1])


listed = {net.getName(): net for net in sorted(routed, key=lambda net: (distance(net), net.getName()))[:listed_count]}
others = {net.getName(): trial.signature(odb, net) for net in block.getNets()
          if net.getName() not in listed and net.getSigType() not in ("POWER", "GROUND")}
supplies = {name: sorted(trial.supply_shapes(block.findNet(name))) for name in ("VDD", "VSS")}
guides = {net.getName(): trial.guide_list(net) for net in block.getNets() if net.getName() not in listed}
special_before = {net.getName(): net.isSpecial() for net in block.getNets()}

for net in listed.values():
    odb.dbWire_destroy(net.getWire())


def pieces(net):
    shapes = trial.wire_shapes(odb, net.getWire()) if net.getWire() is not None else []
    return sorted((layer, piece) for _, layer, box in shapes for piece in trial.special_pieces(box))


expected = {net.getName(): pieces(net) for net in block.getNets() if net.getName() not in listed and not net.isSpecial()}
held = trial.hold_nets(odb, block, set(listed))
held_copies = sum(1 for special, _, _ in held
                  if sorted((layer, box) for layer, box, _ in trial.supply_shapes(special.getNet()))
                  == expected[special.getNet().getName()])
session.tcl("global_route")
session.tcl("detailed_route -droute_end_iter 64 -verbose 0 -no_pin_access")
violations = int(session.tcl("drt::detailed_route_num_drvs"))
trial.release_nets(odb, held)

figures = {
    "listed": len(listed),
    "held": len(held),
    "held_as_copies": held_copies,
    "violations": violations,
    "listed_open": sum(1 for net in listed.values() if trial.open_terminals(odb, net)),
    "others_changed": sum(1 for name, shapes in others.items() if trial.signature(odb, block.findNet(name)) != shapes),
    "supply_changed": [name for name, shapes in supplies.items() if sorted(trial.supply_shapes(block.findNet(name))) != shapes],
    "guides_changed": sum(1 for name, kept in guides.items() if trial.guide_list(block.findNet(name)) != kept),
    # the block's net list is read by name, since its iterator crashes at its end once the router has run
    "special_after_release": all(block.findNet(name).isSpecial() == special for name, special in special_before.items()),
}

# planted faults: one listed net loses its wire and one other net is moved by a track
Path(result).with_suffix(".unplanted.json").write_text(json.dumps(figures, indent=2) + "\n")
planted_open = next(net for net in listed.values() if net.getWire() is not None)
odb.dbWire_destroy(planted_open.getWire())
moved = block.findNet(next(name for name, shapes in others.items() if shapes))
encoder = odb.dbWireEncoder()
layer, box = trial.wire_items(odb, moved.getWire())[0]
odb.dbWire_destroy(moved.getWire())
encoder.begin(odb.dbWire_create(moved))
encoder.newPath(layer, "ROUTED")
encoder.addPoint(box[0], box[1] + layer.getPitch())
encoder.addPoint(box[2], box[1] + layer.getPitch())
encoder.end()
figures["planted_listed_open"] = sum(1 for net in listed.values() if trial.open_terminals(odb, net))
figures["planted_others_changed"] = sum(1 for name, shapes in others.items()
                                        if trial.signature(odb, block.findNet(name)) != shapes)
Path(result).write_text(json.dumps(figures, indent=2) + "\n")
