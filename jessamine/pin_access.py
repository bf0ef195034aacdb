"""Pin access of placed cells under supply metal, by the rule of OpenROAD's check_placement.

The detailed placer's blocked-layers test marks every placement site under a special wire on routing
level 2 or 3 (M2 and M3 on asap7) that is narrower than it is tall, and fails each cell whose sites
are marked on a level that the cell uses. A cell uses level L and L + 1 for every shape of a pin on a
signal net that lies on routing level L up to 3, the level above standing for via access from it. Via
metal, fill patches (shape type DRCFILL) and wires as wide as they are tall are passed over. Sites are
whole, so for cells on their sites the test comes down to an overlap of positive area between the wire
and the cell's box; a wire that only touches a cell's edge blocks nothing.

Only NumPy is used, so that the same functions run in python3 and in `openroad -python`.
"""

import numpy as np

BLOCKING_LEVELS = (2, 3)
TOP_PIN_LEVEL = 3
BLOCKING_MASK = sum(1 << level for level in BLOCKING_LEVELS)


def used_levels(pin_levels):
    """Levels that each cell uses, as bit masks (bit L for routing level L), from the masks of the levels
    that hold its signal pins."""
    pins = np.asarray(pin_levels, dtype=np.int64) & ((1 << (TOP_PIN_LEVEL + 1)) - 1)
    return pins | (pins << 1)


def blocking(levels, boxes):
    """Whether each wire (routing level, box) marks the sites beneath it: a level of BLOCKING_LEVELS and a
    box narrower than it is tall. Via metal and fill patches must be left out by the caller."""
    levels = np.asarray(levels, dtype=np.int64).reshape(-1)
    boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)
    return np.isin(levels, BLOCKING_LEVELS) & (boxes[:, 2] - boxes[:, 0] < boxes[:, 3] - boxes[:, 1])


class PinAccess:
    """Cells that a supply wire can block, binned for box queries."""

    BIN = 2000

    def __init__(self, inst_boxes, inst_pin_levels):
        boxes = np.asarray(inst_boxes, dtype=np.int64).reshape(-1, 4)
        used = used_levels(inst_pin_levels).reshape(-1)
        if len(used) != len(boxes):
            raise ValueError(f"{len(boxes)} instance boxes for {len(used)} pin level masks")
        sized = (boxes[:, 2] > boxes[:, 0]) & (boxes[:, 3] > boxes[:, 1])
        self.index = np.flatnonzero((used & BLOCKING_MASK != 0) & sized)
        self.boxes = boxes[self.index]
        self.used = used[self.index]

        # each cell goes into every bin that its box overlaps
        step = self.BIN
        low_x, low_y = self.boxes[:, 0] // step, self.boxes[:, 1] // step
        span_x = (self.boxes[:, 2] - 1) // step - low_x + 1
        span_y = (self.boxes[:, 3] - 1) // step - low_y + 1
        counts = span_x * span_y
        member = np.repeat(np.arange(len(self.boxes)), counts)
        offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
        keys = self._key(low_x[member] + offset % span_x[member], low_y[member] + offset // span_x[member])
        order = np.argsort(keys, kind="stable")
        self.keys = keys[order]
        self.members = member[order]

    @staticmethod
    def _key(bin_x, bin_y):
        return (np.asarray(bin_x, dtype=np.int64) << 32) + (np.asarray(bin_y, dtype=np.int64) + (1 << 31))

    def __len__(self):
        return len(self.index)

    def cells_under(self, level, box):
        """Instance indices of the cells that one wire of `level` with `box` blocks, in ascending order
        (empty where the wire does not count as blocking)."""
        box = [int(value) for value in box]
        if not blocking([level], [box])[0] or not len(self.index):
            return np.zeros(0, dtype=np.int64)
        step = self.BIN
        found = []
        for bin_x in range(box[0] // step, (box[2] - 1) // step + 1):
            for bin_y in range(box[1] // step, (box[3] - 1) // step + 1):
                key = self._key(bin_x, bin_y)
                found.append(self.members[np.searchsorted(self.keys, key):np.searchsorted(self.keys, key, "right")])
        near = np.unique(np.concatenate(found)) if found else np.zeros(0, dtype=np.int64)
        cells = self.boxes[near]
        hit = ((cells[:, 0] < box[2]) & (box[0] < cells[:, 2]) & (cells[:, 1] < box[3]) & (box[1] < cells[:, 3]) &
               (self.used[near] & (1 << int(level)) != 0))
        return np.sort(self.index[near[hit]])

    def first_blocked(self, level, boxes):
        """For each wire of `level`, the first instance it blocks, or -1."""
        boxes = np.asarray(boxes, dtype=np.int64).reshape(-1, 4)
        first = np.full(len(boxes), -1, dtype=np.int64)
        if not len(self.index):
            return first
        for row in np.flatnonzero(blocking(np.full(len(boxes), level), boxes)):
            cells = self.cells_under(level, boxes[row])
            if len(cells):
                first[row] = cells[0]
        return first


def blocked_cells(inst_boxes, inst_pin_levels, wire_levels, wire_boxes):
    """Whether check_placement's blocked-layers test fails each instance, given every special wire of the
    block (routing level and box, vias and fill patches left out)."""
    access = PinAccess(inst_boxes, inst_pin_levels)
    failed = np.zeros(len(np.asarray(inst_pin_levels).reshape(-1)), dtype=bool)
    wire_levels = np.asarray(wire_levels, dtype=np.int64).reshape(-1)
    wire_boxes = np.asarray(wire_boxes, dtype=np.int64).reshape(-1, 4)
    for row in np.flatnonzero(blocking(wire_levels, wire_boxes)):
        failed[access.cells_under(wire_levels[row], wire_boxes[row])] = True
    return failed
