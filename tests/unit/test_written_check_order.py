from types import SimpleNamespace

import numpy as np

from jessamine.changes import ChangeRow
from jessamine.legality import SUPPLY_WIRE
from jessamine.model import CellDrops
from jessamine.pipeline import Augment, groups_near, own_rails, rail_cuts, rail_groups_first
from jessamine.snapshot import GROUND_NET, POWER_NET

# one cell 1 um wide between a VSS rail at y = 270 and a VDD rail at y = 540, rows 270 high
CELL = (10000, 270, 11000, 540)
NAMES = {"power": "VDD", "ground": "VSS"}


def snapshot(rails):
    boxes = np.array([box for _, box in rails], dtype=np.int64).reshape(-1, 4)
    arrays = {"shape_layer": np.full(len(rails), 2, dtype=np.int8),
              "shape_x0": boxes[:, 0], "shape_y0": boxes[:, 1], "shape_x1": boxes[:, 2], "shape_y1": boxes[:, 3],
              "shape_net": np.array([net for net, _ in rails], dtype=np.int32),
              "shape_kind": np.full(len(rails), SUPPLY_WIRE, dtype=np.int8),
              "inst_x0": np.array([CELL[0]]), "inst_y0": np.array([CELL[1]]),
              "inst_x1": np.array([CELL[2]]), "inst_y1": np.array([CELL[3]])}
    meta = {"dbu": 1000, "instances": ["hot"],
            "layers": [{"name": "M1", "level": 1}, {"name": "M2", "level": 2}, {"name": "M3", "level": 3}],
            "cuts": [{"name": "V1", "below": "M1", "above": "M2"}, {"name": "V2", "below": "M2", "above": "M3"}]}
    return SimpleNamespace(meta=meta, arrays=arrays)


def rail(y, x0=0, x1=40000):
    return (x0, y - 9, x1, y + 9)


ROW = [(GROUND_NET, rail(270)), (POWER_NET, rail(540)), (GROUND_NET, rail(810)), (POWER_NET, rail(1080))]


def via(net, x, y, layer="V2"):
    return ChangeRow(0, 0, NAMES[net], "via", layer, (x - 9, y - 9, x + 9, y + 9), (1, 1), (), None)


def wire(net, layer, box):
    return ChangeRow(0, 0, NAMES[net], "wire", layer, box, None, (), None)


def group(number, net, *rows):
    return SimpleNamespace(id=number, net=net, rows=list(rows), joins=())


def order(groups, rails=ROW, first="power"):
    shot = snapshot(rails)
    near = groups_near(groups, CELL, 20000)
    return [found.id for found in rail_groups_first(near, own_rails(shot, CELL, 20000), first, rail_cuts(shot))]


# the situation that the check targets: the nearest groups have no via on the cell's rails
GROUPS = [
    group(1, "power", wire("power", "M5", (10400, 0, 10424, 3000))),
    group(2, "ground", wire("ground", "M4", (9000, 800, 12000, 824)), via("ground", 9200, 810)),
    group(3, "ground", via("ground", 14000, 270), wire("ground", "M3", (13991, 260, 14009, 500))),
    group(4, "power", via("power", 16000, 540), wire("power", "M3", (15991, 530, 16009, 800))),
    group(5, "power", via("power", 12000, 1080)),
    group(6, "power", via("power", 35000, 540)),
]


def test_groups_with_a_via_on_the_cells_own_rails_come_first_by_net_then_the_rest_nearest_first():
    assert [found.id for found in groups_near(GROUPS, CELL, 20000)] == [1, 2, 5, 3, 4]
    assert order(GROUPS) == [4, 3, 1, 2, 5]
    assert order(GROUPS, first="ground") == [3, 4, 1, 2, 5]


def test_a_rail_written_in_touching_pieces_is_one_rail_and_a_gap_ends_it():
    pieces = [(GROUND_NET, rail(270)), (POWER_NET, rail(540, 0, 12000)), (POWER_NET, rail(540, 12000, 40000))]
    assert order(GROUPS, pieces) == [4, 3, 1, 2, 5]
    apart = [(GROUND_NET, rail(270)), (POWER_NET, rail(540, 0, 12000)), (POWER_NET, rail(540, 12100, 40000))]
    assert order(GROUPS, apart) == [3, 1, 2, 5, 4]


def test_rails_are_cut_to_the_window_along_them():
    rails = own_rails(snapshot(ROW), CELL, 20000)
    assert rails == [("ground", 0, 261, 31000, 279), ("power", 0, 531, 31000, 549)]


def test_a_via_of_the_other_net_or_another_cut_on_a_rail_does_not_count():
    other = [group(7, "ground", via("ground", 10500, 540)), group(8, "power", via("power", 10600, 540, "V1")),
             group(9, "power", via("power", 11500, 540))]
    assert order(other) == [9, 7, 8]


class Pass:
    """Just enough of a run for one pass of the written-copy check; every leave-out fails, so the pass returns
    the groups that it tried."""

    def __init__(self, folder, groups):
        self.config = SimpleNamespace(window_um=20.0, written_check_groups=groups, jobs=2)
        self.notes, self.folder = [], folder

    def stage(self, text):
        pass

    def leave_out(self, number, snapshot, current, group):
        return current, self.folder / str(group.id), None, "not made"


def tried(folder, vdd, vss, limit):
    run = Pass(folder, limit)
    model = SimpleNamespace(cells=np.array([0]))
    updated = SimpleNamespace(instance_drops=lambda: CellDrops(np.array([0.001]), np.array([0.001])))
    drops = CellDrops(np.array([vdd]), np.array([vss]))
    found, _ = Augment.leave_out_pass(run, 1, snapshot(ROW), model, GROUPS, updated, drops)
    assert found is None
    return [int(note.split("group ")[1].split()[0]) for note in run.notes]


def test_a_pass_tries_the_groups_on_the_rails_of_the_net_with_the_larger_drop_first_up_to_the_key(tmp_path):
    assert tried(tmp_path, 0.004, 0.003, 4) == [4, 3, 1, 2]
    assert tried(tmp_path, 0.003, 0.004, 2) == [3, 4]
    assert tried(tmp_path, 0.004, 0.003, 9) == [4, 3, 1, 2, 5]
