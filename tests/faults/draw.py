import argparse
import ast
import json
import os
import random
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from operators import owners, sites_of  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests" / "faults" / "faults.tsv"
WORK = ROOT / "build" / "faults" / "draw"
COLUMNS = ["id", "file", "line", "text", "operator", "mutated", "check", "status", "reason"]

TOOL_FILES = {
    "jessamine/model.py": None,
    "jessamine/legality.py": None,
    "jessamine/feeds.py": None,
    "jessamine/changes.py": None,
    "jessamine/timing.py": {"protected_nets", "endpoint_budgets", "Charge", "TimingGuard"},
    "jessamine/config.py": None,
}
CONSTRAINT_FILES = {"designs/packet_buffer/constraint.sdc": None}
CONSTRAINT_CHECK = "signoff-early"

# a drawn line's check takes the fastest tests that execute it, up to this much of their traced time
CHECK_BUDGET_S = 30.0
CHECK_MAX_TESTS = 10


def read_table(path):
    seed, notes, rows = None, [], []
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            notes.append(line)
            if line.startswith("# seed "):
                seed = int(line.split()[2])
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"{path}: a row has {len(fields)} fields, not {len(COLUMNS)}: {line!r}")
        rows.append(dict(zip(COLUMNS, fields)))
    if seed is None:
        raise SystemExit(f"{path}: no '# seed N' line")
    return seed, notes, rows


def write_table(path, notes, rows):
    lines = notes + ["\t".join(COLUMNS)] + ["\t".join(str(row[column]) for column in COLUMNS) for row in rows]
    path.write_text("\n".join(lines) + "\n")


def export(commit, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", commit], check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive, check=True)


# line tracing

class Tracer:
    def __init__(self, targets):
        self.targets = targets
        self.hits = set()
        self.tests = {}

    def global_trace(self, frame, event, argument):
        if frame.f_code.co_filename in self.targets:
            return self.local_trace
        return None

    def local_trace(self, frame, event, argument):
        if event == "line":
            self.hits.add((self.targets[frame.f_code.co_filename], frame.f_lineno))
        return self.local_trace

    def start(self):
        self.hits = set()
        threading.settrace(self.global_trace)
        sys.settrace(self.global_trace)

    def stop(self, nodeid, seconds):
        sys.settrace(None)
        threading.settrace(None)
        self.tests[nodeid] = {"seconds": seconds, "lines": sorted(self.hits), "passed": True}


def trace_tests(tree, files, out):
    """Runs the whole suite in the exported tree and records, for each test, the lines of the drawn files it runs."""
    command = [sys.executable, str(Path(__file__).resolve()), "--trace-into", str(out), "--files", *files]
    environment = {**os.environ, "PYTHONPATH": str(tree), "PYTHONDONTWRITEBYTECODE": "1"}
    result = subprocess.run(command, cwd=tree, env=environment)
    if result.returncode not in (0, 1):
        raise SystemExit(f"the traced test run ended with exit code {result.returncode}; no draw was made")
    return json.loads(out.read_text())


def traced_run(out, files):
    import pytest

    # the tree is reached through the build link, so a module may be named by either path
    targets = {}
    for name in files:
        targets[os.path.abspath(name)] = name
        targets[str(Path(name).resolve())] = name
    tracer = Tracer(targets)
    failed = set()

    class Plugin:
        @pytest.hookimpl(hookwrapper=True)
        def pytest_runtest_protocol(self, item, nextitem):
            started = time.monotonic()
            tracer.start()
            yield
            tracer.stop(item.nodeid, time.monotonic() - started)

        def pytest_runtest_logreport(self, report):
            if report.failed or report.skipped:
                failed.add(report.nodeid)

    code = pytest.main(["-q", "-p", "no:cacheprovider", "tests"], plugins=[Plugin()])
    for nodeid in failed & set(tracer.tests):
        tracer.tests[nodeid]["passed"] = False
    Path(out).write_text(json.dumps(tracer.tests))
    return int(code)


def check_for(trace, path, line, tree_source, scope):
    """The fastest tests that run the line; failing that, its function; failing that, the file."""
    tree = ast.parse(tree_source)
    statement = owners(tree, scope).get(line)
    wanted = {line} | ({statement.lineno} if statement is not None else set())
    function = None
    for node in ast.walk(tree):
        if isinstance(node, (ast.FunctionDef, ast.AsyncFunctionDef)) and node.lineno <= line <= node.end_lineno:
            if function is None or node.lineno > function.lineno:
                function = node
    spans = [wanted]
    if function is not None:
        spans.append(set(range(function.lineno, function.end_lineno + 1)))
    spans.append(None)
    for span in spans:
        hitting = [(record["seconds"], nodeid) for nodeid, record in trace.items() if record["passed"]
                   and any(name == path and (span is None or number in span) for name, number in record["lines"])]
        if hitting:
            break
    else:
        return "-"
    chosen, spent = [], 0.0
    for seconds, nodeid in sorted(hitting):
        if " " in nodeid or "\t" in nodeid:
            nodeid = nodeid.split("[", 1)[0]
        if nodeid in chosen:
            continue
        if chosen and (spent + seconds > CHECK_BUDGET_S or len(chosen) >= CHECK_MAX_TESTS):
            break
        chosen.append(nodeid)
        spent += seconds
    return " ".join(chosen)


# drawing

def pool_of(tree, files):
    pool, sources = [], {}
    for name, scope in files.items():
        source = (tree / name).read_text()
        sources[name] = source
        for line, found in sites_of(name, source, scope).items():
            pool.append((name, line, found))
    return pool, sources


def draw_one(seed, number, pool, sources, taken):
    generator = random.Random(f"{seed}:{number}")
    while True:
        name, line, found = generator.choice(pool)
        text = sources[name].splitlines()[line - 1]
        if (name, text) in taken:
            continue
        operator = generator.choice(sorted(found))
        mutated = generator.choice(found[operator])
        return {"id": number, "file": name, "line": line, "text": text, "operator": operator, "mutated": mutated}


def main():
    parser = argparse.ArgumentParser(description="draws planted faults and adds them to the table")
    parser.add_argument("--tool", type=int, default=0, help="rows to draw from the tool's files")
    parser.add_argument("--constraint", type=int, default=0, help="rows to draw from the block's constraints")
    parser.add_argument("--seed", type=int, help="seed of a new table")
    parser.add_argument("--commit", default="HEAD")
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--trace-into", help=argparse.SUPPRESS)
    parser.add_argument("--files", nargs="*", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.trace_into:
        return traced_run(arguments.trace_into, arguments.files)

    if arguments.table.exists():
        if arguments.seed is not None:
            raise SystemExit(f"{arguments.table} exists and keeps its seed; draws only add rows to it")
        seed, notes, rows = read_table(arguments.table)
    elif arguments.seed is None:
        raise SystemExit("a new table needs --seed")
    else:
        seed, notes, rows = arguments.seed, [f"# seed {arguments.seed}"], []
    if arguments.tool + arguments.constraint == 0:
        raise SystemExit("nothing to draw: give --tool N and --constraint N")

    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", arguments.commit], check=True,
                            capture_output=True, text=True).stdout.strip()
    WORK.mkdir(parents=True, exist_ok=True)
    tree = WORK.resolve() / "tree"
    export(commit, tree)

    trace = {}
    if arguments.tool:
        trace = trace_tests(tree, list(TOOL_FILES), WORK / "trace.json")

    taken = {(row["file"], row["text"]) for row in rows}
    number = max((int(row["id"]) for row in rows), default=0)
    first = number + 1
    for kind, count, files in (("tool", arguments.tool, TOOL_FILES),
                               ("constraint", arguments.constraint, CONSTRAINT_FILES)):
        if not count:
            continue
        pool, sources = pool_of(tree, files)
        for _ in range(count):
            number += 1
            row = draw_one(seed, number, pool, sources, taken)
            taken.add((row["file"], row["text"]))
            if kind == "tool":
                row["check"] = check_for(trace, row["file"], row["line"], sources[row["file"]], files[row["file"]])
            else:
                row["check"] = CONSTRAINT_CHECK
            row["status"], row["reason"] = "listed", ""
            rows.append(row)

    notes.append(f"# rows {first}-{number} drawn from commit {commit[:12]} "
                 f"(--tool {arguments.tool} --constraint {arguments.constraint})")
    write_table(arguments.table, notes, rows)
    for row in rows:
        if int(row["id"]) >= first:
            print(f"{row['id']}\t{row['file']}:{row['line']}\t{row['operator']}\t{row['check']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
