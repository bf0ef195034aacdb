"""Why the ECO trial's free router moved nets that were not on its list.

Run after flow/eco_trial.py on the folder it wrote, read-only:

    openroad -no_init -no_splash -exit -python flow/eco_moves.py --trial ECO --database DIR/augmented.odb \\
        --changes DIR/changes.tsv

It reads the trial's disturbed.txt, nets.tsv, clock_nets.txt, the router's marker reports route_drc.rpt-N.rpt of each
iteration from the 1st and route_drc.rpt of the last, the database before the trial (--database), the rerouted copy
ECO/6_final.odb and the change list, and writes ECO/moved.tsv, one row for each net of disturbed.txt. The router
writes no report of its 0th iteration, so a net that the repair of the 1st iteration moved for a marker of the 0th
is found beside or near what moved it, not named. A missing input,
an iteration report missing from the run of reports or a report line it cannot read is an error (exit status 2).
"""

import argparse
import re
import sys
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
for folder in (ROOT, ROOT / "flow"):
    if str(folder) not in sys.path:
        sys.path.insert(0, str(folder))

# thresholds of the reasons, um
BESIDE_UM = 0.15
MARKER_REACH_UM = 0.5
# the layers on which a standard cell's pins are reached
PIN_ACCESS_LAYERS = ("M1", "V1", "M2")

REASONS = (
    ("ndr-pin-access-against-supply",
     "the net carries a non-default rule and a marker of some iteration names it with the power or ground net on a "
     "pin-access layer ({layers})"),
    ("marker-with-supply",
     "a marker of some iteration names the net with the power or ground net (any other case)"),
    ("marker-with-listed-net",
     "a marker of some iteration names the net with a listed net"),
    ("marker-with-moved-net",
     "a marker of some iteration names the net with another net of disturbed.txt"),
    ("marker-alone",
     "a marker of some iteration names the net, alone or with nets that are neither listed, moved nor supply"),
    ("beside-listed-net",
     "no marker names the net, and its changed wire lies within {beside} um of a listed net's new wire on the same "
     "layer"),
    ("beside-added-metal",
     "no marker names the net, and its changed wire lies within {beside} um of a shape of the change list on the same "
     "layer (a via row counts on its cut layer and the metal layers on either side)"),
    ("near-marker",
     "no marker names the net, and its changed wire lies within {reach} um of a marker of some iteration on the same "
     "layer, whichever nets it names (the router's repair schedule has iterations that rip up every net of a "
     "worker that holds a marker, RipUpMode ALL, or the nets near a marker, NEARDRC)"),
    ("unexplained", "none of the above"),
)
REASON_NAMES = tuple(name for name, _ in REASONS)

COLUMNS = ("net", "clock", "ndr", "removed_um", "added_um", "vias_changed", "x0_um", "y0_um", "x1_um", "y1_um",
           "listed_net", "listed_gap_um", "added_gap_um", "added_layer", "added_gap_planar_um", "supply_gap_um",
           "supply_on",
           "marker_gap_um", "marker_nearest", "markers", "reason")


class MovesError(Exception):
    pass


def reason_rules(beside=BESIDE_UM, reach=MARKER_REACH_UM):
    """The rule of each reason, in the order they are tried."""
    return [(name, text.format(beside=beside, reach=reach, layers=", ".join(PIN_ACCESS_LAYERS)))
            for name, text in REASONS]


# ---------------------------------------------------------------------------------------------------------------
# marker reports


@dataclass(frozen=True)
class Marker:
    iteration: str  # "1", "2", ... or "final"
    rule: str
    sources: tuple  # ((kind, name), ...)
    layer: str
    box: tuple  # um

    def nets(self):
        return tuple(name for kind, name in self.sources if kind == "net")


NUMBER = r"(-?\d+(?:\.\d+)?)"
TYPE_LINE = re.compile(r"^violation type: (\S.*?)\s*$")
SRCS_LINE = re.compile(r"^\s+srcs:(.*)$")
COMMENT_LINE = re.compile(r"^\s+comment:.*$")
BBOX_LINE = re.compile(rf"^\s+bbox = \(\s*{NUMBER},\s*{NUMBER}\s*\) - \(\s*{NUMBER},\s*{NUMBER}\s*\) on Layer (\S+)\s*$")
SOURCE = re.compile(r"^(\w+):(\S+)$")


def parse_markers(text, iteration, where):
    """[Marker] of one report of the router. Every line must be a marker's type, sources, comment or box line, in
    that order; anything else is an error."""
    markers = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        number = index + 1
        if not line.strip():
            index += 1
            continue
        match = TYPE_LINE.match(line)
        if not match:
            raise MovesError(f"{where}:{number}: not a marker's 'violation type' line: {line!r}")
        rule = match.group(1)
        if index + 1 >= len(lines):
            raise MovesError(f"{where}:{number}: marker '{rule}' ends before its sources")
        match = SRCS_LINE.match(lines[index + 1])
        if not match:
            raise MovesError(f"{where}:{number + 1}: expected the marker's 'srcs:' line, read {lines[index + 1]!r}")
        sources = []
        for token in match.group(1).split():
            found = SOURCE.match(token)
            if not found:
                raise MovesError(f"{where}:{number + 1}: source '{token}' is not kind:name")
            # the report writes a name as the database holds it, brackets of a hierarchical name escaped
            sources.append((found.group(1), found.group(2)))
        index += 2
        while index < len(lines) and COMMENT_LINE.match(lines[index]):
            index += 1
        if index >= len(lines):
            raise MovesError(f"{where}:{number}: marker '{rule}' has no bbox line")
        match = BBOX_LINE.match(lines[index])
        if not match:
            raise MovesError(f"{where}:{index + 1}: expected the marker's 'bbox = ... on Layer' line, read {lines[index]!r}")
        x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
        if x1 < x0 or y1 < y0:
            raise MovesError(f"{where}:{index + 1}: marker box has its corners swapped")
        markers.append(Marker(iteration, rule, tuple(sources), match.group(5), (x0, y0, x1, y1)))
        index += 1
    return markers


REPORT_NAME = re.compile(r"^route_drc\.rpt-(\d+)\.rpt$")


def iteration_reports(folder):
    """[(iteration, path)] of the router's reports in a trial folder: route_drc.rpt-N.rpt of each iteration, in
    order, then route_drc.rpt of the last as "final". The iterations must run from 1 without a gap."""
    folder = Path(folder)
    final = folder / "route_drc.rpt"
    if not final.is_file():
        raise MovesError(f"no router report {final}")
    numbered = {}
    for path in folder.iterdir():
        match = REPORT_NAME.match(path.name)
        if match:
            numbered[int(match.group(1))] = path
    if not numbered:
        raise MovesError(f"no iteration report route_drc.rpt-N.rpt in {folder}: the trial must route with "
                         "-drc_report_iter_step 1")
    expected = list(range(1, max(numbered) + 1))
    missing = [number for number in expected if number not in numbered]
    if missing:
        raise MovesError(f"iteration reports {', '.join(map(str, missing))} are missing from {folder} "
                         f"(found {', '.join(map(str, sorted(numbered)))}): the trial must route with "
                         "-drc_report_iter_step 1")
    return [(str(number), numbered[number]) for number in expected] + [("final", final)]


def read_markers(folder):
    """[Marker] of every report of the trial in folder."""
    markers = []
    for iteration, path in iteration_reports(folder):
        markers.extend(parse_markers(path.read_text(), iteration, str(path)))
    return markers


# ---------------------------------------------------------------------------------------------------------------
# trial outputs


def read_names(path, what):
    path = Path(path)
    if not path.is_file():
        raise MovesError(f"no {what} {path}")
    names = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if len(line.split()) != 1:
            raise MovesError(f"{path}:{number}: expected one net name, read {line!r}")
        names.append(line.strip())
    return names


NETS_HEADER = ["net", "layer", "gap_um", "length_before_um", "length_after_um", "status"]


def read_listed(path):
    """{net: status} of the trial's nets.tsv."""
    path = Path(path)
    if not path.is_file():
        raise MovesError(f"no list of rerouted nets {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != NETS_HEADER:
        raise MovesError(f"{path}:1: expected the header {' '.join(NETS_HEADER)}")
    listed = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(NETS_HEADER):
            raise MovesError(f"{path}:{number}: expected {len(NETS_HEADER)} fields, read {line!r}")
        listed[fields[0]] = fields[5]
    return listed


# ---------------------------------------------------------------------------------------------------------------
# geometry


class LayerIndex:
    """Boxes by layer, with a label each, for the nearest box to a set of boxes."""

    def __init__(self):
        self.boxes = {}

    def add(self, layer, box, label):
        self.boxes.setdefault(layer, []).append((box, label))

    def freeze(self):
        import numpy as np
        self.arrays = {layer: (np.array([box for box, _ in items], dtype=float), [label for _, label in items])
                       for layer, items in self.boxes.items()}
        return self

    def nearest(self, shapes):
        """(gap, label, layer) of the nearest box on the layer of one of shapes [(layer, box)], or None."""
        import numpy as np
        best = None
        for layer, box in shapes:
            if layer not in self.arrays:
                continue
            array, labels = self.arrays[layer]
            dx = np.maximum(0, np.maximum(box[0] - array[:, 2], array[:, 0] - box[2]))
            dy = np.maximum(0, np.maximum(box[1] - array[:, 3], array[:, 1] - box[3]))
            gaps = np.hypot(dx, dy)
            at = int(np.argmin(gaps))
            if best is None or gaps[at] < best[0]:
                best = (float(gaps[at]), labels[at], layer)
        return best


def via_row_layers(layer):
    """A via row of the change list counts on its cut layer Vn and on Mn and Mn+1."""
    match = re.fullmatch(r"V(\d+)", layer)
    if not match:
        return (layer,)
    number = int(match.group(1))
    return (layer, f"M{number}", f"M{number + 1}")


# ---------------------------------------------------------------------------------------------------------------
# classification


@dataclass
class Facts:
    net: str
    ndr: str | None
    listed_gap: float | None  # um, same layer
    added_gap: float | None  # um, same layer
    marker_gap: float | None  # um, same layer
    markers: list  # [Marker] that name the net


def partners(marker, net):
    return [name for name in marker.nets() if name != net]


def classify(facts, listed, moved, supplies, beside=BESIDE_UM, reach=MARKER_REACH_UM):
    """One reason from REASON_NAMES, the first whose rule holds (reason_rules)."""
    named = facts.markers
    if facts.ndr and any(set(partners(marker, facts.net)) & supplies and marker.layer in PIN_ACCESS_LAYERS
                         for marker in named):
        return "ndr-pin-access-against-supply"
    if any(set(partners(marker, facts.net)) & supplies for marker in named):
        return "marker-with-supply"
    if any(set(partners(marker, facts.net)) & listed for marker in named):
        return "marker-with-listed-net"
    if any(set(partners(marker, facts.net)) & (moved - {facts.net}) for marker in named):
        return "marker-with-moved-net"
    if named:
        return "marker-alone"
    if facts.listed_gap is not None and facts.listed_gap <= beside:
        return "beside-listed-net"
    if facts.added_gap is not None and facts.added_gap <= beside:
        return "beside-added-metal"
    if facts.marker_gap is not None and facts.marker_gap <= reach:
        return "near-marker"
    return "unexplained"


def marker_list(markers, net):
    """iteration:rule:layer:partners of the markers that name net, each once, in report order."""
    seen = []
    for marker in markers:
        others = ",".join(partners(marker, net)) or "-"
        item = f"{marker.iteration}:{marker.rule.replace(' ', '_')}:{marker.layer}:{others}"
        if item not in seen:
            seen.append(item)
    return ";".join(seen) or "-"


def describe(marker):
    """iteration:rule:layer:nets of one marker."""
    return f"{marker.iteration}:{marker.rule.replace(' ', '_')}:{marker.layer}:{','.join(marker.nets()) or '-'}"


def counts_by_reason(reasons):
    counted = Counter(reasons)
    return [(name, counted[name]) for name in REASON_NAMES if counted[name]]


def summary_lines(rows):
    lines = [f"{len(rows)} unlisted nets moved ({sum(row['clock'] == 'yes' for row in rows)} clock nets)"]
    lines += [f"  {name:<32} {count}" for name, count in counts_by_reason([row["reason"] for row in rows])]
    return lines


def write_table(path, rows):
    with open(path, "w") as stream:
        stream.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            stream.write("\t".join(str(row[column]) for column in COLUMNS) + "\n")


# ---------------------------------------------------------------------------------------------------------------
# databases


def net_items(odb, net):
    """Counter of a net's routed wire: ("seg", layer, box) of each segment and ("via", name, x, y) of each via."""
    from eco_trial import wire_items
    items = Counter()
    wire = net.getWire()
    if wire is None:
        return items
    for item in wire_items(odb, wire):
        if len(item) == 3:
            via, x, y = item
            items[("via", via.getName(), x, y)] += 1
        else:
            items[("seg", item[0].getName(), item[1])] += 1
    return items


def item_shapes(block, item):
    from eco_trial import via_shapes
    if item[0] == "seg":
        return [(item[1], item[2])]
    name, x, y = item[1:]
    via = block.getTech().findVia(name) or block.findVia(name)
    if via is None:
        raise MovesError(f"via {name} of a changed wire is neither in the technology nor in the block")
    return list(via_shapes(via, x, y))


def read_db(odb, path):
    path = Path(path)
    if not path.is_file():
        raise MovesError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() is not None else None
    if block is None:
        raise MovesError(f"{path} holds no block")
    return db, block


def run(args):
    import odb

    from jessamine import changes as change_list
    from eco_trial import supply_shapes

    trial = Path(args.trial)
    moved = read_names(trial / "disturbed.txt", "list of moved nets")
    listed_status = read_listed(trial / "nets.tsv")
    clocks = set(read_names(trial / "clock_nets.txt", "list of clock nets"))
    markers = read_markers(trial)
    try:
        changes = change_list.read(args.changes)
    except change_list.ChangeListError as error:
        raise MovesError(str(error)) from None

    _, before = read_db(odb, args.database)
    _, after = read_db(odb, trial / "6_final.odb")
    if before.getName() != after.getName() or changes.design != before.getName():
        raise MovesError(f"the database holds {before.getName()}, the trial's copy {after.getName()} and the change "
                         f"list is for {changes.design}")
    units = after.getDbUnitsPerMicron()
    if changes.dbu != units:
        raise MovesError(f"the change list has {changes.dbu} dbu per um, the database {units}")

    listed = set(listed_status)
    supplies = {args.power, args.ground}
    for name in (*listed, *moved, *supplies):
        if after.findNet(name) is None or before.findNet(name) is None:
            raise MovesError(f"net {name} of the trial is not in both databases")

    # listed nets' new wires, the supply nets' wiring and the tool's shapes, in um
    def um(box):
        return tuple(value / units for value in box)

    listed_index = LayerIndex()
    from eco_trial import wire_shapes
    for name in sorted(listed):
        net = after.findNet(name)
        if net.getWire() is not None:
            for _, layer, box in wire_shapes(odb, net.getWire()):
                listed_index.add(layer, um(box), name)
    listed_index.freeze()
    supply_index = LayerIndex()
    for name in sorted(supplies):
        for layer, box, _ in supply_shapes(after.findNet(name)):
            supply_index.add(layer, um(box), name)
    supply_index.freeze()
    added_index, added_any = LayerIndex(), LayerIndex()
    for row in changes.rows:
        for layer in via_row_layers(row.layer):
            added_index.add(layer, um(row.box), row.layer)
        added_any.add("any", um(row.box), row.layer)
    added_index.freeze()
    added_any.freeze()
    marker_index = LayerIndex()
    for marker in markers:
        marker_index.add(marker.layer, marker.box, marker)
    marker_index.freeze()

    moved_set = set(moved)
    rows = []
    for name in moved:
        old, new = net_items(odb, before.findNet(name)), net_items(odb, after.findNet(name))
        removed, added = old - new, new - old
        if not removed and not added:
            raise MovesError(f"net {name} of disturbed.txt has the same wire in both databases")
        # a removed via is looked up in the database it came from, an added one in the copy
        shapes = [(layer, um(box)) for part, block in ((removed, before), (added, after)) for item in part
                  for layer, box in item_shapes(block, item)]
        length = {key: sum(max(item[2][2] - item[2][0], item[2][3] - item[2][1]) * count
                           for item, count in part.items() if item[0] == "seg") / units
                  for key, part in (("removed", removed), ("added", added))}
        vias = sum(count for part in (removed, added) for item, count in part.items() if item[0] == "via")
        bounds = (min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
                  max(box[2] for _, box in shapes), max(box[3] for _, box in shapes))
        net = after.findNet(name)
        rule = net.getNonDefaultRule()
        ndr = rule.getName() if rule is not None else None
        near_listed = listed_index.nearest(shapes)
        near_added = added_index.nearest(shapes)
        near_any = added_any.nearest([("any", box) for _, box in shapes])
        near_supply = supply_index.nearest(shapes)
        near_marker = marker_index.nearest(shapes)
        named = [marker for marker in markers if name in marker.nets()]
        facts = Facts(name, ndr, near_listed and near_listed[0], near_added and near_added[0],
                      near_marker and near_marker[0], named)
        reason = classify(facts, listed, moved_set, supplies, args.beside_um, args.marker_reach_um)

        def gap(found):
            return "-" if found is None else f"{found[0]:.3f}"

        rows.append({
            "net": name, "clock": "yes" if name in clocks else "no", "ndr": ndr or "-",
            "removed_um": f"{length['removed']:.3f}", "added_um": f"{length['added']:.3f}", "vias_changed": vias,
            "x0_um": f"{bounds[0]:.3f}", "y0_um": f"{bounds[1]:.3f}", "x1_um": f"{bounds[2]:.3f}",
            "y1_um": f"{bounds[3]:.3f}",
            "listed_net": near_listed[1] if near_listed else "-", "listed_gap_um": gap(near_listed),
            "added_gap_um": gap(near_added), "added_layer": near_added[2] if near_added else "-",
            "added_gap_planar_um": gap(near_any),
            "supply_gap_um": gap(near_supply),
            "supply_on": f"{near_supply[1]}@{near_supply[2]}" if near_supply else "-",
            "marker_gap_um": gap(near_marker), "marker_nearest": describe(near_marker[1]) if near_marker else "-",
            "markers": marker_list(named, name), "reason": reason,
        })
    return rows, markers


def main(argv=None):
    rules = "\n".join(f"  {name}: {text}" for name, text in reason_rules())
    parser = argparse.ArgumentParser(
        prog="eco_moves.py", formatter_class=argparse.RawDescriptionHelpFormatter,
        description="Tells why the ECO trial's free router moved each net of disturbed.txt, and writes moved.tsv "
                    "in the trial's folder.",
        epilog="Distances are gaps between boxes on the same layer (a via counts on its cut layer and its two metal "
               "layers), measured from every shape of the net's wire that the route removed or added. Each net gets "
               "the first reason whose rule holds, with the default thresholds:\n" + rules)
    parser.add_argument("--trial", required=True, help="the trial's output folder (read, and moved.tsv written)")
    parser.add_argument("--database", required=True, help="the database the trial rerouted (read only)")
    parser.add_argument("--changes", required=True, help="the change list of that database")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--beside-um", type=float, default=BESIDE_UM,
                        help="largest gap to a listed net or to added metal that counts as beside, um")
    parser.add_argument("--marker-reach-um", type=float, default=MARKER_REACH_UM,
                        help="largest gap to a marker of any net that counts as near it, um")
    args = parser.parse_args(sys.argv[1:] if argv is None else argv)
    try:
        rows, markers = run(args)
    except MovesError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
    write_table(Path(args.trial) / "moved.tsv", rows)
    lines = summary_lines(rows)
    lines.append(f"{len(markers)} markers read from the router's reports (none is written of its 0th iteration)")
    (Path(args.trial) / "moved.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
