import dataclasses
import heapq
import logging
import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from jessamine.legality import MACRO_SUPPLY_PIN, OBSTRUCTION, LegalityError, contains, via_shapes

log = logging.getLogger("jessamine")

VERSION = 1
MAGIC = "#jessamine-changes"
COLUMNS = ["id", "group", "net", "kind", "layer", "x0", "y0", "x1", "y1", "cuts", "anchors", "hotspot"]
HEADER_KEYS = ("design", "fingerprint", "units")


class ChangeListError(Exception):
    pass


@dataclass(frozen=True)
class ChangeRow:
    id: int
    group: int
    net: str
    kind: str
    layer: str
    box: tuple
    cuts: tuple | None
    anchors: tuple
    hotspot: int | None

    @property
    def x0(self):
        return self.box[0]

    @property
    def y0(self):
        return self.box[1]

    @property
    def x1(self):
        return self.box[2]

    @property
    def y1(self):
        return self.box[3]

    def place(self, dbu=1000):
        x = (self.box[0] + self.box[2]) / 2 / dbu
        y = (self.box[1] + self.box[3]) / 2 / dbu
        return f"{self.layer} {x:.3f},{y:.3f}"


@dataclass
class ChangeList:
    design: str
    fingerprint: str
    dbu: int = 1000
    rows: list = field(default_factory=list)

    def groups(self):
        grouped = {}
        for row in self.rows:
            grouped.setdefault(row.group, []).append(row)
        return grouped


def format_row(row):
    cuts = f"{row.cuts[0]}x{row.cuts[1]}" if row.kind == "via" else "-"
    anchors = ";".join(f"{layer}@{x},{y}" for layer, x, y in row.anchors) or "-"
    hotspot = f"H{row.hotspot}" if row.hotspot is not None else "-"
    return "\t".join([str(row.id), str(row.group), row.net, row.kind, row.layer, *(str(v) for v in row.box),
                      cuts, anchors, hotspot])


def write(path, changes):
    lines = [f"{MAGIC} {VERSION}", f"#design\t{changes.design}", f"#fingerprint\t{changes.fingerprint}",
             f"#units\tdbu\t{changes.dbu}", "\t".join(COLUMNS)]
    lines.extend(format_row(row) for row in changes.rows)
    Path(path).write_text("\n".join(lines) + "\n")


def read(path):
    path = Path(path)
    if not path.is_file():
        raise ChangeListError(f"change list not found: {path}")
    return parse(path.read_text(), str(path))


def parse(text, where="change list"):
    lines = text.splitlines()
    if not lines:
        raise ChangeListError(f"{where}: empty file")
    first = lines[0].split()
    if len(first) != 2 or first[0] != MAGIC:
        raise ChangeListError(f"{where}:1: not a jessamine change list (expected '{MAGIC} {VERSION}')")
    if first[1] != str(VERSION):
        raise ChangeListError(f"{where}:1: change list version {first[1]}, this tool reads version {VERSION}")

    header = {}
    number = 1
    for number, line in enumerate(lines[1:], start=2):
        if not line.startswith("#"):
            break
        fields = line[1:].split("\t")
        key = fields[0]
        if key not in HEADER_KEYS:
            raise ChangeListError(f"{where}:{number}: unknown header line '{line}'")
        if key in header:
            raise ChangeListError(f"{where}:{number}: header '{key}' given twice")
        header[key] = fields[1:]
    else:
        number = len(lines) + 1
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise ChangeListError(f"{where}: header has no '#{missing[0]}' line")
    if len(header["design"]) != 1 or len(header["fingerprint"]) != 1:
        raise ChangeListError(f"{where}: '#design' and '#fingerprint' take one value each")
    units = header["units"]
    if len(units) != 2 or units[0] != "dbu" or not units[1].isdigit() or int(units[1]) <= 0:
        raise ChangeListError(f"{where}: '#units' must read 'dbu<TAB>N'")
    changes = ChangeList(header["design"][0], header["fingerprint"][0], int(units[1]))

    if number > len(lines):
        raise ChangeListError(f"{where}: no column header")
    columns = lines[number - 1].split("\t")
    if columns != COLUMNS:
        unknown = [column for column in columns if column not in COLUMNS]
        if unknown:
            raise ChangeListError(f"{where}:{number}: unknown column '{unknown[0]}'")
        raise ChangeListError(f"{where}:{number}: columns must be {' '.join(COLUMNS)}")

    seen = set()
    for row_number, line in enumerate(lines[number:], start=number + 1):
        if not line.strip():
            continue
        row = _row(line, f"{where}:{row_number}")
        if row.id in seen:
            raise ChangeListError(f"{where}:{row_number}: row id {row.id} given twice")
        seen.add(row.id)
        changes.rows.append(row)
    return changes


ANCHOR = re.compile(r"^(M\d+)@(-?\d+),(-?\d+)$")


def _row(line, where):
    fields = line.split("\t")
    if len(fields) != len(COLUMNS):
        raise ChangeListError(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
    values = dict(zip(COLUMNS, fields))
    try:
        number, group = int(values["id"]), int(values["group"])
        box = tuple(int(values[key]) for key in ("x0", "y0", "x1", "y1"))
    except ValueError:
        raise ChangeListError(f"{where}: id, group and coordinates must be integers") from None
    if number <= 0 or group <= 0:
        raise ChangeListError(f"{where}: id and group must be positive")
    if box[0] >= box[2] or box[1] >= box[3]:
        raise ChangeListError(f"{where}: empty box {box}")
    kind, layer = values["kind"], values["layer"]
    if kind == "wire":
        if not re.fullmatch(r"M\d+", layer):
            raise ChangeListError(f"{where}: a wire needs a metal layer, not '{layer}'")
        if values["cuts"] != "-":
            raise ChangeListError(f"{where}: a wire has no cuts, '-' expected")
        cuts = None
    elif kind == "via":
        if not re.fullmatch(r"V\d+", layer):
            raise ChangeListError(f"{where}: a via needs a cut layer, not '{layer}'")
        match = re.fullmatch(r"(\d+)x(\d+)", values["cuts"])
        if not match or int(match.group(1)) == 0 or int(match.group(2)) == 0:
            raise ChangeListError(f"{where}: cuts must read ROWSxCOLUMNS, not '{values['cuts']}'")
        cuts = (int(match.group(1)), int(match.group(2)))
    else:
        raise ChangeListError(f"{where}: kind must be wire or via, not '{kind}'")
    anchors = ()
    if values["anchors"] != "-":
        parsed = []
        for item in values["anchors"].split(";"):
            match = ANCHOR.match(item)
            if not match:
                raise ChangeListError(f"{where}: anchor '{item}' must read LAYER@x,y")
            parsed.append((match.group(1), int(match.group(2)), int(match.group(3))))
        anchors = tuple(parsed)
    hotspot = None
    if values["hotspot"] != "-":
        match = re.fullmatch(r"H(\d+)", values["hotspot"])
        if not match:
            raise ChangeListError(f"{where}: hot spot must read H<number> or '-', not '{values['hotspot']}'")
        hotspot = int(match.group(1))
    if not values["net"]:
        raise ChangeListError(f"{where}: no net")
    return ChangeRow(number, group, values["net"], kind, layer, box, cuts, anchors, hotspot)


# replay

@dataclass
class Fit:
    id: int
    status: str
    rule: str = "-"
    place: str = "-"
    net: str = "-"


def write_fit(path, fits):
    lines = ["id\tstatus\trule\tplace\tnet"]
    lines.extend(f"{fit.id}\t{fit.status}\t{fit.rule}\t{fit.place}\t{fit.net}" for fit in fits)
    Path(path).write_text("\n".join(lines) + "\n")


def fit_counts(fits):
    """Rows that fit, and the skipped rows by rule."""
    skipped = {}
    for fit in fits:
        if fit.status != "fits":
            skipped[fit.rule] = skipped.get(fit.rule, 0) + 1
    return sum(1 for fit in fits if fit.status == "fits"), dict(sorted(skipped.items()))


def replay(rows, snapshot, timing_guard, reserve, protection):
    """Judge every row on a new database as a new candidate is judged: its rules against the new occupancy, its
    anchors on same-net metal, protected neighbours, spare tracks and slack budgets.

    A row that breaks a rule is skipped, and so is every row that joined its net only through a skipped row. The
    rows of a group that are left form one candidate with the group's id. Groups are judged after the groups whose
    metal they land on, else in the order of their first row. Returns one Fit for each row, in the order given,
    and the candidates in the order that they were accepted."""
    from jessamine.candidates import Layout
    return Replay(Layout.from_snapshot(snapshot), timing_guard, reserve, protection).run(rows)


@dataclass
class Pending:
    """Rows not yet made a candidate, in the form the legality gate reads."""
    rows: list


@dataclass
class Side:
    """One end of a via row: its metal, and the wires of its own group that hold it (external where none)."""
    layer: str
    box: tuple
    holders: list


class Replay:
    def __init__(self, layout, timing_guard, reserve, protection):
        # the candidates module reads change rows from this one, so it is imported here
        from jessamine import candidates
        self.build = candidates
        self.layout = layout
        self.rules = layout.rules
        self.dbu = layout.dbu
        self.guard = timing_guard
        self.reserve = reserve
        self.protection = protection
        self.fits = {}
        self.accepted = []
        self.net_index = {name: index for index, name in enumerate(layout.net_names)}
        self.crowding = candidates.Crowding(layout)

    def run(self, rows):
        groups = {}
        for row in rows:
            groups.setdefault(row.group, []).append(row)
        self.group_of = {row.id: row.group for row in rows}

        # the metal of each row; a row whose layer or via the new technology lacks is skipped at once
        self.metal = {}
        for row in rows:
            try:
                self.rules.metal(row.layer) if row.kind == "wire" else self.rules.cut(row.layer)
                self.metal[row.id] = self.build.row_shapes(self.rules, [row])[0]
            except LegalityError as error:
                log.info("row %d: %s", row.id, error)
                self.fits[row.id] = Fit(row.id, "skipped", "layer", row.place(self.dbu))
        self.holders = self._holders(rows)

        for group in self._order(groups):
            self._judge(group, groups[group])
        return [self.fits[row.id] for row in rows], self.accepted

    # dependencies among groups

    def _holders(self, rows):
        by_layer = {}
        for row in rows:
            for layer, box in self.metal.get(row.id, ()):
                by_layer.setdefault(layer, []).append((box, row.id))
        return {layer: (np.asarray([box for box, _ in items], dtype=np.int64), [key for _, key in items])
                for layer, items in by_layer.items()}

    def held_by(self, layer, box, group):
        """Ids of the rows of other groups whose metal holds the box."""
        found = self.holders.get(layer)
        if found is None:
            return []
        boxes, ids = found
        inside = np.flatnonzero(contains(boxes, box))
        return [ids[index] for index in inside if self.group_of[ids[index]] != group]

    def _order(self, groups):
        """Groups after the groups that they land on, else by their first row; a cycle is broken in list order."""
        position = {group: number for number, group in enumerate(groups)}
        needs = {group: set() for group in groups}
        for group, members in groups.items():
            for row in members:
                for layer, box in self._external(row, members):
                    needs[group].update(self.group_of[key] for key in self.held_by(layer, box, group))
        waiting = {group: len(found) for group, found in needs.items()}
        users = {group: [] for group in groups}
        for group, found in needs.items():
            for other in found:
                users[other].append(group)
        ready = [position[group] for group, count in waiting.items() if count == 0]
        heapq.heapify(ready)
        order, done = [], set()
        names = list(groups)
        while len(order) < len(groups):
            if not ready:
                rest = min(position[group] for group in groups if group not in done)
                heapq.heappush(ready, rest)
            group = names[heapq.heappop(ready)]
            if group in done:
                continue
            done.add(group)
            order.append(group)
            for user in users[group]:
                waiting[user] -= 1
                if waiting[user] == 0 and user not in done:
                    heapq.heappush(ready, position[user])
        return order

    # geometry of one group

    def _sides(self, via, members):
        shapes = via_shapes(self.rules, via.layer, via.box, *via.cuts)
        sides = []
        for layer, box in ((shapes.below_layer, shapes.below), (shapes.above_layer, shapes.above)):
            box = tuple(int(v) for v in box)
            holders = [row.id for row in members if row.kind == "wire" and row.layer == layer
                       and row.id in self.metal and contains(np.asarray([row.box]), box)[0]]
            sides.append(Side(layer, box, holders))
        return sides

    def _external(self, row, members):
        """(layer, box) of every place where the row must meet metal outside its group: the ends of a via that
        no wire of the group holds, and the anchors of a wire."""
        if row.id not in self.metal:
            return []
        if row.kind == "via":
            return [(side.layer, side.box) for side in self._sides(row, members) if not side.holders]
        return [(layer, (x, y, x, y)) for layer, x, y in row.anchors]

    def _links(self, members):
        """Rows of the group that touch each row: a via and the wires that hold its ends, and wires of one layer
        that overlap or abut."""
        links = {row.id: set() for row in members if row.id in self.metal}
        wires = [row for row in members if row.kind == "wire" and row.id in self.metal]
        for row in members:
            if row.kind == "via" and row.id in self.metal:
                for side in self._sides(row, members):
                    for holder in side.holders:
                        links[row.id].add(holder)
                        links[holder].add(row.id)
        for first in range(len(wires)):
            for second in range(first + 1, len(wires)):
                a, b = wires[first], wires[second]
                if a.layer == b.layer and a.box[0] <= b.box[2] and b.box[0] <= a.box[2] and \
                        a.box[1] <= b.box[3] and b.box[1] <= a.box[3]:
                    links[a.id].add(b.id)
                    links[b.id].add(a.id)
        return links

    # judgement of one group

    def _judge(self, group, members):
        build, layout, dbu = self.build, self.layout, self.dbu
        kept = [row for row in members if row.id not in self.fits]
        links = self._links(members)

        def skip(row, rule, place, conflict):
            self.fits[row.id] = Fit(row.id, "skipped", rule, place, conflict)
            kept.remove(row)

        # net
        try:
            net = layout.net_of_supply(members[0].net)
        except build.CandidateError:
            net = None
        for row in list(kept):
            if net is None or row.net != members[0].net:
                skip(row, "net", row.place(dbu), row.net)
        if not kept:
            return
        net_id = build.NETS[net]

        # landings outside the group, and protected neighbours
        for row in list(kept):
            found = self._landing(row, members, net, net_id)
            if found is not None:
                skip(row, *found)
                continue
            neighbour = self._protected_neighbour(row, members, net_id)
            if neighbour is not None:
                skip(row, "protected", row.place(dbu), layout.net_name(neighbour))
        self._prune(kept, members, links)

        # rules against the new database, the group's own rows and the groups accepted so far, the last also as
        # selection's legality gate holds them, since selection takes the accepted groups through its gates again
        while kept:
            found = build.check_rows(layout, kept) or self._crowded(kept)
            if found is None:
                break
            row, problem = found
            rule = "macro" if problem.kind in (OBSTRUCTION, MACRO_SUPPLY_PIN) else problem.rule
            conflict = (layout.meta["instances"][problem.instance] if problem.instance >= 0 and
                        problem.instance < len(layout.meta.get("instances", ())) else layout.net_name(problem.net))
            skip(row, rule, problem.place(dbu), conflict)
            self._prune(kept, members, links)

        # the group as a whole: crossing cap, spare tracks and slack budgets
        while kept:
            try:
                candidate = build.assemble(layout, kept, group, net, _kind(kept), kept[0].hotspot, self.protection,
                                           self.reserve)
            except build.CandidateError as error:
                # the landings were checked as assemble() checks them, so this is a row the model cannot take
                log.info("group %d: %s", group, error)
                for row in list(kept):
                    skip(row, "anchor", row.place(dbu), "-")
                return
            found = self._gates(candidate, kept)
            if found is None:
                self.accepted.append(candidate)
                self.guard.accept(candidate)
                # later groups may land on this one's metal
                layout.commit([candidate])
                for row in kept:
                    self.fits[row.id] = Fit(row.id, "fits")
                return
            for row, rule, place, conflict in found:
                skip(row, rule, place, conflict)
            self._prune(kept, members, links)

    def _crowded(self, kept):
        if not self.accepted:
            return None
        ok, _ = self.crowding(Pending(kept), self.accepted)
        return None if ok else self.build.check_rows(self.layout, kept, occupancy=self.crowding.occupancy)

    def _landing(self, row, members, net, net_id):
        """None where every external end of the row meets same-net metal, else (rule, place, net) of the first
        that does not."""
        dbu = self.dbu
        for layer, box in self._external(row, members):
            x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
            shapes = self.layout.occupancy.metal(layer).near((x, y, x, y))
            present = bool((contains(shapes.boxes, (x, y, x, y)) & (shapes.net == net_id)).any())
            # a via needs a node of the net's graph there as well, as the drop model joins it
            if present and row.kind == "via":
                present = self.layout.anchor(net, layer, self.layout.level_of(layer), x, y, box) is not None
            if present:
                continue
            place = f"{layer} {(box[0] + box[2]) / 2 / dbu:.3f},{(box[1] + box[3]) / 2 / dbu:.3f}"
            holders = self.held_by(layer, box, row.group)
            lost = [key for key in holders if self.fits.get(key) is not None and self.fits[key].status != "fits"]
            if lost:
                return "depends", place, f"row {lost[0]}"
            shapes = self.layout.occupancy.metal(layer).near(box)
            moved = bool(np.isin(shapes.kind, (MACRO_SUPPLY_PIN, OBSTRUCTION)).any())
            return ("macro" if moved else "anchor"), place, "-"
        return None

    def _protected_neighbour(self, row, members, net_id):
        wires = [other for other in members if other.kind == "wire" and other.id != row.id]
        for layer, box in self.metal[row.id]:
            # metal inside existing metal of its net or a wire of its group, a via's landing for example, draws
            # nothing new beside anyone
            if self.layout.occupancy.covered(layer, box, net_id) or any(
                    other.layer == layer and contains(np.asarray([other.box]), box)[0] for other in wires):
                continue
            neighbour = self.protection.neighbour(layer, [box])[0]
            if neighbour is not None:
                return neighbour
        return None

    def _prune(self, kept, members, links):
        """Skips every kept row that reached its net only through a skipped row: a via with an end on skipped wires,
        a wire left with one link where it had two or more, and rows cut off from every landing outside the group."""
        while kept:
            alive = {row.id for row in kept}
            skipped = {key for key in links if key in self.fits}
            found = None
            for row in kept:
                if row.kind == "via":
                    dead = [side for side in self._sides(row, members) if side.holders and
                            not set(side.holders) & alive]
                    if dead:
                        found = row, min(set(dead[0].holders) & skipped, default=dead[0].holders[0])
                        break
                else:
                    lost = sorted(links[row.id] & skipped)
                    had = len(links[row.id]) + len(row.anchors)
                    if lost and had >= 2 and had - len(lost) < 2:
                        found = row, lost[0]
                        break
            if found is not None:
                self._depends(kept, *found)
                continue

            reached = set()
            frontier = [row.id for row in kept if self._external(row, members)]
            while frontier:
                key = frontier.pop()
                if key not in reached:
                    reached.add(key)
                    frontier.extend(links[key] & alive)
            cut_off = [row for row in kept if row.id not in reached]
            if not cut_off:
                return
            for row in cut_off:
                causes = sorted(links[row.id] & skipped) or sorted(skipped)
                if causes:
                    self._depends(kept, row, causes[0])
                else:
                    self.fits[row.id] = Fit(row.id, "skipped", "anchor", row.place(self.dbu), "-")
                    kept.remove(row)

    def _depends(self, kept, row, cause):
        self.fits[row.id] = Fit(row.id, "skipped", "depends", row.place(self.dbu), f"row {cause}")
        kept.remove(row)

    def _gates(self, candidate, kept):
        """None where the group passes the crossing cap, the spare-track reserve and the slack budgets, else the
        (row, rule, place, net) of each row to skip: the wires that couple to the barring net or use the full
        gcell, or every row where no wire is named."""
        layout, dbu = self.layout, self.dbu
        wires = [row for row in kept if row.kind == "wire"]

        def coupled(net):
            return [row for row in wires
                    if any(other == net for other, *_ in self.build.couplings(layout, [(row.layer, row.box)]))]

        ok, culprit = self.protection.allows(candidate, self.accepted)
        if not ok:
            name = layout.net_name(culprit)
            return [(row, "protected", row.place(dbu), name) for row in coupled(culprit) or kept]
        ok, cell = self.reserve.allows(candidate, self.accepted)
        if not ok:
            layer, gx, gy = cell
            users = [row for row in wires if cell in self.reserve.usage([(row.layer, row.box)]).cells]
            return [(row, "reserve", f"{layer} gcell {gx},{gy}", "-") for row in users or kept]
        ok, culprit = self.guard.admit(candidate)
        if not ok:
            net = self.net_index.get(culprit) if culprit else None
            rows = coupled(net) if net is not None else []
            return [(row, "slack-budget", row.place(dbu), culprit or "-") for row in rows or kept]
        return None


def retarget(candidates, hotspots, reach):
    """Replayed candidates given the hot spot of the new database that they serve: the nearest one whose box,
    grown by reach (dbu), their metal meets, worst first on a tie, or none. The rows carry the new hot spot."""
    for candidate in candidates:
        boxes = np.asarray([row.box for row in candidate.rows], dtype=np.int64).reshape(-1, 4)
        low, high = boxes[:, :2].min(axis=0), boxes[:, 2:].max(axis=0)
        best = None
        for order, hotspot in enumerate(hotspots):
            x0, y0, x1, y1 = hotspot.box
            gap = max(x0 - high[0], low[0] - x1, 0), max(y0 - high[1], low[1] - y1, 0)
            if max(gap) > reach:
                continue
            key = (float(np.hypot(*gap)), order)
            if best is None or key < best[0]:
                best = (key, hotspot.id)
        served = best[1] if best is not None else None
        candidate.hotspot = served
        candidate.rows = [dataclasses.replace(row, hotspot=served) for row in candidate.rows]
    return candidates


def _kind(rows):
    wires = [row for row in rows if row.kind == "wire"]
    if any(row.kind == "via" and any(anchor[0] == "M4" for anchor in row.anchors) for row in rows):
        return "landing"
    longest = max((max(row.box[2] - row.box[0], row.box[3] - row.box[1]) for row in wires), default=0)
    return "strap" if longest >= 1000 else "stack"
