import numpy as np

from jessamine.candidates import Generator, Layout, Protection, number_rows, protected_nets
from jessamine.reserve import Reserve
from jessamine.selection import renumbered
from jessamine.timing import assemble

from synthetic import GROUND, POWER, Builder, Spot

PS = 1e-12
HOTSPOT = Spot(1, (4000, 4000, 4400, 4400))
SIZE = 10800


def gates(layout):
    return Protection(layout, protected_nets(layout, ["clk*"]), 0.5), Reserve(layout, {"M4": 0.25, "M5": 0.25,
                                                                                        "M6": 0.25})


def first_list():
    """Rows made on the first placement of the synthetic block: an M4 VDD strap with its stacks to the rails, a
    stack and an M5 landing made again on that strap, an M4 VSS strap with its ten stacks, and an M5 strap of each
    net. The groups that land on the first strap come first in the list."""
    layout = Builder(size=SIZE).layout()
    generator = Generator(layout, *gates(layout), strap_layers=("M4", "M5"))
    made = generator.generate([HOTSPOT], 5.0).candidates
    strap = next(c for c in made if c.layer == "M4" and c.net == "power" and c.kind == "strap" and c.stacks == 2)
    nodes = {name: graph.node_count for name, graph in layout.graphs.items()}
    nodes[strap.net] += renumbered(strap, nodes[strap.net])
    again = generator.regenerate([strap], {HOTSPOT.id: (4200, 4200)}).candidates
    stack = next(c for c in again if c.kind == "stack" and c.joins == (strap.id,))
    landing = next(c for c in again if c.kind == "landing" and c.stacks == 0 and c.joins == (strap.id,))
    many = next(c for c in made if c.layer == "M4" and c.net == "ground" and c.kind == "strap" and c.stacks == 10)
    return number_rows([stack, landing, strap, many])


def snapshot(builder):
    class Taken:
        meta = builder.meta()
        arrays = builder.arrays()
    return Taken()


def context(builder, barred=()):
    """A timing context of the block's nets with 100 ps of slack everywhere, clk a clock, and no slack at all
    on the paths through the barred nets."""
    scenes = ["func/slow", "func/fast"]
    tables = []
    for _ in scenes:
        rows = []
        for net in builder.nets:
            slack = 0.0 if net in barred else 100 * PS
            rows.append(["net", net, repr(slack), repr(100 * PS), "1000.0", "1" if net.startswith("clk") else "0"])
            rows += [["end", "setup", f"{net}_end/D", repr(slack), net], ["end", "hold", f"{net}_end/D",
                                                                            repr(100 * PS), net]]
        rows += [["figure", "setup", "0.0", "0.0"], ["figure", "hold", repr(100 * PS), "0.0"], ["done"]]
        tables.append(rows)
    return assemble(scenes, tables, nets=list(builder.nets))


def supply_code(net):
    return POWER if net == "VDD" else GROUND


def via_point(row):
    return (row.box[0] + row.box[2]) // 2, (row.box[1] + row.box[3]) // 2


def via_levels(row):
    level = int(row.layer[1:])
    return level, level + 1


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


class Floating:
    """An independent reading of the fit report: the rows that fit, joined by the points where their vias meet
    wires, checked for metal that reaches its net through nothing."""

    def __init__(self, builder, rows, fits):
        self.shapes = np.asarray(builder.shapes, dtype=np.int64)
        self.rows = rows
        self.fits = fits
        self.fitted = [row for row in rows if fits[row.id].status == "fits"]

    def existing(self, level, x, y, code):
        shapes = self.shapes
        pick = (shapes[:, 0] == level) & (shapes[:, 5] == code) & (shapes[:, 1] <= x) & (x <= shapes[:, 3]) & \
               (shapes[:, 2] <= y) & (y <= shapes[:, 4])
        return bool(pick.any())

    def outside(self, row, level, x, y):
        """Metal of the row's net outside its group at a point: the database's, or a fitted wire of another group."""
        if self.existing(level, x, y, supply_code(row.net)):
            return True
        return any(other.group != row.group and other.kind == "wire" and int(other.layer[1:]) == level and
                   other.net == row.net and inside(other.box, x, y) for other in self.fitted)

    def holders(self, via, members):
        x, y = via_point(via)
        return [[wire for wire in members if wire.kind == "wire" and int(wire.layer[1:]) == level and
                 inside(wire.box, x, y)] for level in via_levels(via)]

    def problems(self):
        found = []
        by_group = {}
        for row in self.rows:
            by_group.setdefault(row.group, []).append(row)
        for group, members in by_group.items():
            kept = [row for row in members if self.fits[row.id].status == "fits"]
            kept_ids = {row.id for row in kept}
            links = {row.id: set() for row in kept}
            landed = set()
            joins = {row.id: len(row.anchors) for row in members}
            kept_joins = {row.id: sum(1 for layer, x, y in row.anchors if self.outside(row, int(layer[1:]), x, y))
                          for row in kept}
            for via in (row for row in members if row.kind == "via"):
                x, y = via_point(via)
                for level, held in zip(via_levels(via), self.holders(via, members)):
                    for wire in held:
                        joins[wire.id] += 1
                        if via.id in kept_ids and wire.id in kept_ids:
                            kept_joins[wire.id] += 1
                    if via.id not in kept_ids:
                        continue
                    alive = [wire for wire in held if wire.id in kept_ids]
                    if alive:
                        for wire in alive:
                            links[via.id].add(wire.id)
                            links[wire.id].add(via.id)
                    elif held:
                        found.append(f"via row {via.id} keeps an end on skipped wire rows")
                    elif self.outside(via, level, x, y):
                        landed.add(via.id)
                    else:
                        found.append(f"via row {via.id} ends on no metal of its net")
            wires = [row for row in members if row.kind == "wire"]
            for first in wires:
                for second in wires:
                    if first.id < second.id and first.layer == second.layer and \
                            first.box[0] <= second.box[2] and second.box[0] <= first.box[2] and \
                            first.box[1] <= second.box[3] and second.box[1] <= first.box[3]:
                        joins[first.id] += 1
                        joins[second.id] += 1
                        if first.id in kept_ids and second.id in kept_ids:
                            links[first.id].add(second.id)
                            links[second.id].add(first.id)
                            kept_joins[first.id] += 1
                            kept_joins[second.id] += 1
            for wire in (row for row in kept if row.kind == "wire"):
                if any(self.outside(wire, int(layer[1:]), x, y) for layer, x, y in wire.anchors):
                    landed.add(wire.id)
                if joins[wire.id] >= 2 and kept_joins[wire.id] < 2:
                    found.append(f"wire row {wire.id} had {joins[wire.id]} joins and keeps {kept_joins[wire.id]}")
            reached, frontier = set(), list(landed)
            while frontier:
                key = frontier.pop()
                if key not in reached:
                    reached.add(key)
                    frontier.extend(links[key])
            found += [f"row {row.id} of group {group} reaches no landing outside its group"
                      for row in kept if row.id not in reached]
        return found
