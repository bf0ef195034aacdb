import tomllib
from pathlib import Path

import numpy as np

from jessamine.candidates import Layout, assemble
from jessamine.changes import ChangeRow
from jessamine.model import DropModel
from jessamine.odb import discretize
from jessamine.snapshot import Snapshot

CASES = Path(__file__).resolve().parents[1] / "cases" / "remodel"

# name, level, direction, pitch, width, min area, first track and step of the stock asap7 track grid
LAYERS = [("M1", 1, "V", 36, 18, 666, 9, 36), ("M2", 2, "H", 36, 18, 666, 9, 36), ("M3", 3, "V", 36, 18, 666, 9, 36),
          ("M4", 4, "H", 48, 24, 2000, 12, 48), ("M5", 5, "V", 48, 24, 2000, 12, 48),
          ("M6", 6, "H", 64, 32, 2188, 16, 64)]
CUTS = [("V1", 1, "M1", "M2", 18), ("V2", 2, "M2", "M3", 18), ("V3", 3, "M3", "M4", 18), ("V4", 4, "M4", "M5", 24),
        ("V5", 5, "M5", "M6", 24)]
SUPPLY, VIA_METAL, PIN = 4, 1, 2
NET_IDS = {"power": -2, "ground": -3}


def case(name):
    return tomllib.loads((CASES / f"{name}.toml").read_text())


def metals(data):
    ohms = data["ohms"]
    return {level: discretize.Metal(level, name, direction == "H", pitch, ohms[name], ohms.get(f"V{level}", 0.0))
            for name, level, direction, pitch, *_ in LAYERS}


def small_via(bottom, below, above, cuts):
    """A via as the snapshot reader keeps it: metal boxes, bbox, origin at the middle of its cuts, cut boxes."""
    cuts = np.asarray(cuts, dtype=np.int64).reshape(-1, 4)
    every = [below, above] + [tuple(box) for box in cuts.tolist()]
    bbox = (min(b[0] for b in every), min(b[1] for b in every), max(b[2] for b in every), max(b[3] for b in every))
    origin = ((int(cuts[:, 0].min()) + int(cuts[:, 2].max())) // 2,
              (int(cuts[:, 1].min()) + int(cuts[:, 3].max())) // 2)
    rects = [(bottom, *below), (bottom + 1, *above)]
    return rects, (bottom, bottom + 1, bbox, origin, cuts, np.ones(len(cuts), dtype=np.int64))


def net_geometry(data, net):
    """(geometry, source boxes, wires, shapes, cuts) of one net as the snapshot reader finds them."""
    side = data[net]
    length = data["length"]
    y = side["rail_y"]
    geometry = discretize.Geometry()
    wires, shapes, cuts = [], [], []

    def wire(level, box):
        geometry.rects.append((level, *box))
        wires.append((level, tuple(box)))
        shapes.append((level, *box, SUPPLY))

    def via(bottom, below, above, boxes):
        rects, entry = small_via(bottom, below, above, boxes)
        geometry.rects.extend(rects)
        geometry.vias.append(entry)
        shapes.extend((level, *box, VIA_METAL) for level, *box in rects)
        cuts.extend((bottom, *box) for box in boxes)

    rail = (0, y - 9, length, y + 9)
    wire(1, rail)
    wire(2, rail)
    v1 = np.array([(x - 9, y - 9, x + 9, y + 9) for x in range(18, length, 36)], dtype=np.int64)
    geometry.vias.append((1, 2, rail, (length // 2, y), v1, np.ones(len(v1), dtype=np.int64)))
    cuts.extend((1, *box) for box in v1.tolist())

    low, high = side["strap_span"]
    pin_y = (side["pin"][1] + side["pin"][3]) // 2
    for x in side["straps_x"]:
        wire(5, (x - 60, low, x + 60, high))
        via(2, (x - 45, y - 9, x + 45, y + 9), (x - 36, y - 14, x + 36, y + 14),
            [(x + dx - 9, y - 9, x + dx + 9, y + 9) for dx in (-36, 0, 36)])
        via(3, (x - 36, y - 14, x + 36, y + 14), (x - 52, y - 12, x + 52, y + 12),
            [(x + dx - 9, y - 12, x + dx + 9, y + 12) for dx in (-26, 26)])
        via(4, (x - 52, y - 12, x + 52, y + 12), (x - 12, y - 24, x + 12, y + 24), [(x - 12, y - 12, x + 12, y + 12)])
        via(5, (x - 60, pin_y - 144, x + 60, pin_y + 144), (x - 60, pin_y - 144, x + 60, pin_y + 144),
            [(x + dx - 12, pin_y - 144, x + dx + 12, pin_y + 144) for dx in (-29, 29)])
    wire(6, tuple(side["pin"]))
    for left, middle, right in side["m4"]:
        wire(4, (left, middle - 12, right, middle + 12))
        for x in side["straps_x"]:
            if left < x < right:
                via(4, (x - 23, middle - 12, x + 23, middle + 12), (x - 12, middle - 23, x + 12, middle + 23),
                    [(x - 12, middle - 12, x + 12, middle + 12)])

    for index, cell in enumerate(data["cell"]):
        x0, x1 = cell["box"]
        pin = (x0, y - 9, x1, y + 9)
        geometry.rects.append((1, *pin))
        geometry.terminals.append((1, (x0 + x1) // 2, y, index))
        geometry.iterms.append((index, (x0 + x1) // 2, y))
        shapes.append((1, *pin, PIN))
    return geometry, [(6, *side["pin"])], wires, shapes, cuts


def graph_arrays(prefix, network, instances):
    counts = np.bincount(network.load_inst, minlength=instances)
    return {prefix + "node_x": network.node_x, prefix + "node_y": network.node_y,
            prefix + "node_layer": network.node_level.astype(np.int8), prefix + "edge_a": network.edge_a,
            prefix + "edge_b": network.edge_b, prefix + "edge_g": network.edge_g,
            prefix + "edge_kind": network.edge_kind, prefix + "edge_layer": network.edge_layer,
            prefix + "feed_node": network.feed_node, prefix + "load_node": network.load_node,
            prefix + "load_inst": network.load_inst, prefix + "load_share": 1.0 / counts[network.load_inst]}


def meta(data):
    length = data["length"]
    die = [0, -1000, length, 1200]
    layers = [{"name": name, "level": level, "direction": direction, "pitch": pitch, "offset": 0, "width": width,
               "spacing": width, "min_area": area, "eol_space": 0, "eol_within": 0, "ohms_sq": data["ohms"][name],
               "tracks": [{"origin": origin, "step": step,
                           "count": ((die[2] if direction == "V" else die[3]) - origin) // step + 1}]}
              for name, level, direction, pitch, width, area, origin, step in LAYERS]
    cuts = [{"name": name, "level": level, "below": below, "above": above, "ohms": data["ohms"][name],
             "size": [size, size], "spacing": 18, "enclosure_below": [0, 0], "enclosure_above": [0, 0],
             "via": None, "classes": []} for name, level, below, above, size in CUTS]
    return {"format": 1, "design": "rail_block", "database": "-", "fingerprint": "0" * 64, "dbu": data["dbu"],
            "die": die, "core": die, "supply": {"power": "VDD", "ground": "VSS", "volts": 0.7}, "layers": layers,
            "cuts": cuts, "gcell": {"x0": 0, "y0": -1000, "step_x": 540, "step_y": 540, "nx": 21, "ny": 5},
            "nets": [], "instances": [f"cell{index}" for index in range(len(data["cell"]))],
            "masters": ["cell"] * len(data["cell"]), "macros": [],
            "grid": {"metals": discretize.metal_table(metals(data)), "runs": 4}}


def snapshot(data, folder=None):
    """The block's snapshot as the reader writes it, the shapes as read kept beside each grid."""
    instances = len(data["cell"])
    arrays = {}
    shapes, cuts = [], []
    for net, prefix in (("power", "power_"), ("ground", "ground_")):
        geometry, boxes, wires, own, own_cuts = net_geometry(data, net)
        arrays.update({prefix + key: value for key, value in discretize.pack(geometry, boxes, wires).items()})
        network = discretize.build_held(geometry, metals(data), data["dbu"], boxes, wires)
        arrays.update(graph_arrays(prefix, network, instances))
        shapes += [(*shape[:5], NET_IDS[net], shape[5]) for shape in own]
        cuts += [(*cut, NET_IDS[net]) for cut in own_cuts]
    shapes = np.asarray(shapes, dtype=np.int64)
    cuts = np.asarray(cuts, dtype=np.int64)
    arrays.update({"shape_layer": shapes[:, 0].astype(np.int8), "shape_x0": shapes[:, 1], "shape_y0": shapes[:, 2],
                   "shape_x1": shapes[:, 3], "shape_y1": shapes[:, 4], "shape_net": shapes[:, 5].astype(np.int32),
                   "shape_kind": shapes[:, 6].astype(np.int8), "cut_level": cuts[:, 0].astype(np.int8),
                   "cut_x0": cuts[:, 1], "cut_y0": cuts[:, 2], "cut_x1": cuts[:, 3], "cut_y1": cuts[:, 4],
                   "cut_net": cuts[:, 5].astype(np.int32)})
    boxes = np.array([(cell["box"][0], 0, cell["box"][1], 270) for cell in data["cell"]], dtype=np.int64)
    arrays.update({"inst_x": (boxes[:, 0] + boxes[:, 2]) // 2, "inst_y": (boxes[:, 1] + boxes[:, 3]) // 2,
                   "inst_kind": np.zeros(instances, dtype=np.int8),
                   "inst_current": np.array([cell["current"] for cell in data["cell"]], dtype=np.float64),
                   "inst_x0": boxes[:, 0], "inst_y0": boxes[:, 1], "inst_x1": boxes[:, 2], "inst_y1": boxes[:, 3],
                   "inst_pin_levels": np.full(instances, 2, dtype=np.int16)})
    taken = Snapshot(meta(data), arrays)
    taken.validate()
    if folder is not None:
        taken.save(folder)
    return taken


def candidate(data, layout, name, number=1):
    entry = data["candidate"][name]
    rows = [ChangeRow(index + 1, number, "VDD" if entry["net"] == "power" else "VSS", kind, layer, tuple(box),
                      (1, 1) if kind == "via" else None, (), 1)
            for index, (kind, layer, box) in enumerate(entry["rows"])]
    return assemble(layout, rows, number, entry["net"], "strap", 1)


def written(data, names):
    """The model of the written copy: the start's shapes as read with the written shapes of the named candidates
    added, built as the snapshot reader builds a network."""
    graphs = {}
    instances = len(data["cell"])
    for net in ("power", "ground"):
        geometry, boxes, wires, _, _ = net_geometry(data, net)
        for name in names:
            shapes = data["candidate"][name]
            if net != shapes["net"]:
                continue
            for level, *box in shapes["written"]["wires"]:
                geometry.rects.append((level, *box))
                wires.append((level, tuple(box)))
            for via in shapes["written"]["vias"]:
                rects, entry = small_via(via["bottom"], tuple(via["below"]), tuple(via["above"]), via["cuts"])
                geometry.rects.extend(rects)
                geometry.vias.append(entry)
        network = discretize.build_held(geometry, metals(data), data["dbu"], boxes, wires)
        graphs[net] = graph_arrays(f"{net}_", network, instances)
    arrays = dict(graphs["power"], **graphs["ground"])
    arrays["inst_current"] = np.array([cell["current"] for cell in data["cell"]], dtype=np.float64)
    arrays["inst_kind"] = np.zeros(instances, dtype=np.int8)
    return DropModel.from_snapshot(Snapshot({"supply": {"volts": 0.7}}, arrays))


def start(data):
    taken = snapshot(data)
    layout = Layout.from_snapshot(taken)
    return taken, DropModel.from_snapshot(taken), layout
