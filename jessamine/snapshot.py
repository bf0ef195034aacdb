"""Snapshot folder: meta.json and arrays.npz, as read from a routed database."""

import json
from dataclasses import dataclass
from pathlib import Path

import numpy as np

FORMAT = 1
PREFIXES = {"power": "power_", "ground": "ground_"}
POWER_NET, GROUND_NET, OBSTRUCTION_NET = -2, -3, -1
KIND_CELL, KIND_MACRO, KIND_PHYSICAL = 0, 1, 2
EDGE_WIRE, EDGE_VIA, EDGE_TERMINAL = 0, 1, 2

GRID_KEYS = {
    "node_x": np.int64, "node_y": np.int64, "node_layer": np.int8,
    "edge_a": np.int32, "edge_b": np.int32, "edge_g": np.float64, "edge_kind": np.int8, "edge_layer": np.int8,
    "feed_node": np.int32, "load_node": np.int32, "load_inst": np.int32, "load_share": np.float64,
}
INSTANCE_KEYS = {"inst_x": np.int64, "inst_y": np.int64, "inst_kind": np.int8, "inst_current": np.float64,
                 "inst_x0": np.int64, "inst_y0": np.int64, "inst_x1": np.int64, "inst_y1": np.int64,
                 "inst_pin_levels": np.int16}
SHAPE_KEYS = {
    "shape_layer": np.int8, "shape_x0": np.int64, "shape_y0": np.int64, "shape_x1": np.int64, "shape_y1": np.int64,
    "shape_net": np.int32, "shape_kind": np.int8,
}
CUT_KEYS = {"cut_level": np.int8, "cut_x0": np.int64, "cut_y0": np.int64, "cut_x1": np.int64, "cut_y1": np.int64,
            "cut_net": np.int32}
META_KEYS = ("format", "design", "database", "fingerprint", "dbu", "die", "core", "supply", "layers", "cuts", "gcell",
             "nets", "instances", "macros")


class SnapshotError(Exception):
    pass


@dataclass
class Grid:
    """The resistor network of one supply net. Node and edge ids index these arrays."""

    net: str
    node_x: np.ndarray
    node_y: np.ndarray
    node_layer: np.ndarray
    edge_a: np.ndarray
    edge_b: np.ndarray
    edge_g: np.ndarray
    edge_kind: np.ndarray
    edge_layer: np.ndarray
    feed_node: np.ndarray
    load_node: np.ndarray
    load_inst: np.ndarray
    load_share: np.ndarray

    @property
    def nodes(self):
        return len(self.node_x)

    def load_vector(self, inst_current):
        """Current drawn at each node, in amperes."""
        load = np.zeros(self.nodes)
        np.add.at(load, self.load_node, inst_current[self.load_inst] * self.load_share)
        return load

    def instance_value(self, node_value, instances):
        """Each instance's value: the share-weighted mean over its load nodes (nan where it has none)."""
        total = np.zeros(instances)
        weight = np.zeros(instances)
        np.add.at(total, self.load_inst, node_value[self.load_node] * self.load_share)
        np.add.at(weight, self.load_inst, self.load_share)
        with np.errstate(invalid="ignore", divide="ignore"):
            return np.where(weight > 0, total / weight, np.nan)


@dataclass
class Snapshot:
    meta: dict
    arrays: dict

    @classmethod
    def load(cls, folder):
        folder = Path(folder)
        meta_path, arrays_path = folder / "meta.json", folder / "arrays.npz"
        for path in (meta_path, arrays_path):
            if not path.is_file():
                raise SnapshotError(f"{path} is missing")
        try:
            meta = json.loads(meta_path.read_text())
        except json.JSONDecodeError as error:
            raise SnapshotError(f"{meta_path}: {error}") from error
        with np.load(arrays_path, allow_pickle=False) as stored:
            arrays = {key: stored[key] for key in stored.files}
        snapshot = cls(meta, arrays)
        snapshot.validate()
        return snapshot

    def save(self, folder):
        self.validate()
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        np.savez(folder / "arrays.npz", **self.arrays)
        (folder / "meta.json").write_text(json.dumps(self.meta, indent=1) + "\n")

    def validate(self):
        meta, arrays = self.meta, self.arrays
        if meta.get("format") != FORMAT:
            raise SnapshotError(f"snapshot format {meta.get('format')!r}, expected {FORMAT}")
        missing = [key for key in META_KEYS if key not in meta]
        if missing:
            raise SnapshotError(f"meta.json lacks {', '.join(missing)}")
        expected = dict(INSTANCE_KEYS, **SHAPE_KEYS, **CUT_KEYS)
        for prefix in PREFIXES.values():
            expected.update({prefix + key: kind for key, kind in GRID_KEYS.items()})
        for key, kind in expected.items():
            if key not in arrays:
                raise SnapshotError(f"arrays.npz lacks {key}")
            if arrays[key].dtype != kind or arrays[key].ndim != 1:
                raise SnapshotError(f"{key} is {arrays[key].dtype}[{arrays[key].ndim}-d], expected 1-d {np.dtype(kind)}")
        self._same_length(INSTANCE_KEYS, len(meta["instances"]), "instances")
        self._same_length(SHAPE_KEYS, len(arrays["shape_layer"]), "shapes")
        self._same_length(CUT_KEYS, len(arrays["cut_level"]), "cuts")
        kinds = arrays["inst_kind"]
        if len(kinds) and (kinds.min() < KIND_CELL or kinds.max() > KIND_PHYSICAL):
            raise SnapshotError("inst_kind holds a kind other than 0, 1 and 2")
        if ((arrays["inst_x1"] < arrays["inst_x0"]) | (arrays["inst_y1"] < arrays["inst_y0"])).any():
            raise SnapshotError("an instance box has its upper corner below its lower one")
        if (arrays["inst_current"] < 0).any() or not np.isfinite(arrays["inst_current"]).all():
            raise SnapshotError("inst_current holds a negative or non-finite current")
        nets = arrays["shape_net"]
        if len(nets) and (nets.min() < GROUND_NET or nets.max() >= len(meta["nets"])):
            raise SnapshotError("shape_net holds an id outside the net list")
        for name in PREFIXES:
            self._check_grid(name)

    def _same_length(self, keys, length, what):
        for key in keys:
            if len(self.arrays[key]) != length:
                raise SnapshotError(f"{key} has {len(self.arrays[key])} entries for {length} {what}")

    def _check_grid(self, name):
        prefix, arrays = PREFIXES[name], self.arrays
        nodes = len(arrays[prefix + "node_x"])
        for key in ("node_y", "node_layer"):
            if len(arrays[prefix + key]) != nodes:
                raise SnapshotError(f"{prefix}{key} has {len(arrays[prefix + key])} entries for {nodes} nodes")
        edges = len(arrays[prefix + "edge_a"])
        for key in ("edge_b", "edge_g", "edge_kind", "edge_layer"):
            if len(arrays[prefix + key]) != edges:
                raise SnapshotError(f"{prefix}{key} has {len(arrays[prefix + key])} entries for {edges} edges")
        for key in ("edge_a", "edge_b", "feed_node", "load_node"):
            values = arrays[prefix + key]
            if len(values) and (values.min() < 0 or values.max() >= nodes):
                raise SnapshotError(f"{prefix}{key} refers to a node outside 0..{nodes - 1}")
        conductance = arrays[prefix + "edge_g"]
        if len(conductance) and not (np.isfinite(conductance).all() and (conductance > 0).all()):
            raise SnapshotError(f"{prefix}edge_g holds a conductance that is not finite and positive")
        if not len(arrays[prefix + "feed_node"]):
            raise SnapshotError(f"the {name} grid has no feed node")
        loads = len(arrays[prefix + "load_node"])
        for key in ("load_inst", "load_share"):
            if len(arrays[prefix + key]) != loads:
                raise SnapshotError(f"{prefix}{key} has {len(arrays[prefix + key])} entries for {loads} loads")
        owners = arrays[prefix + "load_inst"]
        instances = len(self.meta["instances"])
        if loads and (owners.min() < 0 or owners.max() >= instances):
            raise SnapshotError(f"{prefix}load_inst refers to an instance outside 0..{instances - 1}")
        total = np.bincount(owners, weights=arrays[prefix + "load_share"], minlength=instances)
        loaded = np.bincount(owners, minlength=instances) > 0
        if not np.allclose(total[loaded], 1.0):
            raise SnapshotError(f"{prefix}load_share does not sum to 1 for some instance")

    # views

    @property
    def dbu(self):
        return self.meta["dbu"]

    @property
    def volts(self):
        return self.meta["supply"]["volts"]

    @property
    def instances(self):
        return self.meta["instances"]

    @property
    def nets(self):
        return self.meta["nets"]

    def grid(self, name):
        if name not in PREFIXES:
            raise SnapshotError(f"grid {name!r} is neither power nor ground")
        prefix = PREFIXES[name]
        return Grid(self.meta["supply"][name], **{key: self.arrays[prefix + key] for key in GRID_KEYS})

    def layer(self, name):
        for layer in self.meta["layers"]:
            if layer["name"] == name:
                return layer
        raise SnapshotError(f"the snapshot has no routing layer {name}")

    def cut(self, name):
        for cut in self.meta["cuts"]:
            if cut["name"] == name:
                return cut
        raise SnapshotError(f"the snapshot has no cut layer {name}")

    def net_id(self, name):
        supply = self.meta["supply"]
        if name == supply["power"]:
            return POWER_NET
        if name == supply["ground"]:
            return GROUND_NET
        try:
            return self.meta["nets"].index(name)
        except ValueError as error:
            raise SnapshotError(f"the snapshot has no net {name}") from error
