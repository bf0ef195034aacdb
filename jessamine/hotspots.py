from dataclasses import dataclass

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.csgraph as csgraph
from scipy.spatial import cKDTree

from jessamine.legality import SUPPLY_WIRE
from jessamine.snapshot import GROUND_NET, POWER_NET


@dataclass
class Hotspot:
    id: int
    cells: np.ndarray
    box: tuple
    worst_cell: int
    vdd_drop: float
    vss_rise: float
    combined: float

    @property
    def name(self):
        return f"H{self.id}"

    def window(self, margin):
        x0, y0, x1, y1 = self.box
        return (x0 - margin, y0 - margin, x1 + margin, y1 + margin)


def find_hotspots(cells, x, y, vdd, vss, threshold, link):
    """Clusters of the given cells whose combined drop is above threshold, worst first.

    cells are instance ids; x, y, vdd and vss are indexed by instance id.  Two hot cells closer
    than link (dbu) fall in one cluster."""
    cells = np.asarray(cells, dtype=np.int64)
    x = np.asarray(x)
    y = np.asarray(y)
    vdd = np.asarray(vdd, dtype=float)
    vss = np.asarray(vss, dtype=float)
    combined = vdd + vss
    hot = cells[combined[cells] > threshold]
    if len(hot) == 0:
        return []

    # single linkage over cell centres
    points = np.column_stack([x[hot], y[hot]]).astype(float)
    pairs = cKDTree(points).query_pairs(float(link), output_type="ndarray")
    graph = sparse.coo_matrix((np.ones(len(pairs)), (pairs[:, 0], pairs[:, 1])),
                              shape=(len(hot), len(hot)))
    count, labels = csgraph.connected_components(graph, directed=False)

    clusters = []
    for label in range(count):
        members = hot[labels == label]
        worst = members[np.argmax(combined[members])]
        clusters.append((combined[worst], int(worst), members))
    clusters.sort(key=lambda item: (-item[0], item[1]))

    hotspots = []
    for number, (_, worst, members) in enumerate(clusters, start=1):
        box = (int(x[members].min()), int(y[members].min()), int(x[members].max()), int(y[members].max()))
        hotspots.append(Hotspot(id=number, cells=np.sort(members), box=box, worst_cell=worst,
                                vdd_drop=float(vdd[worst]), vss_rise=float(vss[worst]),
                                combined=float(combined[worst])))
    return hotspots


class GridError(Exception):
    pass


def strap_pitch(meta, arrays, lowest):
    """Pitch in dbu of the supply straps on the lowest metal from level lowest up that carries them.

    A strap is a special wire of either supply net that runs along its layer's direction over at least a
    quarter of the core.  The pitch is the median distance between neighbouring centre lines of one net,
    so that breaks in the grid over macros do not move it."""
    core = meta["core"]
    span = {"H": core[2] - core[0], "V": core[3] - core[1]}
    level = np.asarray(arrays["shape_layer"])
    net = np.asarray(arrays["shape_net"])
    kind = np.asarray(arrays["shape_kind"])
    boxes = np.column_stack([arrays[f"shape_{key}"] for key in ("x0", "y0", "x1", "y1")]).astype(np.int64)
    for layer in sorted(meta["layers"], key=lambda item: int(item["level"])):
        if int(layer["level"]) < lowest or layer["direction"] not in span:
            continue
        along, across = (0, 1) if layer["direction"] == "H" else (1, 0)
        gaps = []
        for owner in (POWER_NET, GROUND_NET):
            mine = boxes[(level == int(layer["level"])) & (net == owner) & (kind == SUPPLY_WIRE)]
            long = mine[mine[:, 2 + along] - mine[:, along] >= span[layer["direction"]] / 4]
            lines = np.unique(long[:, across] + long[:, 2 + across])
            gaps += (np.diff(lines) // 2).tolist()
        if gaps:
            return int(np.median(gaps))
    raise GridError(f"no supply straps from level {lowest} up run across a quarter of the core, so the pitch that "
                    "links hot cells cannot be read from the grid")
