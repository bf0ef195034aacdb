import argparse
import json
import math
import os
import re
import resource
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from jessamine import changes as change_list  # noqa: E402
from jessamine import config as tool_config  # noqa: E402

OUTPUTS = ("6_final.odb", "summary.json", "summary.txt", "nets.tsv", "disturbed.txt", "clock_nets.txt", "markers.tsv",
           "congestion.rpt", "route_drc.rpt", "maze.log")
SIGNAL_TYPES = ("SIGNAL", "RESET", "SCAN")
LAYER_SETTINGS = ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_ROUTING_LAYER", "FASTROUTE_TCL")
OPTIONAL_SETTINGS = ("PLATFORM_TCL",)

# detail_route.tcl passes these only where the flow sets them
ROUTE_OPTIONS = {"dbProcessNode": "-db_process_node", "OR_SEED": "-or_seed", "OR_K": "-or_k",
                 "VIA_IN_PIN_MIN_LAYER": "-via_in_pin_bottom_layer", "VIA_IN_PIN_MAX_LAYER": "-via_in_pin_top_layer",
                 "REPAIR_PDN_VIA_LAYER": "-repair_pdn_vias"}


class TrialError(Exception):
    def __init__(self, message, status=1):
        super().__init__(message)
        self.status = status


class Session:
    def __init__(self, design):
        self.design = design

    def tcl(self, command):
        # evalTclString neither raises nor returns an error, so every command is caught here
        self.design.evalTclString(f"set ::eco_failed [catch {{{command}}} ::eco_result]")
        result = self.design.evalTclString("set ::eco_result")
        if self.design.evalTclString("set ::eco_failed") != "0":
            raise TrialError(f"'{command.split()[0]}' failed: {result}")
        return result


def platform_settings(platform):
    """The routing variables of the platform's config.mk, with the environment over them as make's ?= allows."""
    path = Path(platform) / "config.mk"
    if not path.is_file():
        raise TrialError(f"no platform configuration {path}", 2)
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*(\?=|:=|=)\s*(\S*)\s*$", line)
        if match and match.group(1) in (*LAYER_SETTINGS, *OPTIONAL_SETTINGS, *ROUTE_OPTIONS):
            found[match.group(1)] = match.group(3).replace("$(PLATFORM_DIR)", str(platform))
    for name in (*LAYER_SETTINGS, *OPTIONAL_SETTINGS, *ROUTE_OPTIONS):
        if os.environ.get(name):
            found[name] = os.environ[name]
    missing = [name for name in LAYER_SETTINGS if not found.get(name)]
    if missing:
        raise TrialError(f"{path} sets no {', '.join(missing)}", 2)
    return found


def box_gap(a, b):
    dx = max(0, a[0] - b[2], b[0] - a[2])
    dy = max(0, a[1] - b[3], b[1] - a[3])
    return math.hypot(dx, dy)


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def via_shapes(via, x, y):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            yield layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


def wire_items(odb, wire):
    """[(via, x, y) or (layer, box)] of a routed wire, in path order."""
    items = []
    paths, path = odb.dbWirePathItr(), odb.dbWirePath()
    paths.begin(wire)
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                bound = via.getBBox()
                items.append((via, item.xMin() - bound.xMin(), item.yMin() - bound.yMin()))
            else:
                items.append((item.getTechLayer(), (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
    return items


def wire_shapes(odb, wire):
    """[(node, layer, box)] of a routed wire. The shapes of one via share a node."""
    shapes = []
    for node, item in enumerate(wire_items(odb, wire), 1):
        if len(item) == 3:
            shapes.extend((node, layer, box) for layer, box in via_shapes(*item))
        else:
            shapes.append((node, item[0].getName(), item[1]))
    return shapes


def special_pieces(box):
    """Boxes whose union is box, each with one even side. The router reads a special wire as a path along its longer
    even side and stops on a box whose sides are both odd."""
    x0, y0, x1, y1 = box
    if (x1 - x0) % 2 == 0 or (y1 - y0) % 2 == 0:
        return [box]
    if x1 - x0 > 1:
        return [(x0, y0, x1 - 1, y1), (x0 + 1, y0, x1, y1)]
    if y1 - y0 > 1:
        return [(x0, y0, x1, y1 - 1), (x0, y0 + 1, x1, y1)]
    raise TrialError(f"a wire shape of one database unit at ({x0}, {y0}) cannot be held as a special wire")


def hold_nets(odb, block, listed):
    """Makes every net that is neither listed nor special a special net, with its wire's shapes as special wires, so
    that the router takes them as fixed. The net's own wire is detached and its guides are kept aside: the router
    rewrites the wires of special nets as it writes back, and stops on a guide of a special net (DRT-0218).
    Returns what release_nets needs to undo it."""
    held = []
    for net in block.getNets():
        if net.getName() in listed or net.isSpecial():
            continue
        special = odb.dbSWire_create(net, "ROUTED")
        for item in wire_items(odb, net.getWire()) if net.getWire() is not None else []:
            if len(item) == 3:
                odb.dbSBox_create(special, *item, "NONE")
            else:
                for box in special_pieces(item[1]):
                    odb.dbSBox_create(special, item[0], *box, "NONE")
        guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(), guide.isJumper(),
                   guide.isConnectedToTerm()) for guide in net.getGuides()]
        net.clearGuides()
        wire = net.getWire()
        if wire is not None:
            wire.detach()
        net.setSpecial()
        held.append((special, wire, guides))
    return held


def release_nets(odb, held):
    for special, wire, guides in held:
        net = special.getNet()
        odb.dbSWire_destroy(special)
        net.clearSpecial()
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        if wire is not None:
            wire.attach(net)
        for layer, via_layer, box, congested, jumper, to_term in guides:
            guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(to_term)


def guide_list(net):
    return sorted((guide.getLayer().getName(), guide.getViaLayer().getName() if guide.getViaLayer() else "",
                   guide.getBox().xMin(), guide.getBox().yMin(), guide.getBox().xMax(), guide.getBox().yMax(),
                   guide.isCongested(), guide.isJumper(), guide.isConnectedToTerm()) for guide in net.getGuides())


def supply_shapes(net):
    """[(layer, box, is_via)] of a supply net's special wiring."""
    shapes = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes.extend((layer, rect, True) for layer, rect in via_shapes(via, x, y))
            else:
                shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), False))
    return shapes


def signature(odb, net):
    wire = net.getWire()
    return None if wire is None else tuple(sorted((layer, box) for _, layer, box in wire_shapes(odb, wire)))


def open_terminals(odb, net):
    """Number of terminals of the net that its wire leaves apart from the first, by a trace of shapes that touch."""
    terminals = [[(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                  for layer, rect in iterm.getGeometries()] for iterm in net.getITerms()]
    for port in net.getBTerms():
        terminals.append([(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                          for pin in port.getBPins() for box in pin.getBoxes()])
    if len(terminals) < 2:
        return 0
    wire = net.getWire()
    if wire is None:
        return len(terminals) - 1

    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    by_layer = {}
    for node, layer, box in wire_shapes(odb, wire):
        by_layer.setdefault(layer, []).append((box, node))
    for index, shapes in enumerate(terminals):
        for layer, box in shapes:
            by_layer.setdefault(layer, []).append((box, -1 - index))
    for shapes in by_layer.values():
        shapes.sort()
        active = []
        for box, node in shapes:
            active = [item for item in active if item[0][2] >= box[0]]
            for other, other_node in active:
                if touches(box, other):
                    parent[find(node)] = find(other_node)
            active.append((box, node))
    groups = {find(-1 - index) for index in range(len(terminals))}
    return len(groups) - 1


def match_rows(rows, block):
    """Rows of the change list that have no shape of their own in the database."""
    bucket = 5000
    wires, cuts = set(), {}
    for name in {row.net for row in rows}:
        net = block.findNet(name)
        for layer, box, is_via in supply_shapes(net) if net is not None else []:
            if not is_via:
                wires.add((name, layer, box))
            elif layer.startswith("V"):
                cuts.setdefault((name, layer, box[0] // bucket, box[1] // bucket), []).append(box)
    missing = []
    for row in rows:
        if row.kind == "wire":
            hit = (row.net, row.layer, row.box) in wires
        else:
            inside = [box for i in range(row.x0 // bucket, row.x1 // bucket + 1)
                      for j in range(row.y0 // bucket, row.y1 // bucket + 1)
                      for box in cuts.get((row.net, row.layer, i, j), ())
                      if row.x0 <= box[0] and row.y0 <= box[1] and box[2] <= row.x1 and box[3] <= row.y1]
            hit = len(inside) >= row.cuts[0] * row.cuts[1]
        if not hit:
            missing.append(row)
    return missing


def nearest_nets(odb, block, tech, added, excluded, reach_tracks):
    """{net: (gap in dbu, layer)} of the signal nets whose wire on a layer of the added metal lies within
    reach_tracks pitches of it."""
    bucket = 5000
    index = {}
    reaches = {layer: math.ceil(reach_tracks * tech.findLayer(layer).getPitch()) for layer, _ in added}
    for layer, box in added:
        reach = reaches[layer]
        for i in range((box[0] - reach) // bucket, (box[2] + reach) // bucket + 1):
            for j in range((box[1] - reach) // bucket, (box[3] + reach) // bucket + 1):
                index.setdefault((layer, i, j), []).append(box)

    nearest = {}
    for net in block.getNets():
        if net.getName() in excluded or net.getWire() is None:
            continue
        best = None
        for _, layer, box in wire_shapes(odb, net.getWire()):
            if layer not in reaches:
                continue
            for i in range(box[0] // bucket, box[2] // bucket + 1):
                for j in range(box[1] // bucket, box[3] // bucket + 1):
                    for other in index.get((layer, i, j), ()):
                        gap = box_gap(box, other)
                        if gap <= reaches[layer] and (best is None or gap < best[0]):
                            best = (gap, layer)
        if best is not None:
            nearest[net.getName()] = best
    return nearest


def wire_bounds(odb, nets, margin, die):
    boxes = [box for net in nets if net.getWire() is not None for _, _, box in wire_shapes(odb, net.getWire())]
    if not boxes:
        return None
    return (max(die[0], min(box[0] for box in boxes) - margin), max(die[1], min(box[1] for box in boxes) - margin),
            min(die[2], max(box[2] for box in boxes) + margin), min(die[3], max(box[3] for box in boxes) + margin))


MARKER = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - "
                    r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def checked_markers(database, box, tiles, folder, threads):
    """[(rule, layer, nets, box in um)] that the router's checker finds inside box in a fresh session at every
    tile size. A marker seen at one tile size only stands where a tile's edge parts a via from its wire."""
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "check.log"
    env = dict(os.environ, ECO_CHECK_DATABASE=str(database), ECO_CHECK_BOX=" ".join(map(str, box)),
               ECO_CHECK_TILES=" ".join(map(str, tiles)), ECO_CHECK_FOLDER=str(folder))
    argv = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(ROOT / "flow" / "eco_trial.tcl")]
    with open(log, "w") as stream:
        try:
            done = subprocess.run(argv, stdout=stream, stderr=subprocess.STDOUT, env=env, stdin=subprocess.DEVNULL,
                                  timeout=3600)
        except subprocess.TimeoutExpired:
            raise TrialError(f"the router's checker timed out; log {log}") from None
    text = log.read_text(errors="replace")
    counts = dict(re.findall(r"^markers (\S+) (\d+)$", text, re.MULTILINE))
    if done.returncode != 0 or "ECO CHECK FINISHED" not in text or len(counts) != len(tiles):
        raise TrialError(f"the router's checker did not finish (exit {done.returncode}); log {log}")
    found = []
    for tile in tiles:
        markers = [(rule.strip(), layer, " ".join(sorted(nets.replace("net:", "").split())),
                    tuple(float(value) for value in corners))
                   for rule, nets, *corners, layer in MARKER.findall((folder / f"tile{tile}.rpt").read_text())]
        if len(markers) != int(counts[str(tile)]):
            raise TrialError(f"read {len(markers)} of the checker's {counts[str(tile)]} markers at tile {tile} um; log {log}")
        found.append(markers)
    first, *others = found
    return [marker for marker in first
            if all(any(other[:3] == marker[:3] and touches(other[3], marker[3]) for other in markers) for markers in others)]


def run(args, summary, timings):
    import odb
    from openroad import Design, Tech

    started = time.monotonic()

    def lap(step):
        nonlocal started
        timings[step] = round(time.monotonic() - started, 1)
        print(f"eco: {step} {timings[step]} s", flush=True)
        started = time.monotonic()

    out = Path(args.out)
    database = Path(args.database).resolve()
    result = (out / "6_final.odb").resolve()
    if not database.is_file():
        raise TrialError(f"no database {database}", 2)
    if result == database:
        raise TrialError("the output folder holds the input database", 2)
    try:
        config = tool_config.load(args.config)
        changes = change_list.read(args.changes)
    except (tool_config.ConfigError, change_list.ChangeListError) as error:
        raise TrialError(str(error), 2) from None
    settings = platform_settings(args.platform)
    liberty = config.liberty["slow"]
    sdc = config.modes[0].sdc

    # design and timer
    tech = Tech()
    design = Design(tech)
    session = Session(design)
    session.tcl(f"set_thread_count {args.threads}")
    if settings.get("PLATFORM_TCL"):
        session.tcl(f"source {{{settings['PLATFORM_TCL']}}}")
    for file in liberty:
        session.tcl(f"read_liberty {{{file}}}")
    session.tcl(f"read_db {{{database}}}")
    block = design.getBlock()
    db_tech = block.getTech()
    # the SDC is read without any mode's variables, as the flow reads it, so every clock of every mode is traced
    for file in sdc:
        session.tcl(f"read_sdc {{{file}}}")
    lap("read")

    # change list against the database
    if changes.design != block.getName():
        raise TrialError(f"the change list is for {changes.design}, the database holds {block.getName()}", 2)
    if changes.dbu != block.getDbUnitsPerMicron():
        raise TrialError(f"the change list has {changes.dbu} dbu per um, the database {block.getDbUnitsPerMicron()}", 2)
    if not changes.rows:
        raise TrialError("the change list adds no shape", 2)
    missing = match_rows(changes.rows, block)
    if missing:
        shown = ", ".join(f"row {row.id} ({row.net} {row.kind} {row.place(changes.dbu)})" for row in missing[:5])
        raise TrialError(f"{len(missing)} of {len(changes.rows)} rows of the change list are not in the database: {shown}", 2)
    added = [(row.layer, row.box) for row in changes.rows if row.kind == "wire"]
    summary["change_rows"] = len(changes.rows)

    # flow routing settings
    stored = (block.getMinRoutingLayer(), block.getMaxRoutingLayer(), block.getMinLayerForClock(), block.getMaxLayerForClock())
    for name in LAYER_SETTINGS:
        os.environ[name] = settings[name]
    session.tcl(f"source {{{settings['FASTROUTE_TCL']}}}")
    applied = (block.getMinRoutingLayer(), block.getMaxRoutingLayer(), block.getMinLayerForClock(), block.getMaxLayerForClock())
    if applied != stored:
        raise TrialError(f"the platform's routing layers {applied} differ from those the block was routed with {stored}", 2)
    summary["routing_layers"] = {name: settings[name] for name in LAYER_SETTINGS[:3]}

    # nets to reroute
    clock_names = set(session.tcl("join [lmap net [sta::find_all_clk_nets] {$net getName}] \\n").split())
    excluded = set(clock_names)
    for net in block.getNets():
        name = net.getName()
        if (net.getSigType() not in SIGNAL_TYPES or net.isSpecial() or net.isDoNotTouch() or config.protected(name)
                or name in (config.power_net, config.ground_net)):
            excluded.add(name)
    nearest = nearest_nets(odb, block, db_tech, added, excluded, args.reach_tracks)
    chosen = sorted(nearest, key=lambda name: (nearest[name][0], name))[:args.nets]
    summary["clock_nets"] = len(clock_names)
    summary["nets_in_reach"] = len(nearest)
    summary["nets_rerouted"] = len(chosen)
    lap("select")
    if not chosen:
        raise TrialError(f"no signal net has wire within {args.reach_tracks} tracks of the added metal", 2)

    # state before
    units = block.getDbUnitsPerMicron()
    nets = {name: block.findNet(name) for name in chosen}
    before = {name: design.getNetRoutedLength(net) for name, net in nets.items()}
    shapes_before = {name: signature(odb, net) for name, net in nets.items()}
    opens_before = [name for name, net in nets.items() if open_terminals(odb, net)]
    others = {net.getName(): signature(odb, net) for net in block.getNets()
              if net.getName() not in nets and net.getSigType() not in ("POWER", "GROUND")}
    supplies = {name: sorted(supply_shapes(block.findNet(name))) for name in (config.power_net, config.ground_net)}
    die = block.getDieArea()
    die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    region = wire_bounds(odb, nets.values(), units, die)
    markers_before = checked_markers(database, region, args.check_tiles_um, out / "check_before", args.threads)
    lap("before")

    # reroute, with every other net held as fixed special wiring unless the router is let free
    congestion = out / "congestion.rpt"
    held = []
    if args.free:
        session.tcl("global_route -start_incremental")
        router = design.getGlobalRouter()
        for net in nets.values():
            odb.dbWire_destroy(net.getWire())
            router.addDirtyNet(net)
        session.tcl(f"global_route -end_incremental -congestion_report_file {{{congestion}}}")
    else:
        for net in nets.values():
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        held = hold_nets(odb, block, set(nets))
        lap("hold")
        session.tcl(f"global_route -congestion_report_file {{{congestion}}}")
    summary["nets_held"] = len(held)
    lap("global_route")
    options = [f"-output_drc {{{out / 'route_drc.rpt'}}}", f"-output_maze {{{out / 'maze.log'}}}",
               f"-droute_end_iter {args.droute_end_iter}", "-verbose 1",
               # markers after every iteration (route_drc.rpt-N.rpt), from which flow/eco_moves.py tells why the
               # router moved each unlisted net
               "-drc_report_iter_step 1"]
    options += [f"{flag} {settings[name]}" for name, flag in ROUTE_OPTIONS.items() if settings.get(name)]
    # held nets keep the access points stored in the database, since the router crashes writing its own back onto
    # the pins of special nets (dbITerm::setAccessPoint)
    if held:
        options.append("-no_pin_access")
    session.tcl("detailed_route " + " ".join(options))
    router_violations = int(session.tcl("drt::detailed_route_num_drvs"))
    release_nets(odb, held)
    lap("detailed_route")

    # state after
    after = {name: design.getNetRoutedLength(net) for name, net in nets.items()}
    failed = {name: open_terminals(odb, net) for name, net in nets.items()}
    failed = {name: count for name, count in failed.items() if count}
    unchanged = [name for name, net in nets.items() if signature(odb, net) == shapes_before[name]]
    disturbed = sorted(name for name, shapes in others.items() if signature(odb, block.findNet(name)) != shapes)
    supply_changed = [name for name, shapes in supplies.items() if sorted(supply_shapes(block.findNet(name))) != shapes]
    bounds = wire_bounds(odb, nets.values(), units, die) or region
    region = (min(region[0], bounds[0]), min(region[1], bounds[1]), max(region[2], bounds[2]), max(region[3], bounds[3]))
    session.tcl(f"write_db {{{result}}}")
    markers_after = checked_markers(result, region, args.check_tiles_um, out / "check_after", args.threads)
    new_markers = [marker for marker in markers_after
                   if not any(old[:2] == marker[:2] and touches(old[3], marker[3]) for old in markers_before)]
    with open(out / "markers.tsv", "w") as stream:
        stream.write("check\trule\tlayer\tnets\tx0_um\ty0_um\tx1_um\ty1_um\tnew\n")
        for check, markers in (("before", markers_before), ("after", markers_after)):
            for marker in sorted(markers):
                rule, layer, names, box = marker
                new = "yes" if check == "after" and marker in new_markers else "-"
                stream.write(f"{check}\t{rule}\t{layer}\t{names}\t" + "\t".join(f"{value:.3f}" for value in box) + f"\t{new}\n")
    lap("after")

    with open(out / "nets.tsv", "w") as stream:
        stream.write("net\tlayer\tgap_um\tlength_before_um\tlength_after_um\tstatus\n")
        for name in chosen:
            gap, layer = nearest[name]
            status = f"open:{failed[name]}" if name in failed else "as-before" if name in unchanged else "rerouted"
            stream.write(f"{name}\t{layer}\t{gap / units:.3f}\t{before[name] / units:.3f}\t{after[name] / units:.3f}\t{status}\n")
    (out / "disturbed.txt").write_text("".join(f"{name}\n" for name in disturbed))
    # the timer's clock nets, for flow/eco_moves.py
    (out / "clock_nets.txt").write_text("".join(f"{name}\n" for name in sorted(clock_names)))

    summary.update({
        "database_out": str(result),
        "nets_failed": len(failed),
        "nets_back_as_before": len(unchanged),
        "nets_open_before": len(opens_before),
        "router_violations_after": router_violations,
        "checker_region_um": [round(value / units, 3) for value in region],
        "checker_markers_before": len(markers_before),
        "checker_markers_after": len(markers_after),
        "checker_markers_new": len(new_markers),
        "wire_length_before_um": round(sum(before.values()) / units, 3),
        "wire_length_after_um": round(sum(after.values()) / units, 3),
        "free": bool(args.free),
        "other_nets_changed": len(disturbed),
        "clock_nets_changed": len(clock_names & set(disturbed)),
        "supply_nets_changed": supply_changed,
    })
    problems = failures(summary)
    if problems:
        raise TrialError("; ".join(problems))


def failures(summary):
    problems = []
    if summary["router_violations_after"]:
        problems.append(f"the router left {summary['router_violations_after']} violations")
    if summary["checker_markers_new"]:
        problems.append(f"the router's checker finds {summary['checker_markers_new']} markers that were not there before")
    if summary["nets_failed"]:
        problems.append(f"{summary['nets_failed']} listed nets are not routed to all their pins")
    # a free route repairs what its checker flags by moving neighbours too; those moves are listed, not failed
    if summary["other_nets_changed"] and not summary.get("free"):
        problems.append(f"the router changed {summary['other_nets_changed']} nets that are not on its list "
                        f"({summary['clock_nets_changed']} of them clock nets)")
    if summary["supply_nets_changed"]:
        problems.append(f"the router changed the wiring of {', '.join(summary['supply_nets_changed'])}")
    if summary["nets_open_before"]:
        problems.append(f"{summary['nets_open_before']} nets read as open before the reroute, so the trace is not to be trusted")
    return problems


def write_summary(out, summary):
    (out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    rows = [
        ("status", summary.get("status")),
        ("nets asked", summary.get("nets_asked")),
        ("signal nets in reach", summary.get("nets_in_reach")),
        ("nets rerouted", summary.get("nets_rerouted")),
        ("of them routed as before", summary.get("nets_back_as_before")),
        ("nets failed to route", summary.get("nets_failed")),
        ("router violations after", summary.get("router_violations_after")),
        ("checker markers before", summary.get("checker_markers_before")),
        ("checker markers after", summary.get("checker_markers_after")),
        ("of them new", summary.get("checker_markers_new")),
        ("wire length before (um)", summary.get("wire_length_before_um")),
        ("wire length after (um)", summary.get("wire_length_after_um")),
        ("nets held as fixed", summary.get("nets_held")),
        ("other nets changed", summary.get("other_nets_changed")),
        ("of them clock nets", summary.get("clock_nets_changed")),
        ("run time (s)", summary.get("run_time_s")),
        ("peak memory (GB)", summary.get("peak_memory_gb")),
    ]
    width = max(len(label) for label, _ in rows)
    lines = [f"{label:<{width}}  {'-' if value is None else value}" for label, value in rows]
    if summary.get("error"):
        lines.append(f"{'error':<{width}}  {summary['error']}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(prog="eco_trial.py",
                                     description="Reroutes the signal nets nearest the added supply metal of an augmented block.")
    parser.add_argument("--database", required=True, help="augmented database (read only)")
    parser.add_argument("--changes", required=True, help="change list of the augmented database")
    parser.add_argument("--config", required=True, help="the tool's configuration of the block, for Liberty and SDC")
    parser.add_argument("--out", required=True, help="folder for the rerouted database and the summary")
    parser.add_argument("--nets", type=int, default=200, help="number of nets to reroute")
    parser.add_argument("--reach-tracks", type=float, default=3.0,
                        help="largest gap between a net's wire and added metal on the same layer, in tracks")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--droute-end-iter", type=int, default=64, help="detailed route iterations (the flow's default)")
    parser.add_argument("--check-tiles-um", type=float, nargs="+", default=[17.0, 21.3, 13.1],
                        help="tile sizes at which the router's checker must see a marker, um")
    parser.add_argument("--free", action="store_true",
                        help="let the router move other nets too, as a plain incremental route does; they are listed in disturbed.txt")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args(sys.argv[1:])

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in OUTPUTS:
        (out / name).unlink(missing_ok=True)
    # the iteration reports of an earlier trial in the folder would be read as this one's
    for report in out.glob("route_drc.rpt-*.rpt"):
        report.unlink()
    for name in ("check_before", "check_after"):
        shutil.rmtree(out / name, ignore_errors=True)
    began = time.monotonic()
    timings = {}
    summary = {"database": args.database, "changes": args.changes, "nets_asked": args.nets,
               "reach_tracks": args.reach_tracks, "threads": args.threads, "step_s": timings}
    status = 0
    try:
        run(args, summary, timings)
        summary["status"] = "pass"
    except TrialError as error:
        summary["status"] = "error" if error.status == 2 else "fail"
        summary["error"] = str(error)
        status = error.status
    except Exception as error:
        summary["status"] = "fail"
        summary["error"] = f"{type(error).__name__}: {error}"
        status = 1
        traceback.print_exc()
    summary["run_time_s"] = round(time.monotonic() - began, 1)
    # the router runs in this process and the checker in children, so the larger of the two peaks is the trial's
    peak = max(resource.getrusage(who).ru_maxrss for who in (resource.RUSAGE_SELF, resource.RUSAGE_CHILDREN))
    summary["peak_memory_gb"] = round(peak / 2**20, 2)
    write_summary(out, summary)
    if status:
        print(f"error: {summary['error']}", file=sys.stderr)
    sys.exit(status)


if __name__ == "__main__":
    main()
