import json

import numpy as np

from jessamine.changes import parse
from jessamine.snapshot import Snapshot
from jessamine.timing import TimingContext
from unit_cases import CASES

SUPPLY_IDS = {"VDD": -2, "VSS": -3}
PREFIXES = {"VDD": "power_", "VSS": "ground_"}


def grid_arrays(prefix, grid):
    nodes, edges = grid["nodes"], grid["edges"]
    return {
        prefix + "node_x": np.array([node[0] for node in nodes], dtype=np.int64),
        prefix + "node_y": np.array([node[1] for node in nodes], dtype=np.int64),
        prefix + "node_layer": np.array([node[2] for node in nodes], dtype=np.int8),
        prefix + "edge_a": np.array([edge[0] for edge in edges], dtype=np.int32),
        prefix + "edge_b": np.array([edge[1] for edge in edges], dtype=np.int32),
        prefix + "edge_g": np.array([1.0 / edge[2] for edge in edges]),
        prefix + "edge_kind": np.array([edge[3] for edge in edges], dtype=np.int8),
        prefix + "edge_layer": np.array([edge[4] for edge in edges], dtype=np.int8),
        prefix + "feed_node": np.array(grid["feeds"], dtype=np.int32),
        prefix + "load_node": np.array([load[0] for load in grid["loads"]], dtype=np.int32),
        prefix + "load_inst": np.array([load[1] for load in grid["loads"]], dtype=np.int32),
        prefix + "load_share": np.array([load[2] for load in grid["loads"]], dtype=np.float64),
    }


def net_id(meta, name):
    return SUPPLY_IDS[name] if name in SUPPLY_IDS else meta["nets"].index(name)


def build_snapshot(name, folder, drop_shapes=()):
    """Writes the snapshot of tests/cases/replay/NAME.json to folder and loads it; drop_shapes leaves out shapes
    by their index in the case."""
    case = json.loads((CASES / "replay" / f"{name}.json").read_text())
    meta = case["meta"]
    levels = {layer["name"]: layer["level"] for layer in meta["layers"]}
    cut_levels = {cut["name"]: cut["level"] for cut in meta["cuts"]}

    arrays = {}
    for net, prefix in PREFIXES.items():
        arrays.update(grid_arrays(prefix, case["grid"][net]))

    instances = case["instances"]
    arrays["inst_x"] = np.array([inst[0] for inst in instances], dtype=np.int64)
    arrays["inst_y"] = np.array([inst[1] for inst in instances], dtype=np.int64)
    arrays["inst_kind"] = np.array([inst[2] for inst in instances], dtype=np.int8)
    arrays["inst_current"] = np.array([inst[3] for inst in instances], dtype=np.float64)
    # a case may give each instance's box and pin levels after its current; a bare point has no pins
    boxes = np.array([inst[4] if len(inst) > 4 else [inst[0], inst[1], inst[0], inst[1]] for inst in instances],
                     dtype=np.int64).reshape(-1, 4)
    for column, key in enumerate(("inst_x0", "inst_y0", "inst_x1", "inst_y1")):
        arrays[key] = boxes[:, column]
    arrays["inst_pin_levels"] = np.array([inst[5] if len(inst) > 5 else 0 for inst in instances], dtype=np.int16)

    shapes = [shape for index, shape in enumerate(case["shapes"]) if index not in drop_shapes]
    arrays["shape_layer"] = np.array([levels[shape[0]] for shape in shapes], dtype=np.int8)
    for column, key in enumerate(("shape_x0", "shape_y0", "shape_x1", "shape_y1"), start=1):
        arrays[key] = np.array([shape[column] for shape in shapes], dtype=np.int64)
    arrays["shape_net"] = np.array([net_id(meta, shape[5]) for shape in shapes], dtype=np.int32)
    arrays["shape_kind"] = np.array([shape[6] for shape in shapes], dtype=np.int8)

    cuts = case["cuts"]
    arrays["cut_level"] = np.array([cut_levels[cut[0]] for cut in cuts], dtype=np.int8)
    for column, key in enumerate(("cut_x0", "cut_y0", "cut_x1", "cut_y1"), start=1):
        arrays[key] = np.array([cut[column] for cut in cuts], dtype=np.int64)
    arrays["cut_net"] = np.array([net_id(meta, cut[5]) for cut in cuts], dtype=np.int32)

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "meta.json").write_text(json.dumps(meta))
    np.savez(folder / "arrays.npz", **arrays)
    return Snapshot.load(folder)


def case_changes(name):
    """The change rows of tests/cases/replay/NAME.json, read through the change-list parser."""
    case = json.loads((CASES / "replay" / f"{name}.json").read_text())
    meta = case["meta"]
    lines = ["#jessamine-changes 1", f"#design\t{meta['design']}", f"#fingerprint\t{meta['fingerprint']}",
             f"#units\tdbu\t{meta['dbu']}",
             "\t".join(["id", "group", "net", "kind", "layer", "x0", "y0", "x1", "y1", "cuts", "anchors", "hotspot"])]
    lines += ["\t".join(str(field) for field in row) for row in case["changes"]]
    return parse("\n".join(lines) + "\n", where=f"{name}.json")


def relaxed_context(nets, clocks, scenes=("func/slow", "func/fast")):
    """A timing context in which every net has 100 ps of setup and hold slack to one endpoint of its own."""
    count, scene_count = len(nets), len(scenes)
    slack = np.full((count, scene_count), 100e-12)
    arrays = {
        "net_setup_slack": slack.copy(),
        "net_hold_slack": slack.copy(),
        "net_driver_res": np.full((count, scene_count), 1000.0),
        "net_wire_res": np.zeros(count),
        "net_is_clock": np.array([net in clocks for net in nets]),
        "net_dont_touch": np.zeros(count, dtype=bool),
        "endpoint_setup_slack": slack.copy(),
        "endpoint_hold_slack": slack.copy(),
        "endpoint_net": np.arange(count, dtype=np.int64),
        "fanout_ptr": np.arange(count + 1, dtype=np.int64),
        "fanout_endpoint": np.arange(count, dtype=np.int64),
        "capture_ptr": np.zeros(count + 1, dtype=np.int64),
        "capture_endpoint": np.zeros(0, dtype=np.int64),
        "scene_setup_wns": np.full(scene_count, 100e-12),
        "scene_setup_tns": np.zeros(scene_count),
        "scene_hold_wns": np.full(scene_count, 100e-12),
        "scene_hold_tns": np.zeros(scene_count),
    }
    context = TimingContext(list(scenes), list(nets), [f"{net}_end" for net in nets], arrays)
    context.validate()
    return context
