"""Reset-domain crossings of a block's RTL.

    python3 flow/reset_crossings.py DESIGN_JSON --domain NAME:CLOCKS:RESET ... [--root DIR] [--out DIR]

A register fails when asserting one domain's reset alone asserts its asynchronous clear or set and its output
reaches, through logic, a register of another domain's clock that this reset does not clear. A path through a
synchronizer of two or more stages on the receiving clock is allowed. Exit status 1 on a failure, 2 when the
check cannot run.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

GATES = {
    "$_BUF_": lambda a: a,
    "$_NOT_": lambda a: None if a is None else 1 - a,
    "$_AND_": lambda a, b: 0 if 0 in (a, b) else (1 if a == b == 1 else None),
    "$_OR_": lambda a, b: 1 if 1 in (a, b) else (0 if a == b == 0 else None),
    "$_XOR_": lambda a, b: None if None in (a, b) else a ^ b,
    "$_XNOR_": lambda a, b: None if None in (a, b) else 1 - (a ^ b),
    "$_MUX_": lambda a, b, s: (a if s == 0 else b if s == 1 else (a if a == b else None)),
}
GATE_INPUTS = {"$_BUF_": ("A",), "$_NOT_": ("A",), "$_MUX_": ("A", "B", "S")}

# the flip-flops that read_slang and memory mapping give: an asynchronous reset is an asynchronous load of a
# constant, and the enable and synchronous reset stay in the logic in front of D
FLOPS = ("$dff", "$aldff")

CELL_LIBRARIES = {"asap7": ["AO", "OA", "INVBUF", "SIMPLE"]}


class CheckError(Exception):
    pass


def parse_domains(texts, design):
    levels = {}
    for entry in [design.get("reset")] + list(design.get("more_resets") or []):
        if entry:
            levels[entry["port"]] = 0 if entry["active"] == "low" else 1
    domains = []
    for text in texts:
        parts = text.split(":")
        if len(parts) != 3 or not all(parts):
            raise CheckError(f"--domain {text}: expected NAME:CLOCK[,CLOCK...]:RESET")
        name, clocks, reset = parts
        if reset not in levels:
            raise CheckError(f"--domain {text}: {reset} is not a reset of the design")
        domains.append({"name": name, "clocks": clocks.split(","), "reset": reset, "active": levels[reset]})
    if len(domains) < 2:
        raise CheckError("at least two --domain entries are needed")
    clocks = [clock for domain in domains for clock in domain["clocks"]]
    resets = [domain["reset"] for domain in domains]
    if len(set(clocks)) != len(clocks) or len(set(resets)) != len(resets):
        raise CheckError("each clock and each reset may belong to one domain only")
    return domains


def liberty_files(design):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    platform = design.get("platform")
    if platform not in CELL_LIBRARIES:
        raise CheckError(f"no cell libraries known for platform {platform}")
    folder = Path(flow_home) / "platforms" / platform / "lib"
    macros = {}
    for macro in design.get("macros") or []:
        found = sorted(glob.glob(str(folder / "**" / f"{macro}.lib"), recursive=True))
        if not found:
            raise CheckError(f"no Liberty file for macro {macro} under {folder}")
        macros[macro] = found[0]
    cells = []
    for family in CELL_LIBRARIES[platform]:
        found = sorted(glob.glob(str(folder / "**" / f"asap7sc7p5t_{family}_RVT_TT_nldm_*.lib*"), recursive=True))
        if not found:
            raise CheckError(f"no {family} cell library under {folder}")
        cells.append(found[0])
    return macros, cells


def macro_clock_pin(path):
    text = Path(path).read_text()
    groups = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", text))
    clocks = []
    for index, group in enumerate(groups):
        end = groups[index + 1].start() if index + 1 < len(groups) else len(text)
        if re.search(r"\bclock\s*:\s*true\b", text[group.end():end]):
            clocks.append(group.group(2))
    if len(clocks) != 1:
        raise CheckError(f"{path}: expected exactly one clock pin, found {clocks or 'none'}")
    return clocks[0]


def build_netlist(design, root, out, macros, cells):
    files = [root / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError("missing design files: " + ", ".join(missing))
    top = design["top"]
    options = [f"--top {top}"]
    options += [f"-I {root / folder}" for folder in design.get("inc") or []]
    options += [f"-D {name}={value}" for name, value in (design.get("defines") or {}).items()]

    lines = [f"read_liberty -lib {path}" for path in macros.values()]
    lines += [f"read_liberty {path}" for path in cells]
    lines += [
        "read_slang " + " ".join(str(path) for path in files) + " " + " ".join(options),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory",
        "opt_expr",
        "opt_clean",
        "wreduce",
        "opt_clean",
        # flip-flops stay word cells so that they keep their names
        "techmap t:$*ff* %n",
        "opt_expr",
        "opt_clean",
        f"write_json {out / 'netlist.json'}",
    ]
    script = out / "netlist.ys"
    script.write_text("\n".join(lines) + "\n")
    log = out / "yosys.log"
    with open(log, "w") as stream:
        done = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], stdout=subprocess.DEVNULL,
                              stderr=stream, timeout=1200)
    if done.returncode != 0:
        tail = "".join(log.read_text(errors="replace").splitlines(keepends=True)[-15:])
        raise CheckError(f"yosys failed, see {log}:\n{tail}")
    netlist = json.loads((out / "netlist.json").read_text())
    tops = [name for name, module in netlist["modules"].items() if module.get("attributes", {}).get("top")]
    if tops != [top]:
        raise CheckError(f"expected top module {top} in the netlist, found {tops}")
    return netlist["modules"][top]


def word_name(cell_name, cell, aliases):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    memory = re.match(r"\$memory\\(.+)\$\d+$", cell_name)
    if memory:
        return memory.group(1)
    if not cell_name.startswith("$"):
        return cell_name
    return aliases.get(tuple(cell["connections"]["Q"]), cell_name)


class Design:
    def __init__(self, module, macro_clocks):
        self.module = module
        self.driver = {}
        self.loads = defaultdict(list)
        self.gates = {}
        self.flops = {}
        self.macros = {}
        self.names = defaultdict(list)

        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("input", name, index)
                else:
                    self.loads[bit].append(("output", name, index))

        aliases = {}
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            aliases.setdefault(tuple(net["bits"]), name)
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    number = net.get("offset", 0) + (width - 1 - index if net.get("upto") else index)
                    self.names[bit].append(name if width == 1 else f"{name}[{number}]")

        unknown = defaultdict(list)
        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in GATES:
                inputs = [connections[pin][0] for pin in GATE_INPUTS.get(kind, ("A", "B"))]
                self.gates[name] = (kind, inputs, connections["Y"][0])
                self.driver[connections["Y"][0]] = ("gate", name, 0)
                for pin, bit in zip(GATE_INPUTS.get(kind, ("A", "B")), inputs):
                    self.loads[bit].append(("gate", name, pin))
            elif kind in FLOPS:
                self.flops[name] = cell
                cell["word"] = word_name(name, cell, aliases)
                for index, bit in enumerate(connections["Q"]):
                    self.driver[bit] = ("flop", name, index)
                for pin, bits in connections.items():
                    if pin != "Q":
                        for index, bit in enumerate(bits):
                            self.loads[bit].append(("flop", name, (pin, index)))
            elif kind in macro_clocks:
                self.macros[name] = cell
                cell["clock_pin"] = macro_clocks[kind]
                for pin, bits in connections.items():
                    for index, bit in enumerate(bits):
                        if cell["port_directions"][pin] == "output":
                            self.driver[bit] = ("macro", name, (pin, index))
                        else:
                            self.loads[bit].append(("macro", name, (pin, index)))
            elif kind != "$scopeinfo":
                unknown[kind].append(name)
        if unknown:
            listed = "; ".join(f"{kind} ({len(names)}, e.g. {names[0]})" for kind, names in sorted(unknown.items()))
            raise CheckError(f"cell types the check cannot evaluate: {listed}")

        self.order = self.gate_order()
        self.registers = self.register_bits()

    def gate_order(self):
        waiting = {}
        ready = deque()
        users = defaultdict(list)
        for name, (kind, inputs, output) in self.gates.items():
            count = 0
            for bit in inputs:
                source = self.driver.get(bit)
                if source and source[0] == "gate":
                    users[source[1]].append(name)
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.gates):
            stuck = sorted(name for name, count in waiting.items() if count)[:5]
            raise CheckError(f"combinational loop through {len(self.gates) - len(order)} gates, e.g. {stuck}")
        return order

    def register_bits(self):
        registers = {}
        for name, cell in self.flops.items():
            width = len(cell["connections"]["Q"])
            for index in range(width):
                label = cell["word"] if width == 1 else f"{cell['word']}[{index}]"
                registers[(name, index)] = {"cell": name, "word": cell["word"], "label": label,
                                            "q": [cell["connections"]["Q"][index]],
                                            "clock_bit": cell["connections"]["CLK"][0]}
        for name, cell in self.macros.items():
            q = [bit for pin, bits in cell["connections"].items()
                 if cell["port_directions"][pin] == "output" for bit in bits]
            registers[(name, None)] = {"cell": name, "word": name, "label": name, "q": q,
                                       "clock_bit": cell["connections"][cell["clock_pin"]][0]}
        return registers

    def register_of(self, bit):
        source = self.driver.get(bit)
        if source is None:
            return None
        if source[0] == "flop":
            return (source[1], source[2])
        if source[0] == "macro":
            return (source[1], None)
        return None

    def label(self, bit):
        key = self.register_of(bit)
        if key is not None:
            register = self.registers[key]
            if key[1] is None:
                pin, index = self.driver[bit][2]
                return f"{register['label']}.{pin}[{index}]"
            return register["label"]
        names = self.names.get(bit)
        return min(names, key=lambda name: (len(name), name)) if names else None

    def fan_in(self, bits):
        """Leaves of the combinational cone of the given bits: register keys, input ports and undriven bits."""
        leaves = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                leaves.add(("undriven", bit))
            elif source[0] == "gate":
                stack.extend(b for b in self.gates[source[1]][1] if isinstance(b, int))
            elif source[0] == "input":
                leaves.add(("input", source[1]))
            else:
                leaves.add(("register", self.register_of(bit)))
        return leaves


def assign_clocks(design, domains):
    groups = {}
    for domain in domains:
        for port in domain["clocks"]:
            if port not in design.module["ports"]:
                raise CheckError(f"clock {port} is not a port of the design")
            groups[port] = domain["name"]
    by_bit = {}
    for key, register in design.registers.items():
        bit = register["clock_bit"]
        if bit not in by_bit:
            found = set()
            for leaf in design.fan_in([bit]):
                if leaf[0] == "input" and leaf[1] in groups:
                    found.add(groups[leaf[1]])
                elif leaf[0] == "register":
                    raise CheckError(f"the clock of {register['label']} comes from register "
                                     f"{design.registers[leaf[1]]['label']}")
            if len(found) != 1:
                raise CheckError(f"the clock of {register['label']} reaches "
                                 f"{'no declared clock' if not found else 'clocks of ' + ', '.join(sorted(found))}")
            by_bit[bit] = found.pop()
        register["clock"] = by_bit[bit]


def evaluate_resets(design, domains):
    """For each reset alone, the register bits whose asynchronous clear or set it asserts."""
    port_bits = {name: port["bits"] for name, port in design.module["ports"].items()}
    for domain in domains:
        fixed = {}
        for other in domains:
            level = other["active"] if other is domain else 1 - other["active"]
            for bit in port_bits[other["reset"]]:
                fixed[bit] = level
        register_values = {}
        for _ in range(len(design.registers) + 2):
            values = {}

            def value(bit):
                if bit in ("0", "1"):
                    return int(bit)
                if not isinstance(bit, int):
                    return None
                stack = [bit]
                while stack:
                    top = stack[-1]
                    if top in values:
                        stack.pop()
                        continue
                    source = design.driver.get(top)
                    if source is None or source[0] in ("input", "macro"):
                        values[top] = fixed.get(top)
                    elif source[0] == "flop":
                        values[top] = register_values.get((source[1], source[2]))
                    else:
                        kind, inputs, _ = design.gates[source[1]]
                        pending = [b for b in inputs if isinstance(b, int) and b not in values]
                        if pending:
                            stack.extend(pending)
                            continue
                        arguments = [values[b] if isinstance(b, int) else (int(b) if b in ("0", "1") else None)
                                     for b in inputs]
                        values[top] = GATES[kind](*arguments)
                    stack.pop()
                return values[bit]

            cleared = {}
            for name, cell in design.flops.items():
                connections = cell["connections"]
                if cell["type"] != "$aldff":
                    continue
                if value(connections["ALOAD"][0]) == int(cell["parameters"]["ALOAD_POLARITY"], 2):
                    for index, bit in enumerate(connections["AD"]):
                        cleared[(name, index)] = value(bit)
            if cleared == register_values:
                break
            register_values = cleared
        else:
            raise CheckError(f"the registers cleared by {domain['reset']} did not settle")
        for key, register in design.registers.items():
            register.setdefault("cleared_by", [])
            if key in register_values:
                register["cleared_by"].append(domain["reset"])


def synchronous_clocks(design):
    """For every bit, the set of clocks of the registers in its cone, with "input" for ports and undriven bits."""
    clocks = {}

    def of(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in clocks:
            return clocks[bit]
        source = design.driver.get(bit)
        if source is None or source[0] == "input":
            return frozenset(["input"])
        key = design.register_of(bit)
        return frozenset([design.registers[key]["clock"]])

    for name in design.order:
        kind, inputs, output = design.gates[name]
        found = frozenset()
        for bit in inputs:
            found |= of(bit)
        clocks[output] = found
    return of


def data_chains(design, clocks_of):
    """The chain of each flop bit's D pin back through buffers, inverters and synchronous reset or enable gating.

    Returns, per flop bit, the head bit where the chain ends, the bits of the chain and the control bits that
    gate it."""
    chains = {}
    for name, cell in design.flops.items():
        connections = cell["connections"]
        for index, bit in enumerate(connections["D"]):
            clock = design.registers[(name, index)]["clock"]
            own = connections["Q"][index]

            def synchronous(control):
                return clocks_of(control) <= {clock}

            path = [bit]
            controls = []
            while isinstance(bit, int):
                source = design.driver.get(bit)
                if source is None or source[0] != "gate":
                    break
                kind, inputs, _ = design.gates[source[1]]
                # an inverter passes as a buffer, since with one input it cannot glitch; a mux or gate whose other
                # inputs come from the stage's own clock alone is taken as its synchronous reset or enable
                if kind in ("$_BUF_", "$_NOT_"):
                    bit = inputs[0]
                elif kind == "$_MUX_":
                    low, high, select = inputs
                    if not synchronous(select):
                        break
                    if not isinstance(high, int) or high == own:
                        bit = low
                    elif not isinstance(low, int) or low == own:
                        bit = high
                    else:
                        break
                    controls.append(select)
                elif kind in ("$_AND_", "$_OR_"):
                    first, second = inputs
                    if synchronous(first) and not synchronous(second):
                        bit = second
                        controls.append(first)
                    elif synchronous(second) and not synchronous(first):
                        bit = first
                        controls.append(second)
                    else:
                        break
                else:
                    break
                path.append(bit)
            chains[(name, index)] = {"head": bit, "path": path, "controls": controls}
    return chains


def reach_sets(design, sources):
    """For every bit, the set of source indices (as a bit mask) whose output reaches it through logic."""
    reach = defaultdict(int)
    for index, key in enumerate(sources):
        for bit in design.registers[key]["q"]:
            reach[bit] |= 1 << index
    for name in design.order:
        kind, inputs, output = design.gates[name]
        mask = 0
        for bit in inputs:
            if isinstance(bit, int):
                mask |= reach.get(bit, 0)
        if mask:
            reach[output] = mask
    return reach


def indices(mask):
    while mask:
        low = mask & -mask
        yield low.bit_length() - 1
        mask ^= low


def second_stage(design, chains, key, users):
    """The next stage of a first synchronizer stage, or a reason why there is none."""
    q = design.registers[key]["q"][0]
    clock = design.registers[key]["clock"]
    followers = [other for other in users.get(q, []) if design.registers[other]["clock"] == clock]
    for other in followers:
        path = chains[other]["path"]
        if all(len(design.loads[bit]) == 1 for bit in path):
            return other, None
    if not followers:
        return None, "the first stage reaches no register of its clock through buffers alone"
    return None, f"the first stage drives {len(design.loads[q])} loads"


def find_path(design, start_bits, target, reach, index):
    """One path of bits from a register output to target, through bits that the source reaches."""
    parent = {}
    queue = deque()
    for bit in start_bits:
        parent[bit] = None
        queue.append(bit)
    while queue:
        bit = queue.popleft()
        if bit == target:
            path = []
            while bit is not None:
                path.append(bit)
                bit = parent[bit]
            return path[::-1]
        for kind, name, _ in design.loads[bit]:
            if kind != "gate":
                continue
            output = design.gates[name][2]
            if output not in parent and reach.get(output, 0) >> index & 1:
                parent[output] = bit
                queue.append(output)
    return None


def check(design, domains):
    clocks_of = synchronous_clocks(design)
    chains = data_chains(design, clocks_of)
    users = defaultdict(list)
    for key, chain in chains.items():
        if isinstance(chain["head"], int):
            users[chain["head"]].append(key)

    violations = []
    for domain in domains:
        reset = domain["reset"]
        sources = sorted(key for key, register in design.registers.items() if reset in register["cleared_by"])
        position = {key: index for index, key in enumerate(sources)}
        reach = reach_sets(design, sources)

        def entries(key):
            """(source mask, entry bit, chain tail) for every way into a register that is not a synchronizer."""
            name, index = key
            if index is None:
                cell = design.macros[name]
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input" and pin != cell["clock_pin"]:
                        for bit in bits:
                            yield reach.get(bit, 0), bit, [], None
                return
            chain = chains[key]
            path = chain["path"]
            for control in chain["controls"]:
                yield reach.get(control, 0), control, [], None
            head = chain["head"]
            source = design.register_of(head) if isinstance(head, int) else None
            if source is None or source not in position:
                yield reach.get(head, 0), head, path[::-1][1:], None
                return
            follower, reason = second_stage(design, chains, key, users)
            if follower is None:
                yield 1 << position[source], head, path[::-1][1:], reason

        for key, register in design.registers.items():
            if register["clock"] == domain["name"] or reset in register["cleared_by"]:
                continue
            for mask, entry, tail, reason in entries(key):
                for index in indices(mask):
                    violations.append({"reset": reset, "source": sources[index], "destination": key,
                                       "entry": entry, "tail": tail, "reason": reason, "reach": reach,
                                       "index": index})
    return violations


def summarize(design, violations):
    groups = {}
    for violation in violations:
        source = design.registers[violation["source"]]
        destination = design.registers[violation["destination"]]
        group = (violation["reset"], source["word"], destination["word"])
        entry = groups.setdefault(group, {"sources": set(), "destinations": set(), "example": violation})
        entry["sources"].add(violation["source"])
        entry["destinations"].add(violation["destination"])
    rows = []
    for (reset, source, destination), entry in sorted(groups.items()):
        example = entry["example"]
        start = design.registers[example["source"]]["q"]
        path = find_path(design, start, example["entry"], example["reach"], example["index"])
        if path is None:
            raise CheckError(f"no path found from {source} to {destination}")
        labels = []
        for bit in path + example["tail"]:
            label = design.label(bit)
            if label and (not labels or labels[-1] != label):
                labels.append(label)
        labels.append(design.registers[example["destination"]]["label"])
        if len(labels) > 1 and labels[-1] == labels[-2]:
            labels.pop()
        rows.append({"reset": reset, "source": source, "destination": destination,
                     "source_bits": len(entry["sources"]), "destination_bits": len(entry["destinations"]),
                     "path": " -> ".join(labels),
                     "note": f"not a synchronizer: {example['reason']}" if example["reason"] else ""})
    return rows


def register_table(design):
    words = {}
    for key, register in design.registers.items():
        row = words.setdefault((register["word"], register["clock"], tuple(register["cleared_by"])), [])
        row.append(key[1])
    rows = []
    for (word, clock, cleared), bits in sorted(words.items()):
        bits = [bit for bit in bits if bit is not None]
        rows.append({"register": word, "bits": max(len(bits), 1), "clock": clock,
                     "cleared_by": ",".join(cleared) or "none"})
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design JSON (top, files, resets, macros, platform)")
    parser.add_argument("--domain", action="append", default=[], required=True,
                        help="NAME:CLOCK[,CLOCK...]:RESET, once per clock domain")
    parser.add_argument("--root", default=".", help="folder that the design's file names are relative to")
    parser.add_argument("--out", help="folder for the netlist and the reports")
    parser.add_argument("--registers", action="store_true", help="print every register's clock and resets")
    arguments = parser.parse_args(argv)

    try:
        design_file = Path(arguments.design)
        if not design_file.is_file():
            raise CheckError(f"no design file {design_file}")
        description = json.loads(design_file.read_text())
        domains = parse_domains(arguments.domain, description)
        out = Path(arguments.out or f"build/reset_crossings/{description['top']}")
        out.mkdir(parents=True, exist_ok=True)
        macros, cells = liberty_files(description)
        macro_clocks = {name: macro_clock_pin(path) for name, path in macros.items()}
        module = build_netlist(description, Path(arguments.root).resolve(), out.resolve(), macros, cells)
        design = Design(module, macro_clocks)
        assign_clocks(design, domains)
        evaluate_resets(design, domains)
        rows = summarize(design, check(design, domains))
    except CheckError as error:
        print(f"reset_crossings: error: {error}", file=sys.stderr)
        return 2

    registers = register_table(design)
    with open(out / "registers.tsv", "w") as stream:
        stream.write("register\tbits\tclock\tcleared_by\n")
        for row in registers:
            stream.write(f"{row['register']}\t{row['bits']}\t{row['clock']}\t{row['cleared_by']}\n")
    with open(out / "violations.tsv", "w") as stream:
        stream.write("reset\tsource\tdestination\tsource_bits\tdestination_bits\tpath\tnote\n")
        for row in rows:
            stream.write("\t".join(str(row[field]) for field in
                                   ("reset", "source", "destination", "source_bits", "destination_bits", "path",
                                    "note")) + "\n")

    print(f"{description['top']}: {len(design.registers)} register bits, {len(design.gates)} gates")
    for domain in domains:
        count = sum(1 for register in design.registers.values() if register["clock"] == domain["name"])
        cleared = sum(1 for register in design.registers.values() if domain["reset"] in register["cleared_by"])
        print(f"  clock {domain['name']}: {count} register bits; {domain['reset']} alone clears {cleared}")
    if arguments.registers:
        for row in registers:
            print(f"  {row['register']:60s} {row['bits']:4d}  {row['clock']:8s} {row['cleared_by']}")
    for row in rows:
        print(f"FAIL {row['reset']}: {row['source']} -> {row['destination']} "
              f"({row['source_bits']} to {row['destination_bits']} bits){' ' + row['note'] if row['note'] else ''}")
        print(f"     {row['path']}")
    print(f"{description['top']}: {len(rows)} reset crossings"
          f"{'' if rows else ' (pass)'}; reports in {out}")
    return 1 if rows else 0


if __name__ == "__main__":
    sys.exit(main())
