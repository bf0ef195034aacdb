import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from jessamine.legality import MACRO_SUPPLY_PIN, OBSTRUCTION, SUPPLY_WIRE, LegalityError, ShapeSet, contains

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


def replay(rows, snapshot, timing_guard, reserve, protection):
    """Judge each group of rows on a new database exactly as a new candidate: rules against the new
    occupancy, anchors still on same-net metal, macros, protected neighbours, spare tracks and timing.

    Groups are taken in the order of their first row; a group fits only if every row fits. Returns
    (fits, candidates): one Fit for each row, and the groups that fit as candidates."""
    from jessamine import candidates as build

    layout = build.Layout.from_snapshot(snapshot)
    dbu = layout.dbu
    order = []
    grouped = {}
    for row in rows:
        if row.group not in grouped:
            order.append(row.group)
        grouped.setdefault(row.group, []).append(row)

    accepted = []
    added_metal = {}
    added_cut = {}
    fits = {}
    for group in order:
        members = grouped[group]
        failure = None
        net = None
        try:
            net = layout.net_of_supply(members[0].net)
        except build.CandidateError:
            failure = (members[0], "net", members[0].place(dbu), members[0].net)
        if failure is None and any(row.net != members[0].net for row in members):
            odd = next(row for row in members if row.net != members[0].net)
            failure = (odd, "net", odd.place(dbu), odd.net)
        net_id = build.NETS.get(net)

        for row in members if failure is None else ():
            for layer, x, y in row.anchors:
                shapes = layout.occupancy.metal(layer).near((x, y, x, y))
                present = contains(shapes.boxes, (x, y, x, y)) & (shapes.net == net_id)
                if not present.any():
                    moved = bool(np.isin(shapes.kind, (MACRO_SUPPLY_PIN, OBSTRUCTION)).any())
                    failure = (row, "macro" if moved else "anchor", f"{layer} {x / dbu:.3f},{y / dbu:.3f}", "-")
                    break
            if failure is not None:
                break
        if failure is None:
            try:
                found = build.check_rows(layout, members, _shape_sets(added_metal), _shape_sets(added_cut))
            except (build.CandidateError, LegalityError) as error:
                found = (members[0], None)
                failure = (members[0], "geometry", members[0].place(dbu), str(error))
            if failure is None and found is not None:
                row, problem = found
                rule = "macro" if problem.kind in (OBSTRUCTION, MACRO_SUPPLY_PIN) else problem.rule
                failure = (row, rule, problem.place(dbu), layout.net_name(problem.net))
        for row in members if failure is None else ():
            metal, _ = build.row_shapes(layout.rules, [row])
            for layer, box in metal:
                # a via's landing inside existing metal of its net draws nothing new beside anyone
                if layout.occupancy.covered(layer, box, net_id):
                    continue
                neighbour = protection.neighbour(layer, [box])[0]
                if neighbour is not None:
                    failure = (row, "protected", row.place(dbu), layout.net_name(neighbour))
                    break
            if failure is not None:
                break

        candidate = None
        if failure is None:
            kind = _kind(members)
            try:
                candidate = build.assemble(layout, members, group, net, kind, members[0].hotspot, protection,
                                           reserve)
            except build.CandidateError as error:
                failure = (members[0], "anchor", members[0].place(dbu), str(error))
        if failure is None:
            ok, culprit = protection.allows(candidate, accepted)
            if not ok:
                failure = (members[0], "protected", members[0].place(dbu), layout.net_name(culprit))
        if failure is None:
            ok, cell = reserve.allows(candidate, accepted)
            if not ok:
                layer, gx, gy = cell
                failure = (members[0], "reserve", f"{layer} gcell {gx},{gy}", "-")
        if failure is None:
            ok, culprit = timing_guard.admit(candidate)
            if not ok:
                failure = (members[0], "timing", members[0].place(dbu), culprit or "-")

        if failure is None:
            accepted.append(candidate)
            timing_guard.accept(candidate)
            # later groups may land on this one's metal
            layout.commit([candidate])
            metal, cuts = build.row_shapes(layout.rules, members)
            for layer, box in metal:
                added_metal.setdefault(layer, []).append((box, net_id))
            for layer, box in cuts:
                added_cut.setdefault(layer, []).append((box, net_id))
            for row in members:
                fits[row.id] = Fit(row.id, "fits")
        else:
            culprit_row, rule, place, conflict = failure
            for row in members:
                if row is culprit_row:
                    fits[row.id] = Fit(row.id, "skipped", rule, place, conflict)
                else:
                    fits[row.id] = Fit(row.id, "skipped", "group", row.place(dbu), f"row {culprit_row.id}")
    return [fits[row.id] for row in rows], accepted


def _shape_sets(added):
    return {layer: ShapeSet(np.asarray([box for box, _ in items], dtype=np.int64),
                            np.asarray([net for _, net in items], dtype=np.int64),
                            np.full(len(items), SUPPLY_WIRE)) for layer, items in added.items()}


def _kind(rows):
    wires = [row for row in rows if row.kind == "wire"]
    if any(row.kind == "via" and any(anchor[0] == "M4" for anchor in row.anchors) for row in rows):
        return "landing"
    longest = max((max(row.box[2] - row.box[0], row.box[3] - row.box[1]) for row in wires), default=0)
    return "strap" if longest >= 1000 else "stack"
