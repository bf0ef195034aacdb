import fnmatch
import json
import queue
import re
import shutil
import subprocess
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path
from types import SimpleNamespace

import numpy as np

TCL = Path(__file__).parent / "tcl"
CHECKS = ("setup", "hold")
CONTEXT_ARRAYS = ("net_setup_slack", "net_hold_slack", "net_driver_res", "net_wire_res", "net_is_clock", "net_dont_touch",
                  "endpoint_setup_slack", "endpoint_hold_slack", "endpoint_net", "fanout_ptr", "fanout_endpoint",
                  "capture_ptr", "capture_endpoint", "scene_setup_wns", "scene_setup_tns", "scene_hold_wns", "scene_hold_tns")
REFERENCE_ARRAYS = ("reference_tree_ptr", "reference_tree_net", "reference_input_ptr", "reference_input_endpoint",
                    "reference_output_ptr", "reference_output_endpoint", "reference_later", "reference_earlier")
SCENE_TIMEOUT_S = 3600
CHECK_TIMEOUT_S = 900


class TimingError(Exception):
    pass


# openroad plumbing

def tcl_word(value):
    text = str(value)
    if text == "":
        return "{}"
    return re.sub(r'([\\{}\[\]$"; \t])', r"\\\1", text).replace("\n", "\\n")


def tcl_value(value):
    if isinstance(value, dict):
        return " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items())
    if isinstance(value, (list, tuple)):
        return " ".join(tcl_word(item) for item in value)
    return tcl_word(value)


def write_settings(path, values, script):
    lines = ["namespace eval jessamine {"]
    for name, value in values.items():
        lines.append(f"    variable {name} [list {tcl_value(value)}]" if isinstance(value, (list, tuple, dict))
                     else f"    variable {name} {tcl_word(value)}")
    lines.append("}")
    lines.append(f"source {tcl_word(script)}")
    path.write_text("\n".join(lines) + "\n")
    return path


def openroad_command(settings):
    if shutil.which("openroad") is None:
        raise TimingError("openroad is not on PATH")
    return ["openroad", "-no_init", "-no_splash", "-exit", str(settings)]


def run_openroad(settings, log, timeout=SCENE_TIMEOUT_S):
    with open(log, "w") as stream:
        try:
            done = subprocess.run(openroad_command(settings), stdin=subprocess.DEVNULL, stdout=stream,
                                  stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise TimingError(f"openroad ran past {timeout} s; see {log}") from None
    if done.returncode != 0:
        raise TimingError(f"openroad failed (exit {done.returncode}); see {log}: {tail(log)}")


def tail(log, lines=3):
    try:
        return " | ".join(Path(log).read_text(errors="replace").strip().splitlines()[-lines:])
    except OSError:
        return "no log"


def timer_libraries(paths, folder):
    """The Liberty files as the timer should read them.

    The asap7 clock-gate cells give their falling-only arc a condition that disables the default arc, so a gate held
    open passes no rising edge. A run-time copy without that condition is read instead, as sign-off does.
    """
    found = []
    for path in map(Path, paths):
        if path.suffix != ".lib":
            found.append(path.resolve())
            continue
        text = path.read_text(errors="replace")
        mended, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
        if not count:
            found.append(path.resolve())
            continue
        copy = (Path(folder) / "liberty" / path.name).resolve()
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(mended)
        found.append(copy)
    return found


def scenes_of(config):
    return [(mode, corner) for mode in config.modes for corner in config.corners]


def scene_name(mode, corner):
    return f"{mode.name}/{corner}"


def file_name(scene):
    return scene.replace("/", "_")


def cut_resistances(config):
    return {layer: ohms for layer, ohms in config.resistance.items() if layer.startswith("V")}


def extract(config, database, spef, log):
    """One OpenRCX run on the database. asap7 has one rule set, so the SPEF serves every corner."""
    if config.rcx_rules is None:
        raise TimingError("parasitics.rcx_rules is needed to extract the database")
    spef = Path(spef)
    settings = write_settings(spef.with_suffix(".extract.tcl"), {
        "step": "extract", "odb": Path(database).resolve(), "rules": config.rcx_rules, "spef": spef.resolve(),
        "cut_ohms": cut_resistances(config)}, TCL / "verify.tcl")
    spef.unlink(missing_ok=True)
    run_openroad(settings, log)
    if not spef.exists() or "*D_NET" not in spef.read_text(errors="replace")[:10_000_000]:
        raise TimingError(f"extraction wrote no routed net; see {log}")
    mend_divider(spef)
    return spef


def mend_divider(spef):
    """A flat layout may hold '/' inside names, which the reader would take as hierarchy: switch the divider to '|'."""
    text = spef.read_text()
    head = text[:text.find("*D_NET")]
    if re.search(r"^\*DIVIDER /", head, re.M) and re.search(r"^\*\d+ \S*[^\\\s]/", head, re.M):
        spef.write_text(text.replace("*DIVIDER /", "*DIVIDER |", 1))


def scene_settings(config, mode, corner, database, spef, folder, **extra):
    return {"libs": timer_libraries(config.liberty[corner], folder), "odb": Path(database).resolve(),
            "spef": Path(spef).resolve(), "sdc": [Path(path).resolve() for path in mode.sdc],
            "vars": dict(mode.vars) | {"SIGNOFF_MODE": mode.name, "SIGNOFF_ROLE": corner},
            "derate": config.derate, "root": Path.cwd(), **extra}


def read_rows(path):
    rows = []
    text = Path(path).read_text()
    for line in text.splitlines():
        rows.append(line.split("\t"))
    if not rows or rows[-1] != ["done"]:
        raise TimingError(f"{path} is cut off")
    return rows


def seconds(text):
    return float("inf") if text in ("inf", "INF", "") else float(text)


# parasitics

class Spef:
    """A SPEF file held by net, for wire resistance and for patches that add ground capacitance to a net."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        start = self.text.find("*D_NET")
        if start < 0:
            raise TimingError(f"{path} holds no *D_NET")
        head = self.text[:start]
        cut = min([index for index in (head.find(key) for key in ("*NAME_MAP", "*POWER_NETS", "*GROUND_NETS", "*PORTS"))
                   if index >= 0] or [start])
        self.header = head[:cut]
        divider = re.search(r"^\*DIVIDER (\S)", self.header, re.M)
        self.divider = divider[1] if divider else "/"
        unit = re.search(r"^\*C_UNIT ([\d.eE+-]+) (\w+)", self.header, re.M)
        self.farads_per_unit = float(unit[1]) * {"PF": 1e-12, "FF": 1e-15}[unit[2].upper()] if unit else 1e-12
        unit = re.search(r"^\*R_UNIT ([\d.eE+-]+) (\w+)", self.header, re.M)
        self.ohms_per_unit = float(unit[1]) * {"OHM": 1.0, "KOHM": 1e3}[unit[2].upper()] if unit else 1.0
        self.names = {}
        section = re.search(r"^\*NAME_MAP\s*\n(.*?)(?=^\*(?:PORTS|POWER_NETS|GROUND_NETS|D_NET)\b)", head, re.M | re.S)
        if section:
            for line in section[1].splitlines():
                parts = line.split()
                if len(parts) == 2:
                    self.names[parts[0]] = parts[1]
        self.blocks = {}
        self.wire_res = {}
        for match in re.finditer(r"^\*D_NET (\S+) ([\d.eE+-]+).*?^\*END\b", self.text, re.M | re.S):
            name = canonical(self.names.get(match[1], match[1]))
            self.blocks[name] = (match.start(), match.end())
            ohms = 0.0
            body = match[0]
            at = body.find("*RES")
            if at >= 0:
                for line in body[at:].splitlines()[1:]:
                    parts = line.split()
                    if len(parts) >= 4:
                        ohms += float(parts[3])
            self.wire_res[name] = ohms * self.ohms_per_unit

    def demapped(self, text):
        return re.sub(r"\*\d+(?=[\s:]|$)", lambda match: self.names.get(match[0], match[0]), text, flags=re.M)

    def block(self, net):
        start, end = self.blocks[canonical(net)]
        return self.text[start:end]

    def patched(self, net, farads):
        """The net's block with farads of ground capacitance spread evenly over its own nodes."""
        lines = self.demapped(self.block(net)).splitlines()
        total = float(lines[0].split()[2])
        added = farads / self.farads_per_unit
        lines[0] = " ".join([*lines[0].split()[:2], f"{total + added:.6g}"])
        if added <= 0:
            return "\n".join(lines) + "\n"
        section = None
        nodes, last, connections, at_res = [], 0, [], None
        for index, line in enumerate(lines):
            if line.startswith("*"):
                section = line.split()[0]
                if section in ("*RES", "*END") and at_res is None:
                    at_res = index
                continue
            parts = line.split()
            if section == "*CONN" and len(parts) >= 3:
                connections.append(parts[1])
            elif section == "*CAP" and parts:
                last = max(last, int(parts[0]))
                if len(parts) == 3:
                    nodes.append(parts[1])
        nodes = list(dict.fromkeys(nodes)) or connections[:1]
        if not nodes:
            raise TimingError(f"net {net} has no node to take the added capacitance")
        extra = [f"{last + 1 + index} {node} {added / len(nodes):.6g}" for index, node in enumerate(nodes)]
        if "*CAP" not in (line.split()[0] for line in lines if line.startswith("*")):
            extra.insert(0, "*CAP")
        lines[at_res:at_res] = extra
        return "\n".join(lines) + "\n"

    def patch_file(self, path, changes):
        """Writes a SPEF that replaces the named nets' parasitics: {net: farads added to the original}."""
        body = [self.header.rstrip("\n"), ""]
        for net, farads in changes.items():
            body.append(self.patched(net, farads))
        Path(path).write_text("\n".join(body))
        return path


def canonical(name):
    """Net names without escapes: the database escapes brackets only, SPEF every special character."""
    return name.replace("\\", "")


# timing context

@dataclass
class TimingContext:
    scenes: list
    nets: list
    endpoints: list
    arrays: dict = field(default_factory=dict)
    references: list = field(default_factory=list)

    def __getattr__(self, name):
        arrays = self.__dict__.get("arrays", {})
        if name in arrays:
            return arrays[name]
        raise AttributeError(name)

    def save(self, folder):
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        np.savez(folder / "timing.npz", **self.arrays)
        (folder / "timing.json").write_text(json.dumps(
            {"scenes": self.scenes, "nets": self.nets, "endpoints": self.endpoints, "references": self.references},
            indent=1))

    @classmethod
    def load(cls, folder):
        folder = Path(folder)
        try:
            names = json.loads((folder / "timing.json").read_text())
            with np.load(folder / "timing.npz") as stored:
                arrays = {key: stored[key] for key in stored.files}
        except (OSError, ValueError, KeyError) as error:
            raise TimingError(f"cannot read the timing context in {folder}: {error}") from None
        if "references" not in names or any(key not in arrays for key in REFERENCE_ARRAYS):
            raise TimingError(f"the timing context in {folder} was saved without the clock trees that its port delays "
                              f"follow, so the guard could not charge them; build the context again")
        context = cls(names["scenes"], names["nets"], names["endpoints"], arrays, names["references"])
        context.validate()
        return context

    def validate(self):
        missing = [key for key in CONTEXT_ARRAYS if key not in self.arrays]
        if missing:
            raise TimingError(f"timing context lacks {', '.join(missing)}")

        # a context put together by hand without port references has none
        present = [key for key in REFERENCE_ARRAYS if key in self.arrays]
        if not present and not self.references:
            self.arrays.update(no_references(len(self.scenes)))
        elif len(present) != len(REFERENCE_ARRAYS):
            raise TimingError(f"timing context lacks {', '.join(sorted(set(REFERENCE_ARRAYS) - set(present)))}")
        nets, scenes, endpoints = len(self.nets), len(self.scenes), len(self.endpoints)
        shapes = {"net_setup_slack": (nets, scenes), "net_hold_slack": (nets, scenes), "net_driver_res": (nets, scenes),
                  "net_wire_res": (nets,), "net_is_clock": (nets,), "net_dont_touch": (nets,),
                  "endpoint_setup_slack": (endpoints, scenes), "endpoint_hold_slack": (endpoints, scenes),
                  "endpoint_net": (endpoints,), "fanout_ptr": (nets + 1,), "capture_ptr": (nets + 1,),
                  "scene_setup_wns": (scenes,), "scene_setup_tns": (scenes,), "scene_hold_wns": (scenes,),
                  "scene_hold_tns": (scenes,)}
        for key, shape in shapes.items():
            if self.arrays[key].shape != shape:
                raise TimingError(f"timing context: {key} has shape {self.arrays[key].shape}, expected {shape}")
        references = len(self.references)
        for key in ("reference_later", "reference_earlier"):
            if self.arrays[key].shape != (references, scenes):
                raise TimingError(f"timing context: {key} has shape {self.arrays[key].shape}, "
                                  f"expected {(references, scenes)}")
        lists = (("fanout_ptr", "fanout_endpoint", nets, endpoints),
                 ("capture_ptr", "capture_endpoint", nets, endpoints),
                 ("reference_tree_ptr", "reference_tree_net", references, nets),
                 ("reference_input_ptr", "reference_input_endpoint", references, endpoints),
                 ("reference_output_ptr", "reference_output_endpoint", references, endpoints))
        for pointer_key, member_key, rows, limit in lists:
            pointer, members = self.arrays[pointer_key], self.arrays[member_key]
            if (pointer.shape != (rows + 1,) or pointer[0] != 0 or pointer[-1] != len(members)
                    or np.any(np.diff(pointer) < 0)):
                raise TimingError(f"timing context: {pointer_key} is not a valid CSR pointer")
            if len(members) and (members.min() < 0 or members.max() >= limit):
                raise TimingError(f"timing context: {member_key} is out of range")

    def cone(self, net, kind="fanout"):
        pointer = self.arrays[f"{kind}_ptr"]
        return self.arrays[f"{kind}_endpoint"][pointer[net]:pointer[net + 1]]

    def reference(self, index, kind):
        """Members of one port reference: 'tree' nets, or 'input' and 'output' endpoints."""
        pointer = self.arrays[f"reference_{kind}_ptr"]
        members = self.arrays["reference_tree_net" if kind == "tree" else f"reference_{kind}_endpoint"]
        return members[pointer[index]:pointer[index + 1]]


def no_references(scenes):
    empty = np.zeros(0, np.int64)
    return {"reference_tree_ptr": np.zeros(1, np.int64), "reference_tree_net": empty,
            "reference_input_ptr": np.zeros(1, np.int64), "reference_input_endpoint": empty,
            "reference_output_ptr": np.zeros(1, np.int64), "reference_output_endpoint": empty,
            "reference_later": np.zeros((0, scenes)), "reference_earlier": np.zeros((0, scenes))}


def reach(net_count, arc_from, arc_to, seed_net, seed_endpoint, endpoint_count):
    """CSR of the endpoints reached from each net: an endpoint is reached from every net with a path to its seed net."""
    from scipy.sparse import coo_matrix
    from scipy.sparse.csgraph import connected_components

    arc_from, arc_to = np.asarray(arc_from, np.int64), np.asarray(arc_to, np.int64)
    graph = coo_matrix((np.ones(len(arc_from)), (arc_from, arc_to)), shape=(net_count, net_count)).tocsr()
    count, label = connected_components(graph, directed=True, connection="strong")

    # condensed graph and its topological order
    upper, lower = label[arc_from], label[arc_to]
    keep = upper != lower
    pairs = np.unique(np.stack([upper[keep], lower[keep]], axis=1), axis=0) if keep.any() else np.zeros((0, 2), np.int64)
    order = np.argsort(pairs[:, 0], kind="stable")
    pairs = pairs[order]
    pointer = np.searchsorted(pairs[:, 0], np.arange(count + 1))
    indegree = np.bincount(pairs[:, 1], minlength=count)
    ready = list(np.flatnonzero(indegree == 0))
    topological = []
    while ready:
        node = ready.pop()
        topological.append(node)
        for child in pairs[pointer[node]:pointer[node + 1], 1]:
            indegree[child] -= 1
            if indegree[child] == 0:
                ready.append(child)
    if len(topological) != count:
        raise TimingError("the net graph kept a cycle after condensation")

    # endpoint sets as bit rows, filled from the sinks back
    width = max(1, (endpoint_count + 7) // 8)
    bits = np.zeros((count, width), np.uint8)
    seed_net = np.asarray(seed_net, np.int64)
    seed_endpoint = np.asarray(seed_endpoint, np.int64)
    np.bitwise_or.at(bits, (label[seed_net], seed_endpoint // 8), (128 >> (seed_endpoint % 8)).astype(np.uint8))
    for node in reversed(topological):
        children = pairs[pointer[node]:pointer[node + 1], 1]
        if len(children):
            bits[node] |= np.bitwise_or.reduce(bits[children], axis=0)

    counts = np.zeros(net_count + 1, np.int64)
    members = []
    step = 2048
    for start in range(0, net_count, step):
        rows = np.unpackbits(bits[label[start:start + step]], axis=1)[:, :endpoint_count]
        row, column = np.nonzero(rows)
        counts[start + 1:start + 1 + len(rows)] = np.bincount(row, minlength=len(rows))
        members.append(column.astype(np.int32))
    return np.cumsum(counts), (np.concatenate(members) if members else np.zeros(0, np.int32))


def assemble(scenes, scene_rows, nets=None, wire_res=None):
    """The context arrays from each scene's rows. nets fixes the net ids (the snapshot's list); other nets are dropped."""
    if nets is None:
        seen = {}
        for rows in scene_rows:
            for row in rows:
                if row[0] == "net":
                    seen.setdefault(row[1], None)
        nets = list(seen)
    net_id = {name: index for index, name in enumerate(nets)}
    endpoint_id, endpoint_net = {}, []
    for rows in scene_rows:
        for row in rows:
            if row[0] == "end" and row[2] not in endpoint_id:
                endpoint_id[row[2]] = len(endpoint_id)
                endpoint_net.append(net_id.get(row[4], -1))
    endpoints = list(endpoint_id)
    count, width = len(nets), len(scenes)

    arrays = {
        "net_setup_slack": np.full((count, width), np.inf), "net_hold_slack": np.full((count, width), np.inf),
        "net_driver_res": np.zeros((count, width)), "net_wire_res": np.zeros(count),
        "net_is_clock": np.zeros(count, bool), "net_dont_touch": np.zeros(count, bool),
        "endpoint_setup_slack": np.full((len(endpoints), width), np.inf),
        "endpoint_hold_slack": np.full((len(endpoints), width), np.inf),
        "endpoint_net": np.asarray(endpoint_net, np.int32),
        "scene_setup_wns": np.full(width, np.inf), "scene_setup_tns": np.zeros(width),
        "scene_hold_wns": np.full(width, np.inf), "scene_hold_tns": np.zeros(width)}
    arc_from, arc_to, seeds = [], [], []
    references = {}
    for column, rows in enumerate(scene_rows):
        port_driven = []
        for row in rows:
            kind = row[0]
            if kind == "net":
                index = net_id.get(row[1])
                if index is None:
                    continue
                arrays["net_setup_slack"][index, column] = min(arrays["net_setup_slack"][index, column], seconds(row[2]))
                arrays["net_hold_slack"][index, column] = min(arrays["net_hold_slack"][index, column], seconds(row[3]))
                ohms = float(row[4])
                if ohms < 0:
                    port_driven.append(index)
                arrays["net_driver_res"][index, column] = max(arrays["net_driver_res"][index, column], ohms)
                arrays["net_is_clock"][index] |= row[5] == "1"
            elif kind == "end":
                arrays[f"endpoint_{row[1]}_slack"][endpoint_id[row[2]], column] = seconds(row[3])
            elif kind == "figure":
                arrays[f"scene_{row[1]}_wns"][column] = seconds(row[2])
                arrays[f"scene_{row[1]}_tns"][column] = float(row[3])
            elif kind in ("clock", "dont_touch") and row[1] in net_id:
                arrays["net_is_clock" if kind == "clock" else "net_dont_touch"][net_id[row[1]]] = True
            elif kind == "arc" and row[1] in net_id and row[2] in net_id:
                arc_from.append(net_id[row[1]])
                arc_to.append(net_id[row[2]])
            elif kind == "check" and row[1] in net_id and row[2] in endpoint_id:
                seeds.append((net_id[row[1]], endpoint_id[row[2]]))
            elif kind in ("reference", "shift", "tree"):
                found = references.setdefault(row[2] if kind == "reference" else row[1], {
                    "input": set(), "output": set(), "tree": set(),
                    "later": np.zeros(width), "earlier": np.zeros(width)})
                if kind == "reference" and row[1] == "input" and row[4] in net_id:
                    found["input"].add(net_id[row[4]])
                elif kind == "reference" and row[1] == "output" and row[3] in endpoint_id:
                    found["output"].add(endpoint_id[row[3]])
                elif kind == "tree" and row[2] in net_id:
                    found["tree"].add(net_id[row[2]])
                elif kind == "shift":
                    found["later"][column] = max(found["later"][column], seconds(row[2]))
                    found["earlier"][column] = max(found["earlier"][column], seconds(row[3]))

        # Nets driven from ports take the scene's median cell drive: the SDC's driving cell is not read back.
        drives = arrays["net_driver_res"][:, column]
        typical = float(np.median(drives[drives > 0])) if np.any(drives > 0) else 0.0
        for index in port_driven:
            if drives[index] <= 0:
                drives[index] = typical

    if wire_res:
        arrays["net_wire_res"] = np.array([wire_res.get(canonical(name), 0.0) for name in nets])
    arrays["arc_from"] = np.asarray(arc_from, np.int32)
    arrays["arc_to"] = np.asarray(arc_to, np.int32)
    data = [(net, index) for index, net in enumerate(endpoint_net) if net >= 0]
    arrays["fanout_ptr"], arrays["fanout_endpoint"] = reach(
        count, arc_from, arc_to, [net for net, _ in data], [index for _, index in data], len(endpoints))
    arrays["capture_ptr"], arrays["capture_endpoint"] = reach(
        count, arc_from, arc_to, [net for net, _ in seeds], [index for _, index in seeds], len(endpoints))

    # input delays reach their endpoints through the fan-out of the port's net
    fanout = TimingContext(list(scenes), list(nets), endpoints, arrays)
    members = {"tree": [], "input": [], "output": []}
    for found in references.values():
        members["tree"].append(sorted(found["tree"]))
        reached = [fanout.cone(net) for net in found["input"]]
        members["input"].append(np.unique(np.concatenate(reached)) if reached else [])
        members["output"].append(sorted(found["output"]))
    for kind, lists in members.items():
        sizes = [len(items) for items in lists]
        arrays[f"reference_{kind}_ptr"] = np.concatenate([[0], np.cumsum(sizes, dtype=np.int64)]).astype(np.int64)
        key = "reference_tree_net" if kind == "tree" else f"reference_{kind}_endpoint"
        arrays[key] = np.concatenate([np.asarray(items, np.int64) for items in lists]) if lists else np.zeros(0, np.int64)
    arrays["reference_later"] = np.array([found["later"] for found in references.values()]).reshape(-1, width)
    arrays["reference_earlier"] = np.array([found["earlier"] for found in references.values()]).reshape(-1, width)
    context = TimingContext(list(scenes), list(nets), endpoints, arrays, list(references))
    context.validate()
    return context


def start_parasitics(config, folder):
    """{corner: SPEF path}: the configured files, or one extraction of the start for every corner."""
    if config.spef and all(corner in config.spef for corner in config.corners):
        return {corner: Path(config.spef[corner]) for corner in config.corners}
    spef = extract(config, config.database, Path(folder) / "start.spef", Path(folder) / "extract.log")
    return {corner: spef for corner in config.corners}


def build_context(config, folder, nets=None, serve=False):
    """Times every scene of the start, in parallel processes, and returns (context, servers or None)."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    parasitics = start_parasitics(config, folder)
    jobs = []
    for index, (mode, corner) in enumerate(scenes_of(config)):
        scene = scene_name(mode, corner)
        result = folder / f"{file_name(scene)}.tsv"
        result.unlink(missing_ok=True)
        settings = write_settings(folder / f"{file_name(scene)}.tcl", scene_settings(
            config, mode, corner, config.database, parasitics[corner], folder,
            result=result.resolve(), graph=int(index == 0), serve=int(serve)), TCL / "timing_context.tcl")
        jobs.append((scene, settings, folder / f"{file_name(scene)}.log", result, parasitics[corner]))

    servers = None
    if serve:
        servers = ScenePool(jobs, config.jobs)
    else:
        with ThreadPoolExecutor(max_workers=config.jobs) as pool:
            list(pool.map(lambda job: run_openroad(job[1], job[2]), jobs))

    spefs = {}
    for _, _, _, _, path in jobs:
        if path not in spefs:
            spefs[path] = Spef(path)
    wire_res = {}
    for spef in spefs.values():
        for name, ohms in spef.wire_res.items():
            wire_res[name] = max(wire_res.get(name, 0.0), ohms)
    context = assemble([job[0] for job in jobs], [read_rows(job[3]) for job in jobs], nets, wire_res)
    context.save(folder)
    if servers is not None:
        servers.spefs = {job[0]: spefs[job[4]] for job in jobs}
    (folder / "context.log").write_text(f"scenes {len(jobs)} nets {len(context.nets)} endpoints {len(context.endpoints)} "
                                        f"seconds {time.monotonic() - started:.1f}\n")
    return context, servers


# persistent scenes for incremental timing

class SceneServer:
    def __init__(self, scene, settings, log):
        self.scene, self.log_path = scene, Path(log)
        self.log = open(log, "w")
        self.process = subprocess.Popen(openroad_command(settings), stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, bufsize=1)
        self.replies = queue.Queue()
        self.reader = threading.Thread(target=self.read, daemon=True)
        self.reader.start()

    def read(self):
        for line in self.process.stdout:
            if line.startswith("#reply "):
                self.replies.put(line[7:].split())
            else:
                self.log.write(line)
                self.log.flush()
        self.replies.put(None)

    def reply(self, timeout):
        try:
            words = self.replies.get(timeout=timeout)
        except queue.Empty:
            raise TimingError(f"{self.scene}: no answer from the timer after {timeout} s; see {self.log_path}") from None
        if words is None:
            raise TimingError(f"{self.scene}: the timer stopped; see {self.log_path}: {tail(self.log_path)}")
        if words[0] == "error":
            raise TimingError(f"{self.scene}: {' '.join(words[1:])}")
        return words

    def send(self, line):
        try:
            self.process.stdin.write(line + "\n")
            self.process.stdin.flush()
        except (BrokenPipeError, OSError):
            raise TimingError(f"{self.scene}: the timer stopped; see {self.log_path}") from None

    def close(self):
        if self.process.poll() is None:
            try:
                self.send("quit")
                self.process.wait(timeout=60)
            except (TimingError, subprocess.TimeoutExpired):
                self.process.kill()
                self.process.wait()
        self.reader.join(timeout=60)
        self.log.close()


def figures_of(words):
    return dict(zip(("setup_wns", "setup_tns", "hold_wns", "hold_tns"), map(seconds, words)))


class ScenePool:
    """One openroad process for each scene, kept alive after the context is read; each check patches the parasitics.

    read_spef invalidates every delay, so a check re-times the whole scene (about 10 s at 46,000 nets). set_load on
    the net would be incremental, but it replaces the net's RC network with a lumped load and drops its wire delay.
    """

    def __init__(self, jobs, parallel):
        self.servers, self.start = {}, {}
        self.folder = Path(jobs[0][3]).parent
        self.spefs = {}
        self.held = {}
        self.patches = 0
        pending = list(jobs)
        loading = []
        try:
            while pending or loading:
                while pending and len(loading) < max(1, parallel):
                    scene, settings, log, _, _ = pending.pop(0)
                    self.servers[scene] = SceneServer(scene, settings, log)
                    loading.append(scene)
                scene = loading.pop(0)
                words = self.servers[scene].reply(SCENE_TIMEOUT_S)
                if words[0] != "ready":
                    raise TimingError(f"{scene}: unexpected answer {' '.join(words)}")
                self.start[scene] = figures_of(words[1:])
        except BaseException:
            self.close()
            raise

    def check(self, changes):
        """Sets {net name: farads above the start} in every scene and returns {scene: figures}. Only nets whose
        annotation differs from what the scenes hold are patched."""
        self.patches += 1
        for scene, server in self.servers.items():
            spef = self.spefs[scene]
            held = self.held.setdefault(scene, {})
            missing = [net for net, farads in changes.items() if farads > 0 and canonical(net) not in spef.blocks]
            if missing:
                raise TimingError(f"{scene}: no parasitics for net {missing[0]} in {spef.path}")
            known = {net: farads for net, farads in changes.items()
                     if canonical(net) in spef.blocks and held.get(net, 0.0) != farads}
            if not known:
                server.send("figures")
                continue
            path = self.folder / f"{file_name(scene)}.patch.spef"
            spef.patch_file(path, known)
            server.send(f"patch {path.resolve()} {spef.divider}")
            held.update(known)
        found = {}
        for scene, server in self.servers.items():
            words = server.reply(CHECK_TIMEOUT_S)
            if words[0] != "figures":
                raise TimingError(f"{scene}: unexpected answer {' '.join(words)}")
            found[scene] = figures_of(words[1:])
        return found

    def close(self):
        for server in self.servers.values():
            server.close()


def worse_figures(start, now, tolerance):
    """The figures that fell by more than the tolerance (seconds): [(scene, figure, start, now)]."""
    found = []
    for scene, figures in now.items():
        for figure, value in figures.items():
            before = start[scene][figure]
            if value < before - tolerance:
                found.append((scene, figure, before, value))
    return found


class PathGraph:
    """Longest added delay along any path of the net graph, by levels of its condensation.

    Nets of one strongly connected set are taken as one node carrying the sum of their delays, which can only
    overstate a path."""

    def __init__(self, net_count, arc_from, arc_to):
        from scipy.sparse import coo_matrix
        from scipy.sparse.csgraph import connected_components

        arc_from, arc_to = np.asarray(arc_from, np.int64), np.asarray(arc_to, np.int64)
        graph = coo_matrix((np.ones(len(arc_from)), (arc_from, arc_to)), shape=(net_count, net_count)).tocsr()
        self.count, self.label = connected_components(graph, directed=True, connection="strong")
        upper, lower = self.label[arc_from], self.label[arc_to]
        keep = upper != lower
        pairs = np.unique(np.stack([upper[keep], lower[keep]], axis=1), axis=0) if keep.any() else np.zeros((0, 2), np.int64)

        # level of a node: one more than the deepest of its fan-in
        level = np.zeros(self.count, np.int64)
        indegree = np.bincount(pairs[:, 1], minlength=self.count)
        order = np.argsort(pairs[:, 0], kind="stable")
        sources, targets = pairs[order, 0], pairs[order, 1]
        pointer = np.searchsorted(sources, np.arange(self.count + 1))
        frontier = np.flatnonzero(indegree == 0)
        done = 0
        while len(frontier):
            done += len(frontier)
            starts, stops = pointer[frontier], pointer[frontier + 1]
            spans = stops - starts
            if not spans.sum():
                break
            arcs = np.repeat(stops - np.cumsum(spans), spans) + np.arange(spans.sum())
            children = targets[arcs]
            level[children] = np.maximum(level[children], level[sources[arcs]] + 1)
            np.subtract.at(indegree, children, 1)
            frontier = np.unique(children[indegree[children] == 0])
        if done != self.count:
            raise TimingError("the net graph kept a cycle after condensation")

        # arcs by the level of their target, sorted by target for reduceat
        self.steps = []
        arc_level = level[pairs[:, 1]]
        for depth in range(1, int(level.max(initial=0)) + 1):
            chosen = pairs[arc_level == depth]
            chosen = chosen[np.argsort(chosen[:, 1], kind="stable")]
            targets_here, starts = np.unique(chosen[:, 1], return_index=True)
            self.steps.append((chosen[:, 0], targets_here, starts))

    def longest(self, weights):
        """Largest sum of weights [nets, scenes] along a path ending at each net."""
        weights = np.asarray(weights, float)
        total = np.zeros((self.count, weights.shape[1]))
        for scene in range(weights.shape[1]):
            total[:, scene] = np.bincount(self.label, weights=weights[:, scene], minlength=self.count)
        for sources, targets, starts in self.steps:
            total[targets] += np.maximum.reduceat(total[sources], starts, axis=0)
        return total[self.label]


# endpoint budgets and the guard

LOADED_F = 1e-21

def _stand_in(key, nets):
    """A candidate with only an id and its coupling to each net, for charges that the guard forms again."""
    return SimpleNamespace(id=key, couplings=[(net, 0, 0, "", farads) for net, farads in nets.items()])


def protected_nets(context, patterns=()):
    """Clock and dont-touch nets, and nets that match the configured patterns."""
    mask = context.net_is_clock | context.net_dont_touch
    for pattern in patterns:
        mask |= np.array([fnmatch.fnmatchcase(name, pattern) for name in context.nets], bool)
    return mask


def endpoint_budgets(context, guard_s):
    """Setup and hold budgets [endpoints, scenes] in seconds.

    New slack must stay at or above max(scene WNS, 0) plus the guard, so no scene's WNS can fall and no endpoint can
    join the TNS. An endpoint with negative start slack in any scene, setup or hold, gets no budget: any delay on it
    would grow TNS.
    """
    setup, hold = context.endpoint_setup_slack, context.endpoint_hold_slack
    failing = np.any(setup < 0, axis=1) | np.any(hold < 0, axis=1)
    budgets = []
    for slack, wns in ((setup, context.scene_setup_wns), (hold, context.scene_hold_wns)):
        floor = np.where(np.isfinite(wns), np.maximum(wns, 0.0), 0.0)
        budget = np.where(np.isinf(slack), np.inf, np.maximum(slack - floor[None, :] - guard_s, 0.0))
        budget[failing] = 0.0
        budgets.append(budget)
    return budgets


def gathered(parts, scenes):
    """Sums (endpoints, delay, relief) parts by endpoint: (endpoints, delay [n, scenes], smallest relief or None)."""
    parts = [part for part in parts if len(part[0])]
    if not parts:
        return np.zeros(0, np.int64), np.zeros((0, scenes)), np.zeros((0, scenes))
    members = np.concatenate([part[0] for part in parts])
    order = np.argsort(members, kind="stable")
    touched, starts = np.unique(members[order], return_index=True)
    delays = np.concatenate([np.broadcast_to(part[1], (len(part[0]), scenes)) for part in parts])
    relief = None
    if parts[0][2] is not None:
        slacks = np.concatenate([np.broadcast_to(part[2], (len(part[0]), scenes)) for part in parts])
        relief = np.minimum.reduceat(slacks[order], starts, axis=0)
    return touched, np.add.reduceat(delays[order], starts, axis=0), relief


@dataclass
class Charge:
    setup_endpoints: np.ndarray
    setup_delay: np.ndarray
    hold_endpoints: np.ndarray
    hold_delay: np.ndarray
    nets: dict
    setup_relief: np.ndarray = None


class TreeReach:
    """Couplings to the nets of port references' clock trees that the coupling table misses.

    A port delay follows its reference pin, so a few femtofarads on the reference's tree move every port path at
    once, and the endpoint at the WNS has no budget for it. Extraction finds coupling between a new strap and a tree
    wire two or three layers below it, or beside a pad, which the table of parallel runs and adjacent-layer crossings
    leaves out (about 0.02 fF a group on the packet buffer). Every tree net with a wire or via within reach in plan of
    a candidate's metal, on any layer, is therefore charged at least farads."""

    def __init__(self, boxes, owners, nets, reach, farads, bucket=2000):
        keep = np.isin(owners, np.asarray(sorted(nets), dtype=owners.dtype)) & (owners >= 0)
        self.boxes = np.asarray(boxes, dtype=np.int64)[keep]
        self.owners = np.asarray(owners)[keep]
        self.reach = int(reach)
        self.farads = float(farads)
        self.bucket = int(bucket)
        self.cells = {}
        for index, (x0, y0, x1, y1) in enumerate(self.boxes.tolist()):
            for bx in range((x0 - self.reach) // self.bucket, (x1 + self.reach) // self.bucket + 1):
                for by in range((y0 - self.reach) // self.bucket, (y1 + self.reach) // self.bucket + 1):
                    self.cells.setdefault((bx, by), []).append(index)

    def __call__(self, candidate):
        found = getattr(candidate, "tree_reach", None)
        if found is not None:
            return found
        found = {}
        shapes = [box for _, box in getattr(candidate, "metal", None) or []]
        if shapes and len(self.boxes):
            near = set()
            for x0, y0, x1, y1 in shapes:
                for bx in range(int(x0) // self.bucket, int(x1) // self.bucket + 1):
                    for by in range(int(y0) // self.bucket, int(y1) // self.bucket + 1):
                        near.update(self.cells.get((bx, by), ()))
            if near:
                index = np.fromiter(near, np.int64, len(near))
                own = np.asarray(shapes, dtype=np.int64).reshape(-1, 4)
                tree = self.boxes[index]
                gap_x = np.maximum(tree[None, :, 0] - own[:, None, 2], own[:, None, 0] - tree[None, :, 2])
                gap_y = np.maximum(tree[None, :, 1] - own[:, None, 3], own[:, None, 1] - tree[None, :, 3])
                close = np.hypot(np.maximum(gap_x, 0), np.maximum(gap_y, 0)).min(axis=0) <= self.reach
                found = {int(net): self.farads for net in np.unique(self.owners[index[close]])}
        candidate.tree_reach = found
        return found


class TimingGuard:
    """Endpoint budgets charged through fan-out cones.

    Added capacitance on a net delays everything downstream of it. Through the fan-out cone that slows data and, on a
    clock net, the launch of the registers it clocks: both are charged to setup. On a clock net it also delays capture
    at those registers, which is charged to hold. The directions that help (hold on data, setup on capture) earn no
    credit.

    An input or output delay given against a reference pin follows that pin's clock arrival. Delay on any net of the
    reference's clock tree is charged to setup at the endpoints of the input ports and to hold at the output ports.
    While such a tree carries added load, the port endpoints also keep in reserve the move of the reference to
    another of the clock's registers.
    """

    def __init__(self, context, guard_ps, derate=0.05, protected=None, protected_cap_ff=None, timer=None,
                 tolerance_s=0.0):
        self.context = context
        self.guard_s = guard_ps * 1e-12
        self.derate = derate
        self.setup_budget, self.hold_budget = endpoint_budgets(context, self.guard_s)

        # a path through a charged net has at least that net's slack, so an endpoint reached only through
        # nets of larger slack than its own may spend down to the smallest of those; unknown slack gives nothing
        setup = context.endpoint_setup_slack
        self.setup_floor = np.where(np.isfinite(context.scene_setup_wns), np.maximum(context.scene_setup_wns, 0.0), 0.0)
        self.setup_failing = np.any(setup < 0, axis=1) | np.any(context.endpoint_hold_slack < 0, axis=1)
        self.net_relief = np.where(np.isfinite(context.net_setup_slack), context.net_setup_slack, -np.inf)
        self.setup_relief = np.full_like(self.setup_budget, np.inf)
        self.relief_saved = []

        # charges summed over a cone count every branch; a rebase takes the longest path instead
        arrays = context.arrays
        self.paths = (PathGraph(len(context.nets), arrays["arc_from"], arrays["arc_to"])
                      if "arc_from" in arrays and "arc_to" in arrays else None)
        self.rebased = set()
        self.setup_charge = np.zeros_like(self.setup_budget)
        self.hold_charge = np.zeros_like(self.hold_budget)
        count = len(context.nets)
        self.protected = np.asarray(protected if protected is not None else
                                    context.net_is_clock | context.net_dont_touch, bool)
        self.protected_cap_f = None if protected_cap_ff is None else protected_cap_ff * 1e-15
        self.added_cap = np.zeros(count)
        self.locked = np.zeros(count, bool)
        self.timer = timer
        self.tolerance_s = tolerance_s
        self.taken = {}
        self.measured_caps = {}
        # extra couplings beyond the candidates' own tables (see TreeReach)
        self.near = None
        self.barred = {"slack-budget": 0, "protected": 0}

        # port delays that follow a clock tree
        references = len(context.references)
        trees = {}
        for index in range(references):
            for net in context.reference(index, "tree"):
                trees.setdefault(int(net), []).append(index)
        self.trees = trees
        self.port_setup, self.port_hold = {}, {}
        for net, indices in trees.items():
            inputs = np.unique(np.concatenate([context.reference(index, "input") for index in indices]))
            outputs = np.unique(np.concatenate([context.reference(index, "output") for index in indices]))
            members = np.union1d(context.cone(net), inputs)
            self.port_setup[net] = (members, np.isin(members, inputs))
            self.port_hold[net] = np.union1d(context.cone(net, "capture"), outputs)
        self.loaded = np.zeros(references, bool)
        self.setup_reserve, self.hold_reserve = self.port_reserve(self.loaded)

    def net_delay(self, net, farads):
        """Elmore estimate of the added delay on a net in each scene, late-derated."""
        ohms = self.context.net_driver_res[net] + 0.5 * self.context.net_wire_res[net]
        return farads * ohms * (1.0 + self.derate)

    def couplings(self, candidate):
        nets = {}
        for net, _, _, _, farads in candidate.couplings:
            if 0 <= net < len(self.context.nets):
                nets[int(net)] = nets.get(int(net), 0.0) + float(farads)
        if self.near is not None:
            for net, farads in self.near(candidate).items():
                nets[net] = max(nets.get(net, 0.0), farads)
        return nets

    def charge(self, candidate):
        nets = self.couplings(candidate)
        scenes = len(self.context.scenes)
        setup, hold = [], []
        for net in nets:
            delay = self.net_delay(net, nets[net])
            if net in self.port_setup:
                # a port path does not run through the tree, so the tree net's own slack gives it no relief
                members, through_port = self.port_setup[net]
                relief = np.where(through_port[:, None], -np.inf, self.net_relief[net][None, :])
                setup.append((members, delay, relief))
                hold.append((self.port_hold[net], delay, None))
            else:
                cone = self.context.cone(net)
                setup.append((cone, delay, np.broadcast_to(self.net_relief[net], (len(cone), scenes))))
                hold.append((self.context.cone(net, "capture"), delay, None))
        setup_endpoints, setup_delay, relief = gathered(setup, scenes)
        hold_endpoints, hold_delay, _ = gathered(hold, scenes)
        return Charge(setup_endpoints, setup_delay, hold_endpoints, hold_delay, nets, relief)

    def setup_allowed(self, endpoints, relief, reserve=None):
        """Setup delay that each endpoint may carry once nets of the given smallest slack are charged. An endpoint
        that keeps a reserve for a moving port reference gets no relief, since its worst path need not run through
        the charged nets."""
        reach = np.minimum(self.setup_relief[endpoints], relief)
        allowed = np.maximum(self.setup_budget[endpoints], reach - self.setup_floor[None, :] - self.guard_s)
        reserve = self.setup_reserve if reserve is None else reserve
        allowed = np.where(reserve[endpoints] > 0, self.setup_budget[endpoints], allowed)
        allowed[self.setup_failing[endpoints]] = 0.0
        return allowed

    def references_of(self, nets):
        """Port references whose clock tree takes load from any of the given nets ({index: farads})."""
        found = set()
        for net, farads in nets.items():
            if farads > 0:
                found.update(self.trees.get(net, ()))
        return sorted(found)

    def port_reserve(self, loaded):
        """Setup and hold reserves [endpoints, scenes] for the references whose tree carries load: a later reference
        costs setup at its input ports and hold at its output ports, an earlier one the reverse."""
        setup, hold = np.zeros_like(self.setup_budget), np.zeros_like(self.hold_budget)
        for index in np.flatnonzero(loaded):
            later, earlier = self.context.reference_later[index], self.context.reference_earlier[index]
            inputs, outputs = self.context.reference(index, "input"), self.context.reference(index, "output")
            setup[inputs] = np.maximum(setup[inputs], later)
            hold[inputs] = np.maximum(hold[inputs], earlier)
            setup[outputs] = np.maximum(setup[outputs], earlier)
            hold[outputs] = np.maximum(hold[outputs], later)
        return setup, hold

    def refresh_references(self):
        loaded = np.array([np.any(self.added_cap[self.context.reference(index, "tree")] > LOADED_F)
                           for index in range(len(self.context.references))], bool)
        if not np.array_equal(loaded, self.loaded):
            self.loaded = loaded
            self.setup_reserve, self.hold_reserve = self.port_reserve(loaded)

    def reason(self, candidate, charge=None):
        """None where the candidate fits, else the report's reason: 'protected' or 'slack-budget'."""
        charge = charge or self.charge(candidate)
        nets = np.fromiter(charge.nets, np.int64, len(charge.nets))
        if len(nets) and self.protected_cap_f is not None:
            caps = np.fromiter(charge.nets.values(), float, len(nets))
            guarded = self.protected[nets]
            if np.any(self.added_cap[nets][guarded] + caps[guarded] > self.protected_cap_f):
                return "protected"
        if len(nets) and np.any(self.locked[nets]):
            return "slack-budget"
        for endpoints, delay, spent, allowed in self._limits(charge):
            if len(endpoints) and np.any(spent[endpoints] + delay > allowed):
                return "slack-budget"
        return None

    def _limits(self, charge):
        """(endpoints, added delay with any port reserve, spent, allowed) for setup and hold. A candidate that puts
        the first load on a reference's tree is also held to the reserve at every port of that reference."""
        setup_endpoints, setup_delay, relief = charge.setup_endpoints, charge.setup_delay, charge.setup_relief
        hold_endpoints, hold_delay = charge.hold_endpoints, charge.hold_delay
        setup_reserve, hold_reserve = self.setup_reserve, self.hold_reserve
        new = [index for index in self.references_of(charge.nets) if not self.loaded[index]]
        if new:
            loaded = self.loaded.copy()
            loaded[new] = True
            setup_reserve, hold_reserve = self.port_reserve(loaded)
            ports = np.unique(np.concatenate([self.context.reference(index, kind) for index in new
                                              for kind in ("input", "output")]))
            scenes = len(self.context.scenes)
            zero = np.zeros((len(ports), scenes))
            setup_endpoints, setup_delay, relief = gathered(
                [(setup_endpoints, setup_delay, relief), (ports, zero, np.full_like(zero, -np.inf))], scenes)
            hold_endpoints, hold_delay, _ = gathered([(hold_endpoints, hold_delay, None), (ports, zero, None)], scenes)
        return ((setup_endpoints, setup_delay + setup_reserve[setup_endpoints], self.setup_charge,
                 self.setup_allowed(setup_endpoints, relief, setup_reserve)),
                (hold_endpoints, hold_delay + hold_reserve[hold_endpoints], self.hold_charge,
                 self.hold_budget[hold_endpoints]))

    def culprit(self, candidate, charge=None):
        """The neighbour net that bars the candidate: locked, over its protected cap, or the largest charge into an
        endpoint past its budget."""
        charge = charge or self.charge(candidate)
        for net, farads in charge.nets.items():
            if self.locked[net] or (self.protected_cap_f is not None and self.protected[net]
                                    and self.added_cap[net] + farads > self.protected_cap_f):
                return self.context.nets[net]
        over = set()
        for endpoints, delay, spent, allowed in self._limits(charge):
            if len(endpoints):
                over.update(endpoints[np.any(spent[endpoints] + delay > allowed, axis=1)].tolist())
        ranked = sorted(charge.nets, key=lambda net: -float(np.max(self.net_delay(net, charge.nets[net]))))
        for net in ranked:
            setup = self.port_setup[net][0] if net in self.port_setup else self.context.cone(net)
            hold = self.port_hold.get(net, self.context.cone(net, "capture"))
            if over & set(setup.tolist()) or over & set(hold.tolist()):
                return self.context.nets[net]
        return None

    def admit(self, candidate):
        """For replay: (True, None), or (False, the net that bars it). Books nothing."""
        charge = self.charge(candidate)
        if self.reason(candidate, charge) is None:
            return True, None
        return False, self.culprit(candidate, charge)

    def accept(self, candidate):
        self.take(candidate)

    def allows(self, candidate):
        charge = self.charge(candidate)
        found = self.reason(candidate, charge)
        if found:
            self.barred[found] += 1
            return False
        self.take(candidate, charge)
        return True

    def take(self, candidate, charge=None):
        charge = charge or self.charge(candidate)
        self.setup_charge[charge.setup_endpoints] += charge.setup_delay
        self.hold_charge[charge.hold_endpoints] += charge.hold_delay
        for net, farads in charge.nets.items():
            self.added_cap[net] += farads
        self.taken[candidate.id] = charge
        endpoints = charge.setup_endpoints
        self.relief_saved.append((candidate.id, endpoints, self.setup_relief[endpoints].copy()))
        self.setup_relief[endpoints] = np.minimum(self.setup_relief[endpoints], charge.setup_relief)
        self.refresh_references()

    def release(self, candidate):
        charge = self.taken.pop(candidate.id, None)
        if charge is None:
            return
        self.setup_charge[charge.setup_endpoints] -= charge.setup_delay
        self.hold_charge[charge.hold_endpoints] -= charge.hold_delay
        for net, farads in charge.nets.items():
            self.added_cap[net] -= farads
        self.refresh_references()
        if candidate.id in self.rebased:
            # a rebased charge is no longer a sum of parts, so the rest is formed again
            self.rebased.discard(candidate.id)
            self.rebase(replace=True)

        # the smallest charged slack is undone exactly in reverse order of taking, else formed again
        if self.relief_saved and self.relief_saved[-1][0] == candidate.id:
            _, endpoints, saved = self.relief_saved.pop()
            self.setup_relief[endpoints] = saved
            return
        self.setup_relief[:] = np.inf
        for kept in self.taken.values():
            np.minimum.at(self.setup_relief, kept.setup_endpoints, kept.setup_relief)
        self.relief_saved = []

    def rebase(self, replace=False):
        """Setup charges as the longest path of added delay to each endpoint, where that is below the cone sums
        (or in their place, after a release). Called once a batch is settled; every candidate then taken is charged
        on top by its cone."""
        if self.paths is None:
            return
        context = self.context
        ohms = context.net_driver_res + 0.5 * context.net_wire_res[:, None]
        added = self.paths.longest(ohms * np.maximum(self.added_cap, 0.0)[:, None] * (1.0 + self.derate))
        nets = context.endpoint_net
        longest = np.zeros_like(self.setup_charge)
        longest[nets >= 0] = added[nets[nets >= 0]]

        # the launch of a port path moves with the whole tree of its reference, on top of its own longest path
        shift = np.zeros_like(self.setup_charge)
        for index in range(len(context.references)):
            tree = context.reference(index, "tree")
            moved = (ohms[tree] * np.maximum(self.added_cap[tree], 0.0)[:, None] * (1.0 + self.derate)).sum(axis=0)
            inputs = context.reference(index, "input")
            shift[inputs] = np.maximum(shift[inputs], moved)
        longest += shift
        self.setup_charge = longest if replace else np.minimum(self.setup_charge, longest)
        self.rebased = set(self.taken)
        self.relief_saved = []

    def measured(self, net_caps):
        """Sets the added capacitance of nets ({index: farads}) to a measured figure, in place of the estimates of
        the candidates taken so far, and charges every endpoint again. A candidate taken later adds its own estimate
        on top."""
        self.measured_caps.update({int(net): float(farads) for net, farads in net_caps.items()})
        taken, self.taken = self.taken, {}
        self.setup_charge[:] = 0.0
        self.hold_charge[:] = 0.0
        self.added_cap[:] = 0.0
        self.refresh_references()
        self.setup_relief[:] = np.inf
        self.relief_saved = []
        self.take(_stand_in("measured", self.measured_caps))
        for key, charge in taken.items():
            if key != "measured":
                self.take(_stand_in(key, {net: farads for net, farads in charge.nets.items()
                                          if net not in self.measured_caps}))
        if self.rebased:
            self.rebase()

    def lock(self, nets):
        self.locked[np.asarray(list(nets), np.int64)] = True

    def largest_delay(self, candidate):
        charge = self.taken.get(candidate.id) or self.charge(candidate)
        found = [delay.max() for delay in (charge.setup_delay, charge.hold_delay) if delay.size]
        return max(found, default=0.0)

    def annotated(self):
        return {self.context.nets[net]: float(self.added_cap[net]) for net in np.flatnonzero(self.added_cap > 0)}

    def confirm(self, batch):
        """Times the batch incrementally with its estimated capacitance annotated. A batch that makes any scene's
        WNS or TNS worse is cut back to the longest prefix, by estimated delay, that keeps them; the rest is released.
        Returns the candidates kept."""
        if self.timer is None:
            raise TimingError("no incremental timer is attached to the guard")
        batch = sorted(batch, key=self.largest_delay)
        changed = {self.context.nets[net] for candidate in batch for net in self.taken[candidate.id].nets}
        if self.passes(changed):
            return batch
        for candidate in reversed(batch):
            self.release(candidate)
        low, high = 0, len(batch) - 1
        while low < high:
            middle = (low + high + 1) // 2
            for candidate in batch[:middle]:
                self.take(candidate)
            fits = self.passes(changed)
            for candidate in reversed(batch[:middle]):
                self.release(candidate)
            if fits:
                low = middle
            else:
                high = middle - 1
        for candidate in batch[:low]:
            self.take(candidate)
        if not self.passes(changed):
            raise TimingError("the timer does not return to its accepted state")
        return batch[:low]

    def passes(self, changed):
        added = self.annotated()
        now = self.timer.check({net: added.get(net, 0.0) for net in changed | set(added)})
        return not worse_figures(self.timer.start, now, self.tolerance_s)
