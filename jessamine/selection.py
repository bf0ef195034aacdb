import inspect
import itertools
import logging
import time
from collections import Counter
from contextlib import contextmanager
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from jessamine.hotspots import find_hotspots
from jessamine.model import NETS, DropModel, Objective, Update

log = logging.getLogger(__name__)

REASONS = ("no-free-track", "spare-reserve", "protected", "slack-budget", "below-tool-layers", "macro", "time-limit")

STOPS = {
    "min-gain": "two batches in a row below the minimum gain",
    "saturated": "every hot spot saturated or out of candidates",
    "target": "the worst unsaturated cell at the target",
    "time-limit": "the time limit",
    "batch-cap": "the batch cap",
    "": "not run",
}

# ties between blocking causes go to the first in this order
CAUSE_ORDER = ("macro", "protected", "slack-budget", "spare-reserve", "no-free-track")
CAUSE_ALIASES = {
    "macro": "macro",
    "protected": "protected",
    "protection": "protected",
    "slack-budget": "slack-budget",
    "timing": "slack-budget",
    "spare-reserve": "spare-reserve",
    "reserve": "spare-reserve",
    "no-free-track": "no-free-track",
    "legality": "no-free-track",
    "pin-access": "no-free-track",
}


# a batch is rebuilt with one of its candidates left out in at most this many passes, each of at most this many
# leave-outs
LEAVE_OUT_PASSES = 2
LEAVE_OUT_TRIES = 8
# candidates scored exactly at a time, between which the selection's deadline is read
SCORE_CHUNK = 32


class SelectionError(Exception):
    pass


@dataclass
class Settings:
    """Selection settings in volts and dbu.  Hot cells closer than link (the pitch of the block's own
    straps) form one hot spot, and the unfixable search works in tiles of one candidate window.

    Hot spots lie above share of the worst unsaturated cell's combined drop, or above a fixed threshold
    where one is given, and never above the limit.  Selection stops after two batches in a row that
    each lower the worst unsaturated cell by less than min_gain_share of the start's worst, or once
    the worst unsaturated cell is at or below target."""
    limit: float
    threshold: float = None
    share: float = 0.8
    min_gain_share: float = 0.01
    target: float = None
    batch: int = 40
    link: int = 5400
    temperature: float = 1e-3
    excess_weight: float = 1.0
    per_hotspot: int = 4
    probe_rounds: int = 5
    shortlist: int = 40
    gain_floor: float = 1e-5
    tolerance: float = 1e-7
    track_floor: int = 500
    window: int = 20000
    max_batches: int = 200
    rail_metal: int = 4
    rail_cut: int = 2
    deadline: float = None

    @classmethod
    def from_config(cls, config, link, dbu=1000, **overrides):
        volts = config.volts
        strap_levels = [int(name[1:]) for name in config.strap_layers]
        stack_levels = [int(name[1:]) for name in config.stack_layers]
        target = getattr(config, "target_pct", None)
        values = dict(limit=volts * config.drop_limit_pct / 100.0,
                      target=None if target is None else volts * target / 100.0,
                      batch=config.batch, shortlist=config.batch, window=int(round(config.window_um * dbu)),
                      max_batches=getattr(config, "batches", cls.max_batches), link=int(link),
                      rail_metal=min(strap_levels + [level + 1 for level in stack_levels]),
                      rail_cut=min(stack_levels + strap_levels))
        values.update(overrides)
        return cls(**values)

    def line(self, combined, guarded=None):
        """Combined drop above which cells are hot, for drops of the standard cells in the model's order;
        guarded marks the cells of saturated hot spots, which do not set it."""
        if self.threshold is not None:
            return min(self.threshold, self.limit)
        combined = np.asarray(combined)
        open_cells = combined if guarded is None else combined[~guarded]
        if len(open_cells) == 0:
            return self.limit
        return min(self.share * float(open_cells.max()), self.limit)


def normal_cause(cause):
    try:
        return CAUSE_ALIASES[cause]
    except KeyError:
        raise SelectionError(f"unknown cause {cause!r} for a barred candidate") from None


def track_length(candidate, floor):
    use = getattr(candidate, "track_use", None) or {}
    return max(float(sum(use.values())), float(floor))


def raises(before, after, limit, tolerance, guarded=None):
    """True when after lifts the block's worst drop, lifts a cell across the limit, or lifts a guarded
    cell (one of a saturated hot spot).

    Cells already above the limit in hot spots still open are left to the objective's excess term, since
    almost every new strap draws some current past one of them."""
    if after.max() > before.max() + tolerance:
        return True
    lifted = after > before + tolerance
    if np.any(lifted & (after > limit) & (before <= limit)):
        return True
    return guarded is not None and bool(np.any(lifted & guarded))


def box_of(row):
    box = getattr(row, "box", None)
    if box is None:
        box = (row.x0, row.y0, row.x1, row.y1)
    return tuple(int(value) for value in box)


def negated(update):
    return Update(net=update.net, nodes=update.nodes, matrix=-update.matrix, key=update.key)


@dataclass
class LayerRule:
    direction: str
    pitch: int
    spacing: int
    eol_space: int = 0


@dataclass
class Rules:
    metals: dict
    cuts: dict

    @classmethod
    def from_meta(cls, meta):
        metals = {layer["name"]: LayerRule(layer["direction"], int(layer["pitch"]), int(layer["spacing"]),
                                           int(layer.get("eol_space", 0)))
                  for layer in meta["layers"]}
        cuts = {cut["name"]: (cut["below"], cut["above"]) for cut in meta["cuts"]}
        return cls(metals, cuts)


class ShapeIndex:
    """Shapes of a set of candidates, by metal layer, as arrays."""

    def __init__(self):
        self.items = {}
        self.cache = {}

    def add(self, index, shapes):
        for layer, box, wire in shapes:
            self.items.setdefault(layer, []).append((index, wire) + box)
            self.cache.pop(layer, None)

    def arrays(self, layer):
        if layer not in self.cache:
            items = np.asarray(self.items.get(layer, []), dtype=np.int64).reshape(-1, 6)
            self.cache[layer] = (items[:, 0], items[:, 1].astype(bool), items[:, 2:])
        return self.cache[layer]


def renumbered(candidate, base):
    """Moves a chosen candidate's new nodes to ids from base on, after the nodes of the metal chosen
    before it, so that later metal can land on them."""
    old = getattr(candidate, "base", None)
    if old is None or not getattr(candidate, "new_nodes", None):
        return 0
    shift = base - old
    if shift:
        candidate.edges = [(a + shift if a >= old else a, b + shift if b >= old else b, g)
                           for a, b, g in candidate.edges]
        candidate.base = base
    return len(candidate.new_nodes)


class Geometry:
    """Spacing conflicts of a candidate's shapes with chosen candidates, and neighbours on adjacent
    tracks within a batch.

    Each candidate is checked only against existing metal when it is made, so two candidates can
    still collide with each other.  A conflict with a chosen candidate bars a candidate for good; a
    conflict or a neighbour within the batch holds it until the next batch."""

    def __init__(self, candidates, rules):
        self.rules = rules
        self.shapes = []
        self.by_layer = []
        self.ids = []
        self.joins = []
        self.extend(candidates)

    def extend(self, candidates):
        candidates = list(candidates)
        self.ids += [getattr(c, "id", None) for c in candidates]
        self.joins += [set(getattr(c, "joins", ())) for c in candidates]
        fresh = list(self.candidates_shapes(candidates, rules=self.rules))
        self.shapes += fresh
        for shapes in fresh:
            grouped = {}
            for layer, box, wire in shapes:
                grouped.setdefault(layer, []).append(box + (wire,))
            self.by_layer.append({layer: np.asarray(rows, dtype=np.int64) for layer, rows in grouped.items()})

    def index(self, indices=()):
        found = ShapeIndex()
        for index in indices:
            self.add(found, index)
        return found

    def add(self, found, index):
        found.add(index, self.shapes[index])

    def against(self, found, index):
        """The closest relation of the candidate to the shapes in an index: conflict, neighbour or None."""
        closest = None
        for layer, rows in self.by_layer[index].items():
            owners, wires, boxes = found.arrays(layer)
            if len(owners) == 0:
                continue
            rule = self.rules.metals[layer]
            mine = rows[:, :4]

            # only shapes within a pitch of the candidate's extent can conflict or neighbour it
            reach = max(rule.pitch, rule.spacing, rule.eol_space)
            near = np.flatnonzero((boxes[:, 0] <= mine[:, 2].max() + reach) & (boxes[:, 2] >= mine[:, 0].min() - reach) &
                                  (boxes[:, 1] <= mine[:, 3].max() + reach) & (boxes[:, 3] >= mine[:, 1].min() - reach))
            if len(near) == 0:
                continue
            owners, wires, boxes = owners[near], wires[near], boxes[near]

            # metal that the candidate lands on is judged by the legality gate, which knows nets
            if self.joins[index]:
                keep = np.array([self.ids[owner] not in self.joins[index] for owner in owners.tolist()], dtype=bool)
                owners, wires, boxes = owners[keep], wires[keep], boxes[keep]
                if len(owners) == 0:
                    continue
            gap_x = np.maximum(boxes[None, :, 0] - mine[:, None, 2], mine[:, None, 0] - boxes[None, :, 2])
            gap_y = np.maximum(boxes[None, :, 1] - mine[:, None, 3], mine[:, None, 1] - boxes[None, :, 3])
            side, end = (gap_x, gap_y) if rule.direction == "V" else (gap_y, gap_x)
            end_space = max(rule.spacing, rule.eol_space)
            other = (owners != index)[None, :]
            conflict = ((side < 0) & (end < 0)) | ((end < 0) & (side < rule.spacing)) | \
                       ((side < 0) & (end < end_space)) | \
                       ((side >= 0) & (end >= 0) & (side ** 2 + end ** 2 < rule.spacing ** 2))
            if np.any(conflict & other):
                return "conflict"
            both = rows[:, 4:5].astype(bool) & wires[None, :]
            if np.any(both & other & (side <= rule.pitch) & (end <= rule.pitch)):
                closest = "neighbour"
        return closest

    @staticmethod
    def candidates_shapes(candidates, rules):
        """(metal layer, box, is wire) of every candidate, from its metal list where it has one."""
        for candidate in candidates:
            wires = [row for row in candidate.rows if row.kind == "wire"]
            found = [(row.layer, box_of(row), True) for row in wires]
            metal = getattr(candidate, "metal", None)
            if metal:
                wire_boxes = {(layer, box) for layer, box, _ in found}
                found += [(layer, tuple(int(v) for v in box), False) for layer, box in metal
                          if (layer, tuple(int(v) for v in box)) not in wire_boxes]
            else:
                for row in candidate.rows:
                    if row.kind == "wire":
                        continue
                    if row.kind != "via":
                        raise SelectionError(f"candidate {candidate.id}: unknown row kind {row.kind!r}")
                    if row.layer not in rules.cuts:
                        raise SelectionError(f"candidate {candidate.id}: unknown cut layer {row.layer}")
                    for layer in rules.cuts[row.layer]:
                        found.append((layer, box_of(row), False))
            for layer, _, _ in found:
                if layer not in rules.metals:
                    raise SelectionError(f"candidate {candidate.id}: unknown metal layer {layer}")
            yield found

def extents(shapes):
    """Bounding box of each candidate's shapes, and whether it has any."""
    boxes = np.zeros((len(shapes), 4), dtype=np.int64)
    valid = np.zeros(len(shapes), dtype=bool)
    for index, found in enumerate(shapes):
        if found:
            rows = np.asarray([box for _, box, _ in found], dtype=np.int64)
            boxes[index] = (rows[:, 0].min(), rows[:, 1].min(), rows[:, 2].max(), rows[:, 3].max())
            valid[index] = True
    return boxes, valid


def places(model):
    """(x, y) of every instance in dbu: the mean of its load nodes on the VDD grid."""
    graph = model.graphs["power"]
    count = len(model.inst_kind)
    loads = np.maximum(np.bincount(graph.load_inst, minlength=count), 1)
    x = np.bincount(graph.load_inst, weights=graph.node_x[graph.load_node], minlength=count) / loads
    y = np.bincount(graph.load_inst, weights=graph.node_y[graph.load_node], minlength=count) / loads
    return x, y


@dataclass
class HotspotState:
    hotspot: object
    positions: np.ndarray
    own: list = field(default_factory=list)
    status: str = "active"
    taken: list = field(default_factory=list)
    rejected: Counter = field(default_factory=Counter)
    after: float = 0.0
    reason: str = "-"
    ending: str = ""
    generated: tuple = None
    drawn: int = 0

    @property
    def id(self):
        return self.hotspot.id


@dataclass
class Result:
    start: DropModel
    model: DropModel
    taken: list
    batches: list
    states: list
    rejected: Counter
    regenerated: list = field(default_factory=list)
    made: list = field(default_factory=list)
    stop: str = ""
    gains: list = field(default_factory=list)
    drawn: list = field(default_factory=list)
    positions: tuple = None
    line: float = None
    remodels: list = field(default_factory=list)
    # seconds of each step of each batch: {batch: {step: seconds}}
    phases: dict = field(default_factory=dict)

    def compound_taken(self):
        """Taken straps that carry their own stacks down to the rails."""
        return [c for c in self.taken if getattr(c, "compound", False)]

    def joining_taken(self):
        """Taken candidates that land on metal chosen in an earlier batch."""
        return [c for c in self.taken if getattr(c, "joins", ())]


class Selection:
    """Batch selection of candidates against the drop model, worst hot spot first."""

    def __init__(self, model, hotspots, candidates, settings, rules, gates=None, preselected=(), regenerate=None,
                 generate=None, positions=None, remodel=None):
        self.start = model
        self.settings = settings
        self.regenerate = regenerate
        self.generate = generate
        self.min_gain = settings.min_gain_share * float(model.cell_drops().combined.max(initial=0.0))
        self.remodel = remodel
        self.deltas = {}
        # with a rebuilt model behind it, each update is formed exactly on the start's own network
        start = getattr(remodel, "start", None)
        self.reducer = start() if start is not None else model
        self.remodels = []
        self.phases = {}
        self.batch_number = 0
        self.left_out = []
        self.leave_out_s = 0.0
        self.node_count = {net: graph.node_count for net, graph in model.graphs.items()}
        self.committed = []
        self.regenerated = []
        self.made = []
        self.gains = []
        self.drawn = []
        self.candidates = list(candidates)
        self.gates = dict(gates or {})
        self.wants_chosen = {}
        for cause, gate in self.gates.items():
            normal_cause(cause)
            self.wants_chosen[cause] = len(inspect.signature(gate.allows).parameters) >= 2
        ids = [c.id for c in self.candidates]
        if len(set(ids)) != len(ids):
            raise SelectionError("candidate ids are not unique")
        # whether each update is exact on the grid that the next batch is ranked on
        provisional = getattr(self.reducer, "provisional", None)
        if provisional is not None:
            # an exact update is formed once its candidate is scored, since forming all of them took most of the
            # selection's time on a block with many candidates
            self.updates = [provisional(c) for c in self.candidates]
            self.exact = np.zeros(len(self.candidates), dtype=bool)
        else:
            self.updates = self.formed(self.candidates)
            self.exact = np.ones(len(self.candidates), dtype=bool)
        self.tracks = np.array([track_length(c, settings.track_floor) for c in self.candidates])
        self.geometry = Geometry(self.candidates, rules)
        self.extent = extents(self.geometry.shapes)
        self.family = []
        self.siblings = {}
        self.primary = {}
        self.group(self.candidates)

        position = np.full(len(model.inst_kind), -1, dtype=np.int64)
        position[model.cells] = np.arange(len(model.cells))
        self.position = position
        self.x, self.y = places(model) if positions is None else (np.asarray(positions[0]), np.asarray(positions[1]))
        self.states = []
        by_id = {}
        for hotspot in hotspots:
            positions = position[np.asarray(hotspot.cells, dtype=np.int64)]
            if np.any(positions < 0):
                raise SelectionError(f"{hotspot.name}: lists an instance that is not a standard cell")
            state = HotspotState(hotspot=hotspot, positions=positions, generated=self.window(hotspot.box))
            self.states.append(state)
            by_id[hotspot.id] = state
        self.next_id = max([state.id for state in self.states], default=0) + 1
        self.owner = []
        for index, candidate in enumerate(self.candidates):
            state = by_id.get(getattr(candidate, "hotspot", None))
            self.owner.append(state)
            if state is not None:
                state.own.append(index)

        self.unavailable = np.zeros(len(self.candidates), dtype=bool)
        self.chosen = np.zeros(len(self.candidates), dtype=bool)
        self.rejected = Counter()

        # replayed rows enter as candidates already taken on the unedited start
        index_of = {c.id: i for i, c in enumerate(self.candidates)}
        missing = [key for key in preselected if key not in index_of]
        if missing:
            raise SelectionError(f"preselected candidates {missing[:5]} are not in the candidate list")
        self.preselected = [index_of[key] for key in preselected]
        self.placed = self.geometry.index()
        self.commit(self.preselected)
        for index in self.preselected:
            self.chosen[index] = True
            self.geometry.add(self.placed, index)
            cause = self.admit(index, [])
            if cause is not None:
                raise SelectionError(f"preselected candidate {self.candidates[index].id} is refused ({cause})")
            owner = self.owner[index]
            if owner is not None:
                owner.taken.append(self.candidates[index].id)

    def group(self, fresh):
        """Variants of one strap (with all its stacks, the nearest only, none) form a family."""
        for candidate in fresh:
            key = getattr(candidate, "family", None)
            self.family.append(key)
            if key is not None:
                index = len(self.family) - 1
                self.siblings.setdefault(key, []).append(index)
                lead = self.primary.get(key)
                if lead is None or getattr(candidate, "stacks", 0) > getattr(self.candidates[lead], "stacks", 0):
                    self.primary[key] = index

    def leads(self, index):
        """Whether the candidate is ranked on its own: the variant of a strap with the most stacks, or any
        variant once that one is out. The others are scored beside it and taken in its place only where
        they gain more or it is refused, so that a cheap variant never pushes another strap off the
        shortlist."""
        key = self.family[index]
        if key is None:
            return True
        lead = self.primary[key]
        return index == lead or bool(self.unavailable[lead] or self.chosen[lead])

    def relatives(self, indices):
        """Open variants of the given candidates' straps that are not among them."""
        present = set(indices)
        found = []
        for index in indices:
            key = self.family[index]
            for other in self.siblings.get(key, ()) if key is not None else ():
                if other not in present and not (self.unavailable[other] or self.chosen[other]):
                    present.add(other)
                    found.append(other)
        return [index for index in found if self.feasible(index)]

    def by_family(self, order, scores):
        """The order with each strap's variant of the largest overall gain at the place of the strap's
        first variant. The other variants stay at their own places, where they are tried only if that one
        was refused, since taking it holds them off."""
        result = []
        best = {}
        for index in order:
            key = self.family[index]
            if key is None:
                result.append(index)
                continue
            if key not in best:
                members = [other for other in self.siblings[key] if other in scores and scores[other][0]
                           and scores[other][1] > 0]
                best[key] = max(members, key=lambda other: scores[other][1]) if members else index
                result.append(best[key])
            if index != best[key]:
                result.append(index)
        return result

    def commit(self, indices):
        """Numbers the new nodes of chosen candidates after those of the grid and of earlier choices."""
        for index in indices:
            candidate = self.candidates[index]
            self.node_count[candidate.net] += renumbered(candidate, self.node_count[candidate.net])
            self.committed.append(index)

    def add(self, fresh, again=True):
        """Adds candidates made during selection to the pool, with their updates, shapes and hot spots:
        made again against chosen metal, or made for hot spots drawn during selection."""
        fresh = list(fresh)
        if not fresh:
            return
        known = {c.id for c in self.candidates}
        ids = [c.id for c in fresh]
        if len(set(ids)) != len(ids) or known & set(ids):
            raise SelectionError("regenerated candidate ids are not unique")
        first = len(self.candidates)
        self.candidates += fresh
        provisional = getattr(self.reducer, "provisional", None)
        if provisional is not None:
            # exact updates of candidates made during selection are formed once they are scored
            self.updates += [provisional(c) for c in fresh]
            self.exact = np.concatenate([self.exact, np.zeros(len(fresh), dtype=bool)])
        else:
            self.updates += self.formed(fresh)
            self.exact = np.concatenate([self.exact, np.ones(len(fresh), dtype=bool)])
        self.tracks = np.concatenate([self.tracks, [track_length(c, self.settings.track_floor) for c in fresh]])
        self.geometry.extend(fresh)
        boxes, valid = extents(self.geometry.shapes[first:])
        self.extent = (np.concatenate([self.extent[0], boxes]), np.concatenate([self.extent[1], valid]))
        self.group(fresh)
        by_id = {state.id: state for state in self.states}
        for index, candidate in enumerate(fresh, start=first):
            state = by_id.get(getattr(candidate, "hotspot", None))
            self.owner.append(state)
            if state is not None:
                state.own.append(index)
        self.unavailable = np.concatenate([self.unavailable, np.zeros(len(fresh), dtype=bool)])
        self.chosen = np.concatenate([self.chosen, np.zeros(len(fresh), dtype=bool)])
        if again:
            self.regenerated += ids
        else:
            self.made += ids

    def focus(self, combined):
        """(x, y) in dbu of each open hot spot's worst cell, from the load nodes of the VDD grid."""
        graph = self.start.graphs["power"]
        found = {}
        for state in self.states:
            if state.status != "active":
                continue
            cell = int(self.start.cells[state.positions[np.argmax(combined[state.positions])]])
            nodes = graph.load_node[graph.load_inst == cell]
            if len(nodes):
                found[state.id] = (int(np.mean(graph.node_x[nodes])), int(np.mean(graph.node_y[nodes])))
        return found

    @contextmanager
    def phase(self, name):
        """Adds the seconds of one step of the current batch to its figures."""
        began = time.monotonic()
        try:
            yield
        finally:
            steps = self.phases.setdefault(self.batch_number, {})
            steps[name] = steps.get(name, 0.0) + time.monotonic() - began

    def lap(self, name, began):
        """Adds the seconds since began to one step of the current batch, and returns the time now."""
        now = time.monotonic()
        steps = self.phases.setdefault(self.batch_number, {})
        steps[name] = steps.get(name, 0.0) + now - began
        return now

    def past_deadline(self):
        return self.settings.deadline is not None and time.monotonic() > self.settings.deadline

    def stop_at_deadline(self, number):
        for state in self.states:
            if state.status == "active":
                state.status = "stopped"
        log.warning("selection stopped at its time limit after %d batches", number - 1)

    def grown(self):
        """The start with every chosen candidate, keeping the new nodes that a candidate of the pool lands
        on, so that the pool's updates act on nodes of the model."""
        start_count = {net: graph.node_count for net, graph in self.start.graphs.items()}
        landed = set()
        for candidate, update in zip(self.candidates, self.updates):
            landed.update(int(node) for node in update.nodes if node >= start_count[update.net])
        chosen = [self.candidates[i] for i in self.committed]
        return self.start.extended([self.start.reduce(c, keep=landed) for c in chosen])

    def rebuilt(self, updated, number, taken):
        """The model built again from every shape chosen so far, in place of the updated one, with the update of
        each open candidate formed again on its nodes. The callback's figures are kept for each batch."""
        began = time.monotonic()
        model, figures = self.remodel(updated, [self.candidates[i] for i in self.committed])
        # an update far from every change of the grid keeps its conductances and takes the new node numbers
        carry = getattr(model, "carry", None)
        if carry is not None:
            model.follow(self.reducer)
        self.reducer = model
        again = []
        renumbered = getattr(model, "renumbered", None)
        for index in np.flatnonzero(~(self.unavailable | self.chosen)).tolist():
            candidate = self.candidates[index]
            carried = carry(candidate, self.updates[index]) if carry is not None else None
            if carried is not None:
                self.updates[index] = carried
                continue
            # an update whose grid changed ranks the candidate with its old conductances until it is scored
            stale = renumbered(candidate, self.updates[index]) if renumbered is not None else None
            if stale is not None:
                self.updates[index] = stale
                self.exact[index] = False
            else:
                again.append(index)
        provisional = getattr(model, "provisional", None)
        for index in again:
            if provisional is not None:
                self.updates[index] = provisional(self.candidates[index])
                self.exact[index] = False
            else:
                self.updates[index] = model.reduce(self.candidates[index])
        seconds = time.monotonic() - began
        self.remodels.append(dict(figures, batch=number, taken=taken, groups=len(self.committed), seconds=seconds,
                                  left_out=self.left_out, leave_out_s=self.leave_out_s))
        self.left_out = []
        self.leave_out_s = 0.0
        log.info("batch %d: model rebuilt from %d chosen groups in %.1f s; the updated model lay %.3f%% (VDD) and "
                 "%.3f%% (VSS) of the worst drop from it", number, len(self.committed), seconds,
                 figures["power"]["pct"], figures["ground"]["pct"])
        return model

    def objective(self, positions):
        s = self.settings
        return Objective(cells=positions, limit=s.limit, temperature=s.temperature,
                         excess_weight=s.excess_weight)

    def reject(self, index, cause):
        self.unavailable[index] = True
        self.rejected[cause] += 1
        owner = self.owner[index]
        if owner is not None:
            owner.rejected[cause] += 1

    def mark(self, combined):
        """Each hot spot's worst cell now, and fixed or active for those still open by the line that the
        drops give."""
        line = self.settings.line(combined, self.guarded())
        for state in self.states:
            worst = float(combined[state.positions].max())
            state.after = worst
            if state.status in ("active", "fixed"):
                state.status = "fixed" if worst <= line else "active"

    def window(self, box, part=2):
        """The box grown by a part of the candidate window on each side: half, the window that candidates are
        made in."""
        grow = self.settings.window // part
        return (box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow)

    def near(self, state):
        """Candidates of a hot spot: those made for it and every other whose shapes reach its window."""
        x0, y0, x1, y1 = self.window(state.hotspot.box)
        boxes, valid = self.extent
        reach = np.flatnonzero(valid & (boxes[:, 0] <= x1) & (boxes[:, 2] >= x0) & (boxes[:, 1] <= y1) &
                               (boxes[:, 3] >= y0))
        return sorted(set(state.own) | set(reach.tolist()))

    def covering(self, box):
        """A window that candidates were made in and that holds the box grown by a quarter window, or None."""
        x0, y0, x1, y1 = self.window(box, 4)
        for state in self.states:
            if state.generated is None:
                continue
            g0, g1, g2, g3 = state.generated
            if g0 <= x0 and g1 <= y0 and x1 <= g2 and y1 <= g3:
                return state.generated
        return None

    def draw(self, model, number):
        """Hot spots drawn again from the model before a batch.

        Cells of saturated hot spots stay with them and set no line.  A cluster that holds cells of an
        open hot spot extends it, and any other cluster is a new hot spot.  A new or grown hot spot whose
        box lies within a quarter window of the edge of every window that candidates were made in is
        handed to generate.  Returns the model, grown where new candidates land on chosen metal."""
        s = self.settings
        combined = model.cell_drops().combined
        guarded = self.guarded()
        line = s.line(combined, guarded)
        cells = self.start.cells
        owner = np.full(len(cells), -1, dtype=np.int64)
        for number_of_state, state in enumerate(self.states):
            owner[state.positions] = number_of_state
        drops = model.instance_drops()
        hot = cells[~guarded & (combined > line)]
        clusters = find_hotspots(hot, self.x, self.y, drops.vdd, drops.vss, line, s.link)

        touched, fresh, grown = set(), [], []
        for cluster in clusters:
            members = self.position[np.asarray(cluster.cells, dtype=np.int64)]
            known = [int(k) for k in owner[members] if k >= 0]
            if not known:
                cluster.id = self.next_id
                self.next_id += 1
                state = HotspotState(hotspot=cluster, positions=np.sort(members), generated=self.covering(cluster.box),
                                     drawn=number)
                self.states.append(state)
                owner[members] = len(self.states) - 1
                touched.add(len(self.states) - 1)
                if state.generated is None:
                    state.generated = self.window(cluster.box)
                    fresh.append(state)
                continue
            number_of_state = Counter(known).most_common(1)[0][0]
            state = self.states[number_of_state]
            touched.add(number_of_state)
            extra = members[owner[members] < 0]
            if len(extra):
                owner[extra] = number_of_state
                state.positions = np.union1d(state.positions, extra)
                hotspot = state.hotspot
                hotspot.cells = cells[state.positions]
                hotspot.box = (int(self.x[hotspot.cells].min()), int(self.y[hotspot.cells].min()),
                               int(self.x[hotspot.cells].max()), int(self.y[hotspot.cells].max()))
                covered = self.covering(hotspot.box)
                if covered is None:
                    state.generated = self.window(hotspot.box)
                    grown.append(state)
                else:
                    state.generated = covered
            state.hotspot.worst_cell = int(cells[state.positions[np.argmax(combined[state.positions])]])
            if state.status == "fixed":
                state.status = "active"
        for number_of_state, state in enumerate(self.states):
            if state.status == "active" and number_of_state not in touched:
                state.status = "fixed"
            state.after = float(combined[state.positions].max())

        active = sum(1 for state in self.states if state.status == "active")
        new = sum(1 for state in self.states if state.drawn == number)
        self.drawn.append((number, line, active, new))
        log.info("batch %d: %d hot spots open above %.2f mV, %d of them new; candidates made for %d new and %d grown",
                 number, active, line * 1e3, new, len(fresh), len(grown))
        if self.generate is None or not (fresh or grown):
            return model
        count = len(self.candidates)
        self.add(self.generate([state.hotspot for state in fresh + grown]) or [], again=False)
        log.info("batch %d: %d candidates made for new or grown hot spots", number, len(self.candidates) - count)
        # a rebuilt model holds the chosen metal, so candidates that land on it were reduced onto it
        if self.remodel is None and any(getattr(c, "joins", ()) for c in self.candidates[count:]):
            return self.grown()
        return model

    def score(self, model, combined, indices, objective, chunk=SCORE_CHUNK):
        """Exact effect of each candidate alone: (valid, gain on the objective, gain at its hot spot's worst
        cell).  The worst cell is the one before the candidate, so a candidate that lowers it counts even
        where a neighbour of equal drop is left as the new worst.  Candidates are scored in chunks in the
        given order, and once the deadline has passed the rest are left unscored, so that a batch over many
        candidates ends near the selection's time limit with what was scored."""
        scores = {}
        indices = list(indices)
        for first in range(0, len(indices), chunk):
            if first and self.past_deadline():
                log.warning("scoring stopped at the time limit with %d of %d candidates scored", first, len(indices))
                break
            scores.update(self._score(model, combined, indices[first:first + chunk], objective))
        return scores

    def _score(self, model, combined, indices, objective):
        guarded = self.guarded()
        scores = {}
        self.ready(indices)
        deltas = model.exact_cell_deltas([self.updates[i] for i in indices])
        before = objective.value(combined)
        for index, delta in zip(indices, deltas):
            after = combined + delta
            valid = not raises(combined, after, self.settings.limit, self.settings.tolerance, guarded)
            gain = before - objective.value(after)
            owner = self.owner[index]
            own_gain = 0.0
            if owner is not None:
                worst = owner.positions[np.argmax(combined[owner.positions])]
                own_gain = float(combined[worst] - after[worst])
            scores[index] = (valid, gain, own_gain)
            self.deltas[index] = delta
        return scores

    def guarded(self):
        """Cells of hot spots that left the objective above the threshold (saturated or out of
        candidates), which stay in the model as limits."""
        mask = np.zeros(len(self.start.cells), dtype=bool)
        for state in self.states:
            if state.status in ("saturated", "exhausted"):
                mask[state.positions] = True
        return mask

    def admit(self, index, batch):
        """Offers the candidate to every gate; a gate that allows it may book it, and is released if a
        later gate refuses.  A gate whose allows takes two arguments also gets the chosen candidates."""
        candidate = self.candidates[index]
        chosen = None
        booked = []
        for cause, gate in self.gates.items():
            if self.wants_chosen[cause]:
                if chosen is None:
                    chosen = [self.candidates[i] for i in np.flatnonzero(self.chosen)] + \
                             [self.candidates[i] for i in batch]
                verdict = gate.allows(candidate, chosen)
            else:
                verdict = gate.allows(candidate)
            if isinstance(verdict, tuple):
                verdict = verdict[0]
            if verdict:
                booked.append(gate)
                continue
            for other in booked:
                if hasattr(other, "release"):
                    other.release(candidate)
            found = gate.reason(candidate) if hasattr(gate, "reason") else None
            return normal_cause(found or cause)
        return None

    def release(self, index):
        for gate in self.gates.values():
            if hasattr(gate, "release"):
                gate.release(self.candidates[index])

    def useful(self, order, scores, worst=None):
        """Scored candidates of the order that lower a hot spot's worst cell: the given cell, or that of the hot spot
        each was made for. A hot spot drawn inside a window already made in takes the candidates made there, so
        each is judged at the cell of the hot spot that it is tried for."""
        floor = self.settings.gain_floor
        if worst is None:
            return [i for i in order if i in scores and scores[i][0] and scores[i][2] >= floor]
        return [i for i in order if i in scores and scores[i][0] and -self.deltas[i][worst] >= floor]

    def worst_of(self, state, combined):
        return state.positions[np.argmax(combined[state.positions])]

    def feasible(self, index):
        """Whether the candidate still fits beside the chosen ones and passes every gate.  A refusal
        stands for good, since the chosen set only grows, so it is asked before the costly exact
        scoring."""
        if self.unavailable[index] or self.chosen[index]:
            return False
        if self.geometry.against(self.placed, index) == "conflict":
            self.reject(index, "conflict")
            return False
        cause = self.admit(index, [])
        if cause is not None:
            self.reject(index, cause)
            return False
        self.release(index)
        return True

    def spread(self, order, count, spread, members):
        """Up to count candidates of the order that clash neither with a chosen candidate nor with one
        already in the spread, so that the shortlist can fill a batch; the others stay open."""
        found = []
        for index in order:
            if len(found) >= count:
                break
            if self.unavailable[index] or self.chosen[index] or index in members:
                continue
            if self.geometry.against(spread, index) is not None or not self.feasible(index):
                continue
            found.append(index)
            members.add(index)
            self.geometry.add(spread, index)
        return found

    def pick(self, order, batch, held):
        for index in order:
            if len(batch) >= self.settings.batch:
                return
            if index in batch or self.unavailable[index]:
                continue
            if self.geometry.against(self.placed, index) == "conflict":
                self.reject(index, "conflict")
                continue

            # the move-and-fix rule for pads (Power Grid Verification and Optimization, section 5.1.2.1):
            # neighbours of a taken candidate wait for the next batch, when the drop is solved again
            if self.geometry.against(held, index) is not None:
                continue
            cause = self.admit(index, batch)
            if cause is not None:
                self.reject(index, cause)
                continue
            batch.append(index)
            self.geometry.add(held, index)

    def settle(self, model, combined, batch):
        """Refactor with the batch and compare every cell with its figure before the batch.  Where a
        cell rose that must not, the candidates that lift it, each against the batch without it, are
        backed out and the batch is solved again."""
        s = self.settings
        accepted = list(batch)
        confirmed = False
        passes = 0
        guarded = self.guarded()
        while True:
            trial = model.extended(self.together(model, accepted))
            after = trial.cell_drops().combined
            if accepted and raises(combined, after, s.limit, s.tolerance, guarded):
                deltas = trial.exact_cell_deltas([negated(self.updates[i]) for i in accepted])
                offenders = [i for i, delta in zip(accepted, deltas)
                             if raises(after + delta, after, s.limit, s.tolerance, guarded)]
                if not offenders:
                    worst = [float((after + delta).max()) for delta in deltas]
                    offenders = [accepted[int(np.argmin(worst))]]
                for index in offenders:
                    accepted.remove(index)
                    self.release(index)
                    self.reject(index, "limit")
                continue
            if not confirmed:
                confirmed = True
                dropped = self.confirm(accepted)
                if dropped:
                    for index in dropped:
                        accepted.remove(index)
                        self.release(index)
                        self.reject(index, "slack-budget")
                    continue
            if self.remodel is not None and accepted and passes < LEAVE_OUT_PASSES:
                passes += 1
                began = time.monotonic()
                index = self.worse_when_built(trial, accepted)
                self.leave_out_s += time.monotonic() - began
                if index is not None:
                    self.left_out.append(self.candidates[index].id)
                    accepted.remove(index)
                    self.release(index)
                    self.reject(index, "limit")
                    continue
            return trial, accepted

    def ready(self, indices):
        """Forms the exact update of every candidate among indices whose update is not exact yet."""
        again = [index for index in indices if not self.exact[index]]
        if again:
            for index, update in zip(again, self.formed([self.candidates[i] for i in again])):
                self.updates[index] = update
            self.exact[again] = True

    def formed(self, candidates):
        """Updates of candidates on the model that the next batch is ranked on."""
        many = getattr(self.reducer, "reduce_all", None)
        if many is not None:
            return many(candidates)
        return [self.reducer.reduce(c) for c in candidates]

    def together(self, model, indices):
        """Updates of a batch taken together: one exact update of each net where the model is the grid that the
        updates were formed on, since metal of one candidate can move the nodes that another lands on."""
        joint = getattr(self.reducer, "reduce_set", None)
        if joint is not None and indices and not model.updates and \
                all(model.graphs[net] is self.reducer.graphs[net] for net in model.graphs):
            found = joint([self.candidates[i] for i in indices])
            if found is not None:
                return found
        return [self.updates[i] for i in indices]

    def worse_when_built(self, trial, accepted):
        """A candidate of the batch that the rebuilt model shows raising its worst standard cell, or None.

        Where the rebuilt model's worst cell reads more than 1% above the updated model, up to LEAVE_OUT_TRIES
        candidates of the batch within the window of the cell are each left out of a rebuild, those with a V2 on
        the cell's own rail of their net first, then the nearest. The one whose leave-out lowers the worst cell
        the most is returned, where it lowers it by more than 0.1%."""
        s = self.settings
        chosen = [self.candidates[i] for i in self.committed]
        batch = {index: self.candidates[index] for index in accepted}
        built = self.remodel(trial, chosen + list(batch.values()))[0].cell_drops().combined
        updated = trial.cell_drops().combined
        position = int(np.argmax(built))
        worst = float(built[position])
        if worst - float(updated[position]) <= 0.01 * worst:
            return None

        # the cell's place and its rails, from its load nodes on each net
        cell = int(self.start.cells[position])
        rails = {}
        for net, graph in self.start.graphs.items():
            rails[net] = set(graph.node_y[graph.load_node[graph.load_inst == cell]].tolist())
        graph = self.start.graphs["power"]
        nodes = graph.load_node[graph.load_inst == cell]
        x, y = float(np.mean(graph.node_x[nodes])), float(np.mean(graph.node_y[nodes]))

        def order(index):
            candidate = batch[index]
            boxes = [box_of(row) for row in candidate.rows]
            distance = min((max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0.0) for box in boxes),
                           default=float("inf"))
            on_rail = any(row.kind == "via" and row.layer == "V2" and (box[1] + box[3]) // 2 in rails[candidate.net]
                          for row, box in zip(candidate.rows, boxes))
            return (not on_rail, distance)

        tried = sorted((index for index in accepted if order(index)[1] <= s.window), key=order)[:LEAVE_OUT_TRIES]
        sets = [chosen + [candidate for other, candidate in batch.items() if other != index] for index in tried]
        many = getattr(self.remodel, "many", None)
        models = many(sets) if many is not None else [self.remodel(trial, rest)[0] for rest in sets]
        best = None
        for index, model in zip(tried, models):
            figure = float(model.cell_drops().combined.max())
            if best is None or figure < best[0]:
                best = (figure, index)
        if best is None or worst - best[0] <= 0.001 * worst:
            return None
        log.info("batch candidate %s left out: the rebuilt model's worst standard cell (instance %d) reads %.3f mV "
                 "with it, %.3f mV updated and %.3f mV without it", batch[best[1]].id, cell, worst * 1e3,
                 float(updated[position]) * 1e3, best[0] * 1e3)
        return best[1]

    def confirm(self, accepted):
        """Candidates that a gate's incremental check (the timer's, for the timing guard) refuses."""
        dropped = []
        for gate in self.gates.values():
            if not hasattr(gate, "confirm"):
                continue
            kept = {c.id for c in gate.confirm([self.candidates[i] for i in accepted])}
            dropped += [i for i in accepted if self.candidates[i].id not in kept and i not in dropped]
        return dropped

    def run(self):
        s = self.settings
        model = self.grown()
        if self.regenerate is not None and self.preselected:
            self.add(self.regenerate([self.candidates[i] for i in self.preselected],
                                     self.focus(model.cell_drops().combined)) or [])
            model = self.grown()
        if self.remodel is not None and self.preselected:
            model = self.rebuilt(model, 0, len(self.preselected))
        taken = list(self.preselected)
        batches = []
        stop = ""

        # replayed rows are batch zero: the stop test starts from the model that holds them
        low = 0
        began = last = None
        for number in range(1, s.max_batches + 1):
            # a batch is begun only where one as long as the last still ends by the deadline, since drawing hot
            # spots and making their candidates can take minutes at full size
            now = time.monotonic()
            if began is not None:
                last = now - began
            began = now
            self.batch_number = number
            if s.deadline is not None and (now > s.deadline or (last is not None and now + last > s.deadline)):
                self.stop_at_deadline(number)
                stop = "time-limit"
                break
            with self.phase("draw"):
                model = self.draw(model, number)
            if s.deadline is not None and time.monotonic() > s.deadline:
                self.stop_at_deadline(number)
                stop = "time-limit"
                break
            combined = model.cell_drops().combined
            active = [state for state in self.states if state.status == "active"]
            if not active:
                stop = "saturated"
                break
            guarded = self.guarded()
            if s.target is not None and combined[~guarded].max(initial=0.0) <= s.target:
                stop = "target"
                log.info("batch %d: the worst unsaturated cell is at the target of %.2f mV", number, s.target * 1e3)
                break
            positions = np.unique(np.concatenate([state.positions for state in active]))
            objective = self.objective(positions)
            with self.phase("first-order"):
                adjoint = model.adjoint(objective.gradient(combined))
                open_indices = np.flatnonzero(~(self.unavailable | self.chosen))
                gain = {i: -model.first_order(self.updates[i], adjoint) for i in open_indices}

            # shortlist: each hot spot's own best for its worst cell, then the best for the whole objective
            shortlist = []
            self.deltas = {}
            spread = self.geometry.index()
            members = set()
            own_order = {}
            step = time.monotonic()
            for state in active:
                own_open = [i for i in self.near(state)
                            if not (self.unavailable[i] or self.chosen[i]) and self.leads(i)]
                if not own_open:
                    state.status = "exhausted"
                    log.info("batch %d: %s out of candidates at %.2f mV", number, state.hotspot.name,
                             state.after * 1e3)
                    continue
                weight = np.zeros(len(combined))
                weight[state.positions[np.argmax(combined[state.positions])]] = 1.0
                own_adjoint = model.adjoint(weight)
                first = {i: -model.first_order(self.updates[i], own_adjoint) for i in own_open}

                # a single added edge changes a node by less than its first-order estimate, so a
                # candidate whose estimate is below the floor is not scored
                order = sorted((i for i in own_open if first[i] >= s.gain_floor),
                               key=lambda i: -first[i] / self.tracks[i])
                own_order[id(state)] = order
                shortlist += self.spread(order, s.per_hotspot, spread, members)
            ranked = sorted((i for i in open_indices if gain[i] > 0 and self.leads(i)),
                            key=lambda i: -gain[i] / self.tracks[i])
            shortlist += self.spread(ranked, s.shortlist, spread, members)
            shortlist += self.relatives(shortlist)
            step = self.lap("shortlist", step)
            scores = self.score(model, combined, shortlist, objective)
            step = self.lap("scoring", step)

            # saturation: score further own candidates before a hot spot is given up; a hot spot whose probe the
            # deadline cut short stays open, to be left for the time limit
            cut_short = set()
            for state in active:
                if state.status != "active":
                    continue
                order = own_order.get(id(state), [])
                worst = self.worst_of(state, combined)
                cut = False
                for _ in range(s.probe_rounds):
                    if self.useful(order, scores, worst):
                        break
                    rest = []
                    for index in order:
                        if len(rest) >= s.per_hotspot:
                            break
                        if index not in scores and self.feasible(index):
                            rest.append(index)
                    if not rest:
                        break
                    if self.past_deadline():
                        cut = True
                        cut_short.add(id(state))
                        break
                    scores.update(self.score(model, combined, rest, objective))
                if not self.useful(order, scores, worst) and not cut:
                    state.status = "saturated"
                    unscored = len([i for i in order if i not in scores])
                    log.info("batch %d: %s saturated at %.2f mV (%d candidates above the floor left unscored)",
                             number, state.hotspot.name, state.after * 1e3, unscored)

            step = self.lap("probing", step)
            unavailable = int(self.unavailable.sum())
            for index, (valid, _, _) in scores.items():
                if not valid:
                    self.reject(index, "limit")

            batch = []
            held = self.geometry.index()
            queues = []
            for state in active:
                if state.status == "active":
                    worst = self.worst_of(state, combined)
                    useful = [i for i in self.useful(own_order.get(id(state), []), scores, worst) if scores[i][1] > 0]
                    queues.append(self.by_family(sorted(useful, key=lambda i: self.deltas[i][worst] / self.tracks[i]),
                                                 scores))

            # each hot spot's candidates in turn, worst hot spot first, then the rest by overall gain
            for rank in range(max((len(queue) for queue in queues), default=0)):
                self.pick([queue[rank] for queue in queues if rank < len(queue)], batch, held)
            overall = sorted((i for i, (valid, g, _) in scores.items() if valid and g > s.gain_floor),
                             key=lambda i: -scores[i][1] / self.tracks[i])
            self.pick(self.by_family(overall, scores), batch, held)
            self.lap("pick", step)

            if not batch:
                statuses = [state.status for state in active]
                if statuses == ["active"] * len(active) and int(self.unavailable.sum()) == unavailable and \
                        not cut_short:
                    for state in active:
                        state.status = "saturated"
                    log.info("batch %d: nothing left to take for %d hot spots", number, len(active))
                continue

            with self.phase("settle"):
                model, accepted = self.settle(model, combined, batch)
                for gate in self.gates.values():
                    if hasattr(gate, "rebase"):
                        gate.rebase()
            for index in accepted:
                self.chosen[index] = True
                self.geometry.add(self.placed, index)
                owner = self.owner[index]
                if owner is not None:
                    owner.taken.append(self.candidates[index].id)
            taken.extend(accepted)
            batches.append([self.candidates[i].id for i in accepted])
            self.commit(accepted)
            if self.remodel is not None and accepted:
                with self.phase("rebuild"):
                    model = self.rebuilt(model, number, len(accepted))

            # the stop test leaves saturated cells out, so a hot spot given up is no gain
            combined_after = model.cell_drops().combined
            still_open = ~self.guarded()
            worst_before = float(combined[still_open].max(initial=0.0))
            worst_after = float(combined_after[still_open].max(initial=0.0))
            self.gains.append((number, worst_before, worst_after, len(accepted)))
            low = low + 1 if worst_before - worst_after < self.min_gain else 0
            valid = sum(1 for entry in scores.values() if entry[0])
            log.info("batch %d: %d scored, %d within the limits, %d taken, %d backed out, worst combined %.2f mV, "
                     "worst unsaturated %.2f mV; refused so far: %s", number, len(scores), valid, len(accepted),
                     len(batch) - len(accepted), combined_after.max() * 1e3, worst_after * 1e3,
                     ", ".join(f"{cause} {count}" for cause, count in sorted(self.rejected.items())))
            steps = self.phases.get(number, {})
            log.info("batch %d took %.1f s: %s", number, sum(steps.values()),
                     ", ".join(f"{name} {seconds:.1f} s" for name, seconds in steps.items()))
            if low >= 2:
                stop = "min-gain"
                log.info("batch %d: the second batch in a row below the minimum gain of %.3f mV", number,
                         self.min_gain * 1e3)
                break

            if self.regenerate is not None and accepted and number < s.max_batches:
                count = len(self.candidates)
                with self.phase("regenerate"):
                    self.add(self.regenerate([self.candidates[i] for i in accepted], self.focus(combined_after)) or [])
                # a rebuilt model holds the chosen metal, so candidates that land on it were reduced onto it
                if self.remodel is None and any(getattr(c, "joins", ()) for c in self.candidates[count:]):
                    model = self.grown()
                log.info("batch %d: %d candidates made again against the chosen metal", number,
                         len(self.candidates) - count)
        else:
            for state in self.states:
                if state.status == "active":
                    state.status = "saturated"
            stop = "batch-cap"
            log.warning("selection stopped at the batch cap of %d", s.max_batches)

        self.mark(model.cell_drops().combined)
        log.info("selection stopped (%s) after %d batches", stop, len(batches))
        return Result(start=self.start, model=model, taken=[self.candidates[i] for i in taken],
                      batches=batches, states=self.states, rejected=self.rejected, regenerated=self.regenerated,
                      made=self.made, stop=stop, gains=self.gains, drawn=self.drawn, positions=(self.x, self.y),
                      remodels=self.remodels, phases=self.phases)


def write_batches(path, result):
    """One row for each batch: the hot-spot line it was drawn at, the hot spots open and new, and the worst
    unsaturated cell before and after it.  A batch that found nothing to take has no figures after."""
    gains = {number: (before, after, taken) for number, before, after, taken in result.gains}
    lines = [f"#stopped: {STOPS[result.stop]}",
             "batch\tline_mv\topen\tnew\tworst_before_mv\tworst_after_mv\ttaken\tseconds\tsteps"]
    for number, line, active, new in result.drawn:
        before, after, taken = gains.get(number, (None, None, 0))
        figures = "-\t-" if before is None else f"{before * 1e3:.3f}\t{after * 1e3:.3f}"
        steps = (result.phases or {}).get(number, {})
        spent = ",".join(f"{name}={seconds:.1f}" for name, seconds in steps.items()) or "-"
        lines.append(f"{number}\t{line * 1e3:.3f}\t{active}\t{new}\t{figures}\t{taken}\t"
                     f"{sum(steps.values()):.1f}\t{spent}")
    Path(path).write_text("\n".join(lines) + "\n")


def leftover_reason(total, below, barred):
    """One reason for a hot spot left above the threshold.

    total and below are the worst cell's drop and the part of it across rails under the tool's
    layers; barred counts candidates in the hot spot's window refused for each cause."""
    if total > 0 and below >= 0.5 * total:
        return "below-tool-layers"
    counts = Counter()
    for cause, count in barred.items():
        counts[normal_cause(cause)] += int(count)
    best = max(CAUSE_ORDER, key=lambda cause: (counts[cause], -CAUSE_ORDER.index(cause)))
    if counts[best] > 0:
        return best
    return "no-free-track"


def assign_reasons(result, settings, barred=None, after=None):
    """Status and reason of every hot spot after selection, against the line that the drops after give
    (after, drops by instance, or else those of the result's model).

    Hot cells that no hot spot holds (cells lifted by a back-out, or above a line drawn after the last
    batch) form hot spots of their own, so that every cell above the line or the limit has a reason."""
    barred = barred or {}
    model = result.model
    cells = result.start.cells
    after = model.instance_drops() if after is None else after
    combined = after.combined[cells]
    guarded = np.zeros(len(cells), dtype=bool)
    held = np.zeros(len(cells), dtype=bool)
    for state in result.states:
        state.ending = state.ending or state.status
        held[state.positions] = True
        if state.ending in ("saturated", "exhausted"):
            guarded[state.positions] = True
    line = settings.line(combined, guarded)
    result.line = line

    hot = cells[~held & (combined > line)]
    if len(hot):
        x, y = result.positions if result.positions is not None else places(result.start)
        position = np.full(len(result.start.inst_kind), -1, dtype=np.int64)
        position[cells] = np.arange(len(cells))
        number = max([state.id for state in result.states], default=0) + 1
        for cluster in find_hotspots(hot, x, y, after.vdd, after.vss, line, settings.link):
            cluster.id = number
            number += 1
            result.states.append(HotspotState(hotspot=cluster, positions=position[cluster.cells],
                                              drawn=-1, ending="unworked"))

    fixed = line if settings.target is None else max(line, min(settings.target, settings.limit))
    for state in result.states:
        state.after = float(combined[state.positions].max())
        if state.after <= fixed:
            state.status = "fixed"
            state.reason = "-"
            continue
        worst = int(cells[state.positions[np.argmax(combined[state.positions])]])
        total, below = model.drop_breakdown(worst, settings.rail_metal, settings.rail_cut)
        counts = Counter()
        for cause, count in barred.get(state.id, {}).items():
            counts[normal_cause(cause)] += int(count)
        for cause, count in state.rejected.items():
            if cause in CAUSE_ORDER:
                counts[cause] += count
        stopped = state.ending == "stopped" or (state.ending == "unworked" and result.stop == "time-limit")
        state.reason = "time-limit" if stopped else leftover_reason(total, below, counts)
        state.status = "left"
    return result.states


def holders(result, instances):
    """The hot spot that holds each of the given instances, or None."""
    position = np.full(len(result.start.inst_kind), -1, dtype=np.int64)
    for state in result.states:
        position[result.start.cells[state.positions]] = state.id
    by_id = {state.id: state for state in result.states}
    return [by_id.get(int(position[instance])) for instance in instances]


@dataclass
class CellVerdict:
    instance: int
    after: float
    bound: float
    best: float
    method: str
    unfixable: bool


class SubsetScorer:
    """Exact drop at a set of cells for any subset of a small pool of updates, on one net."""

    def __init__(self, solver, shares, updates):
        self.blocks = [solver.active_block(update) for update in updates]
        nodes = [block[0] for block in self.blocks]
        self.union = np.unique(np.concatenate(nodes)) if nodes else np.zeros(0, np.int64)
        z = solver.solve_columns(self.union)
        self.gram = z[self.union]
        self.cell_z = np.asarray(shares @ z)
        self.drop = solver.drop[self.union]
        self.base = np.asarray(shares @ solver.drop).ravel()
        self.where = {int(node): i for i, node in enumerate(self.union)}
        self.places = [np.array([self.where[int(node)] for node in block[0]], dtype=np.int64)
                       for block in self.blocks]
        self.solved = {}

    def value(self, subset, rows=slice(None)):
        base = self.base[rows]
        if not subset:
            return base.copy()
        key = frozenset(subset)
        if key not in self.solved:
            k = len(self.union)
            matrix = np.zeros((k, k))
            for index in key:
                at = self.places[index]
                matrix[np.ix_(at, at)] += self.blocks[index][1]
            live = np.flatnonzero(np.any(matrix != 0, axis=1))
            matrix = matrix[np.ix_(live, live)]
            small = np.eye(len(live)) + matrix @ self.gram[np.ix_(live, live)]
            self.solved[key] = (live, np.linalg.solve(small, matrix @ self.drop[live]) if len(live) else None)
        live, x = self.solved[key]
        if x is None:
            return base.copy()
        return base - self.cell_z[rows][..., live] @ x

    def lowest(self):
        """Each cell's lowest drop over every subset of the pool."""
        lowest = self.base.copy()
        count = len(self.blocks)
        for size in range(1, count + 1):
            for subset in itertools.combinations(range(count), size):
                np.minimum(lowest, self.value(list(subset)), out=lowest)
        return lowest


def greedy_subset(scorer, cell):
    """Subset of the pool that lowers one cell's drop: best additions with removal passes."""
    count = len(scorer.blocks)
    chosen = []
    best = float(scorer.value(chosen, cell))
    for _ in range(4 * count + 4):
        trials = [(float(scorer.value(chosen + [i], cell)), i) for i in range(count) if i not in chosen]
        if not trials:
            break
        value, index = min(trials)
        if value >= best - 1e-12:
            break
        chosen.append(index)
        best = value
        improved = True
        while improved and len(chosen) > 1:
            improved = False
            for i in list(chosen):
                rest = [j for j in chosen if j != i]
                value = float(scorer.value(rest, cell))
                if value < best - 1e-12:
                    chosen, best, improved = rest, value, True
                    break
    return best, chosen


def saturation_solve(result, candidates, instances, settings, near=10):
    """Verdicts for cells above the limit after selection.

    A cell is unfixable only when a lower bound that no subset of the legal candidates can beat is
    above the limit.  Adding every candidate is not such a bound, since added metal can lift a cell
    by pulling current from a neighbour.  Holding every candidate's anchor nodes at the supply is
    one: a subset only adds conductance among those nodes, and with them held no other node can
    see a lower drop.  The candidates with the largest effect on a tile's worst cell are then
    enumerated exactly with the anchors of all others still held, which is a bound of the same kind
    for every cell of the tile."""
    start = result.start
    final = result.model
    instances = np.asarray(instances, dtype=np.int64)
    if len(instances) == 0:
        return []
    updates = [start.reduce(c) for c in candidates]
    taken = {c.id for c in result.taken}

    # Candidates that land on chosen metal, and chosen ones that others land on, are left out of the subset
    # search; their anchors on the start's grid are still held for the bound.
    count = {net: graph.node_count for net, graph in start.graphs.items()}
    landed = {number for c in result.taken for number in getattr(c, "joins", ())}
    alone = [bool(np.all(u.nodes < count[u.net])) and c.id not in landed for c, u in zip(candidates, updates)]
    pools = {net: [i for i, u in enumerate(updates) if u.net == net and alone[i]] for net in NETS}
    toggles = [negated(u) if c.id in taken else u for c, u in zip(candidates, updates)]

    def anchors_of(indices):
        nodes = np.unique(np.concatenate([updates[i].nodes for i in indices] or [np.zeros(0, np.int64)]))
        return nodes[nodes < count[updates[indices[0]].net]] if len(indices) else nodes

    every = {net: [i for i, u in enumerate(updates) if u.net == net] for net in NETS}

    def strongest(model, net, instance, pool, changes):
        # a candidate that alone lifts the cell can still help in a subset, so the sign is ignored
        solver = model.solvers[net]
        adjoint = solver.solve(np.asarray(model.shares[net][instance].todense()).ravel())
        effect = np.abs([solver.first_order(changes[i], adjoint) for i in pool])
        return [pool[k] for k in np.argsort(-effect, kind="stable")[:near] if effect[k] > 0]

    held_all = {net: start.net_solver(net, anchors_of(every[net])) for net in NETS}
    bound = sum(start.shares[net] @ held_all[net].drop for net in NETS)
    after = final.instance_drops().combined
    method = {}
    best = {int(i): float(after[i]) for i in instances}
    for instance in instances:
        if bound[instance] > settings.limit:
            method[int(instance)] = "anchors-at-feed"

    # tiles of one candidate window share a pool and a factorization
    graph = start.graphs["power"]
    sums = np.bincount(graph.load_inst, weights=graph.node_x[graph.load_node], minlength=len(after))
    counts = np.maximum(np.bincount(graph.load_inst, minlength=len(after)), 1)
    x = sums / counts
    y = np.bincount(graph.load_inst, weights=graph.node_y[graph.load_node], minlength=len(after)) / counts
    tiles = {}
    for instance in instances:
        if int(instance) not in method:
            key = (int(x[instance] // settings.window), int(y[instance] // settings.window))
            tiles.setdefault(key, []).append(int(instance))

    for cells in tiles.values():
        cells = np.array(sorted(cells, key=lambda i: -after[i]))
        worst = int(cells[0])

        # best subset found on the final grid: untaken candidates added, taken ones removed
        found = np.zeros(len(cells))
        scorers = {}
        for net in NETS:
            pool = strongest(final, net, worst, pools[net], toggles)
            scorers[net] = SubsetScorer(final.solvers[net], final.shares[net][cells], [toggles[i] for i in pool])
            _, subset = greedy_subset(scorers[net], 0)
            found += scorers[net].value(subset)
        for cell, value in zip(cells, found):
            best[int(cell)] = min(best[int(cell)], float(value))
        open_cells = cells[found > settings.limit]
        if len(open_cells) == 0:
            continue

        lowest = np.zeros(len(open_cells))
        for net in NETS:
            order = strongest(start, net, int(open_cells[0]), pools[net], updates)
            far = [i for i in every[net] if i not in set(order)]
            scorer = SubsetScorer(start.net_solver(net, anchors_of(far)), start.shares[net][open_cells],
                                  [updates[i] for i in order])
            lowest += scorer.lowest()
        for cell, value in zip(open_cells, lowest):
            cell = int(cell)
            bound[cell] = max(bound[cell], value)
            if value > settings.limit:
                method[cell] = "near-exhaustive"
            else:
                # the search for this cell alone, since the tile's worst cell chose the subset above
                total = 0.0
                for net in NETS:
                    row = int(np.flatnonzero(cells == cell)[0])
                    total += greedy_subset(scorers[net], row)[0]
                best[cell] = min(best[cell], total)

    verdicts = []
    for instance in instances:
        instance = int(instance)
        if instance in method:
            verdicts.append(CellVerdict(instance, float(after[instance]), float(bound[instance]),
                                        float(bound[instance]), method[instance], True))
        else:
            verdicts.append(CellVerdict(instance, float(after[instance]), float(bound[instance]), best[instance],
                                        "greedy-subset", False))
    return verdicts


def hotspots_of(model, inst_x, inst_y, settings):
    """Hot spots of a model with nothing saturated, as selection draws them before its first batch."""
    drops = model.instance_drops()
    line = settings.line(model.cell_drops().combined)
    return find_hotspots(model.cells, inst_x, inst_y, drops.vdd, drops.vss, line, settings.link)
