import numpy as np

from jessamine.candidates import Layout

# layer figures of the asap7 technology LEF and the track grids that the stock flow makes
LAYERS = [
    ("M1", 1, "V", 36, 18, 18, 666, (9, 36)),
    ("M2", 2, "H", 36, 18, 18, 666, (9, 36)),
    ("M3", 3, "V", 36, 18, 18, 666, (9, 36)),
    ("M4", 4, "H", 48, 24, 24, 2000, (12, 48)),
    ("M5", 5, "V", 48, 24, 24, 2000, (12, 48)),
    ("M6", 6, "H", 64, 32, 32, 2188, (16, 64)),
    ("M7", 7, "V", 64, 32, 32, 2188, (16, 64)),
]
CUTS = [
    ("V1", 1, "M1", "M2", (18, 18), 18, (0, 0), (2, 0), 10.0),
    ("V2", 2, "M2", "M3", (18, 18), 18, (5, 0), (0, 5), 10.0),
    ("V3", 3, "M3", "M4", (18, 24), 34, (0, 5), (11, 0), 10.0),
    ("V4", 4, "M4", "M5", (24, 24), 34, (11, 0), (0, 11), 8.0),
    ("V5", 5, "M5", "M6", (24, 32), 34, (0, 11), (11, 0), 8.0),
    ("V6", 6, "M6", "M7", (32, 32), 34, (11, 0), (0, 11), 6.0),
]
POWER, GROUND = -2, -3
SIGNAL_WIRE, VIA_METAL, PIN, OBSTRUCTION, SUPPLY_WIRE, MACRO_SUPPLY_PIN = range(6)


class Builder:
    """A small block with the stock asap7 grid: M2 rails every 0.27 um, M5 and M6 straps at a 5.4 um
    pitch, stacks from the rails to the M5 straps and vias from M5 to M6."""

    def __init__(self, size=21600, nets=("clk", "a", "b", "c", "d", "e")):
        self.die = (0, 0, size, size)
        self.core = (1080, 1080, size - 1080, size - 1080)
        self.nets = list(nets)
        self.shapes = []
        self.cuts = []
        self.nodes = {"power": [], "ground": []}
        self.edges = {"power": [], "ground": []}
        self.node_at = {"power": {}, "ground": {}}
        self.cells = []
        self._grid()

    # grid

    def _grid(self):
        x0, y0, x1, y1 = self.core
        self.rails = {"power": [], "ground": []}
        for k in range((y1 - y0) // 270 + 1):
            y = y0 + 270 * k
            net = "power" if k % 2 else "ground"
            self.rails[net].append(y)
            self.shape(2, (x0, y - 9, x1, y + 9), net, SUPPLY_WIRE)
        self.m5 = {"power": [], "ground": []}
        self.m6 = {"power": [], "ground": []}
        for k in range((x1 - x0) // 5400 + 1):
            ground = x0 + 240 + 5400 * k
            for net, left in (("ground", ground), ("power", ground + 192)):
                if left + 120 < x1:
                    self.m5[net].append(left + 60)
                    self.shape(5, (left, y0, left + 120, y1), net, SUPPLY_WIRE)
        for k in range((y1 - y0) // 5400 + 1):
            ground = y0 + 369 + 5400 * k
            for net, bottom in (("ground", ground), ("power", ground + 384)):
                if bottom + 288 < y1:
                    self.m6[net].append(bottom + 144)
                    self.shape(6, (x0, bottom, x1, bottom + 288), net, SUPPLY_WIRE)

        for net in ("power", "ground"):
            code = POWER if net == "power" else GROUND
            for x in self.m5[net]:
                for y in self.rails[net]:
                    self.shape(3, (x - 45, y - 14, x + 45, y + 14), net, VIA_METAL)
                    self.shape(4, (x - 52, y - 12, x + 52, y + 12), net, VIA_METAL)
                    for dx in (-36, 0, 36):
                        self.cut(2, (x + dx - 9, y - 9, x + dx + 9, y + 9), code)
                    for dx in (-26, 26):
                        self.cut(3, (x + dx - 9, y - 12, x + dx + 9, y + 12), code)
                    for dx in (-29, 29):
                        self.cut(4, (x + dx - 12, y - 12, x + dx + 12, y + 12), code)
                for y in self.m6[net]:
                    for dx in (-29, 29):
                        self.cut(5, (x + dx - 12, y - 144, x + dx + 12, y + 144), code)

            # graph: rails with nodes at the strap crossings, straps with nodes at each crossing
            for y in self.rails[net]:
                points = sorted({x0, x1, *self.m5[net]})
                self._chain(net, 2, [(x, y) for x in points])
            for x in self.m5[net]:
                points = sorted({*self.rails[net], *self.m6[net]})
                self._chain(net, 5, [(x, y) for y in points])
                for y in self.rails[net]:
                    self._via(net, (x, y, 2), (x, y, 5), 1 / 20.0)
                for y in self.m6[net]:
                    self._via(net, (x, y, 5), (x, y, 6), 1 / 4.0)
            for y in self.m6[net]:
                points = sorted({x0, x1, *self.m5[net]})
                self._chain(net, 6, [(x, y) for x in points])

    def _node(self, net, x, y, level):
        key = (x, y, level)
        if key not in self.node_at[net]:
            self.node_at[net][key] = len(self.nodes[net])
            self.nodes[net].append(key)
        return self.node_at[net][key]

    def _chain(self, net, level, points):
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            a = self._node(net, xa, ya, level)
            b = self._node(net, xb, yb, level)
            length = abs(xa - xb) + abs(ya - yb)
            self.edges[net].append((a, b, 1.0 / max(length * 0.05, 1e-3), 0, level))

    def _via(self, net, lower, upper, conductance):
        a = self._node(net, *lower)
        b = self._node(net, *upper)
        self.edges[net].append((a, b, conductance, 1, lower[2]))

    # content

    def shape(self, level, box, net, kind=SIGNAL_WIRE):
        code = {"power": POWER, "ground": GROUND}.get(net, net)
        if isinstance(code, str):
            code = self.nets.index(code)
        self.shapes.append((level, *box, code, kind))

    def cut(self, level, box, net):
        if isinstance(net, str):
            net = self.nets.index(net)
        self.cuts.append((level, *box, net))

    def cell(self, box, pin_levels):
        """A placed cell with its box and the routing levels of its signal pins (for example {1} or {1, 2})."""
        self.cells.append((tuple(box), sum(1 << level for level in pin_levels)))
        return len(self.cells) - 1

    def wire(self, layer, net, track, low, high):
        """A minimum-width signal wire on a routing track (track index from the layer's first track)."""
        name, level, direction, pitch, width, _, _, (origin, step) = LAYERS[int(layer[1:]) - 1]
        center = origin + step * track
        half = width // 2
        box = (low, center - half, high, center + half) if direction == "H" else (center - half, low, center + half,
                                                                                  high)
        self.shape(level, box, net)
        return box

    # output

    def meta(self):
        x0, y0, x1, y1 = self.die
        layers = []
        for name, level, direction, pitch, width, spacing, area, (origin, step) in LAYERS:
            extent = (x1 if direction == "V" else y1)
            layers.append({"name": name, "level": level, "direction": direction, "pitch": pitch, "offset": 0,
                           "width": width, "spacing": spacing, "min_area": area, "eol_space": 0, "eol_within": 0,
                           "ohms_sq": 1.0 + level / 10,
                           "tracks": [{"origin": origin, "step": step, "count": (extent - origin) // step + 1}]})
        cuts = [{"name": name, "level": level, "below": below, "above": above, "ohms": ohms, "size": list(size),
                 "spacing": spacing, "enclosure_below": list(below_enc), "enclosure_above": list(above_enc)}
                for name, level, below, above, size, spacing, below_enc, above_enc, ohms in CUTS]
        return {"format": 1, "design": "synthetic", "database": "-", "fingerprint": "0" * 64, "dbu": 1000,
                "die": list(self.die), "core": list(self.core),
                "supply": {"power": "VDD", "ground": "VSS", "volts": 0.7}, "layers": layers, "cuts": cuts,
                "gcell": {"x0": 0, "y0": 0, "step_x": 570, "step_y": 570, "nx": -(-x1 // 570), "ny": -(-y1 // 570)},
                "nets": self.nets, "instances": [f"cell{index}" for index in range(len(self.cells))], "macros": []}

    def arrays(self):
        shapes = np.asarray(self.shapes, dtype=np.int64).reshape(-1, 7)
        cuts = np.asarray(self.cuts, dtype=np.int64).reshape(-1, 6)
        arrays = {"shape_layer": shapes[:, 0].astype(np.int8), "shape_x0": shapes[:, 1], "shape_y0": shapes[:, 2],
                  "shape_x1": shapes[:, 3], "shape_y1": shapes[:, 4], "shape_net": shapes[:, 5].astype(np.int32),
                  "shape_kind": shapes[:, 6].astype(np.int8), "cut_level": cuts[:, 0].astype(np.int8),
                  "cut_x0": cuts[:, 1], "cut_y0": cuts[:, 2], "cut_x1": cuts[:, 3], "cut_y1": cuts[:, 4],
                  "cut_net": cuts[:, 5].astype(np.int32)}
        boxes = np.asarray([box for box, _ in self.cells], dtype=np.int64).reshape(-1, 4)
        arrays.update({"inst_x": (boxes[:, 0] + boxes[:, 2]) // 2, "inst_y": (boxes[:, 1] + boxes[:, 3]) // 2,
                       "inst_kind": np.zeros(len(boxes), dtype=np.int8),
                       "inst_x0": boxes[:, 0], "inst_y0": boxes[:, 1], "inst_x1": boxes[:, 2], "inst_y1": boxes[:, 3],
                       "inst_pin_levels": np.asarray([levels for _, levels in self.cells], dtype=np.int16)})
        for net in ("power", "ground"):
            nodes = np.asarray(self.nodes[net], dtype=np.int64).reshape(-1, 3)
            edges = self.edges[net]
            arrays[f"{net}_node_x"] = nodes[:, 0]
            arrays[f"{net}_node_y"] = nodes[:, 1]
            arrays[f"{net}_node_layer"] = nodes[:, 2].astype(np.int8)
            arrays[f"{net}_edge_a"] = np.asarray([e[0] for e in edges], dtype=np.int32)
            arrays[f"{net}_edge_b"] = np.asarray([e[1] for e in edges], dtype=np.int32)
            arrays[f"{net}_edge_g"] = np.asarray([e[2] for e in edges], dtype=float)
            arrays[f"{net}_edge_kind"] = np.asarray([e[3] for e in edges], dtype=np.int8)
            arrays[f"{net}_edge_layer"] = np.asarray([e[4] for e in edges], dtype=np.int8)
        return arrays

    def layout(self):
        return Layout(self.meta(), self.arrays())


class Spot:
    def __init__(self, number, box):
        self.id = number
        self.box = box
