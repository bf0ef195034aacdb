import argparse
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from draw import CONSTRAINT_CHECK, ROOT, TABLE, export, read_table, write_table  # noqa: E402
from operators import balance  # noqa: E402

WORK = ROOT / "build" / "faults" / "run"
NETLIST = "build/packet_buffer_reduced/start/1_2_yosys.v"
SIGNOFF_CONFIG = "signoff/packet_buffer_reduced.toml"
RUNNABLE = ("listed", "caught")
PYTEST_TIMEOUT_S = 900
SIGNOFF_TIMEOUT_S = 1200
LEAST_TOOL_ROWS = 3
LEAST_CONSTRAINT_ROWS = 1


class RowError(Exception):
    pass


def clean_environment(tree):
    environment = {key: value for key, value in os.environ.items() if not key.startswith("PYTEST")}
    environment.update(PYTHONPATH=str(tree), PYTHONDONTWRITEBYTECODE="1")
    return environment


# pytest checks

def record_outcomes(out, node_ids):
    import pytest

    outcomes = {}
    rank = {"passed": 0, "skipped": 1, "failed": 2}

    class Recorder:
        def pytest_runtest_logreport(self, report):
            outcome = "failed" if report.failed else "skipped" if report.skipped else "passed"
            if rank[outcome] >= rank[outcomes.get(report.nodeid, "passed")]:
                outcomes[report.nodeid] = outcome

        def pytest_collectreport(self, report):
            if report.failed:
                outcomes[report.nodeid or "collection"] = "failed"

    code = pytest.main(["-q", "-p", "no:cacheprovider", "--no-header", *node_ids], plugins=[Recorder()])
    Path(out).write_text(json.dumps({"exit": int(code), "outcomes": outcomes}))
    return 0


def run_pytest(tree, node_ids, log):
    out = tree.parent / f"{tree.name}.pytest.json"
    out.unlink(missing_ok=True)
    command = [sys.executable, str(Path(__file__).resolve()), "--record-into", str(out), "--", *node_ids]
    try:
        with open(log, "w") as stream:
            subprocess.run(command, cwd=tree, env=clean_environment(tree), stdout=stream, stderr=subprocess.STDOUT,
                           timeout=PYTEST_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise RowError(f"pytest timed out after {PYTEST_TIMEOUT_S} s (log {log})")
    if not out.is_file():
        raise RowError(f"pytest wrote no outcomes (log {log})")
    result = json.loads(out.read_text())
    if result["exit"] not in (0, 1):
        raise RowError(f"pytest ended with exit code {result['exit']} (log {log})")
    return result["outcomes"]


def outcomes_of(node_id, outcomes):
    return [outcome for name, outcome in outcomes.items()
            if name == node_id or name.startswith((node_id + "[", node_id + "::"))]


# signoff checks

def run_signoff(tree, netlist, log):
    target = tree / NETLIST
    target.parent.mkdir(parents=True, exist_ok=True)
    if not target.exists():
        target.symlink_to(netlist)
    command = ["signoff", "run", SIGNOFF_CONFIG, "--early", NETLIST]
    try:
        with open(log, "w") as stream:
            subprocess.run(command, cwd=tree, stdout=stream, stderr=subprocess.STDOUT, timeout=SIGNOFF_TIMEOUT_S)
    except FileNotFoundError:
        raise RowError("signoff is not on PATH")
    except subprocess.TimeoutExpired:
        raise RowError(f"signoff timed out after {SIGNOFF_TIMEOUT_S} s (log {log})")
    reports = sorted((tree / "build" / "signoff").glob("*.early/report.json"))
    if len(reports) != 1:
        raise RowError(f"signoff wrote {len(reports)} early reports, not one (log {log})")
    report = json.loads(reports[0].read_text())
    items = {}
    for check, body in report["checks"].items():
        items[check] = body["status"]
        for item in body.get("items", []):
            items[f"{check}:{item['name']}"] = item["status"]
    return report["verdict"], items


# mutation

def plant(tree, row):
    path = tree / row["file"]
    if not path.is_file():
        raise RowError(f"line gone: {row['file']} is not in the checkout")
    lines = path.read_text().split("\n")
    recorded = int(row["line"]) - 1
    found = [number for number, text in enumerate(lines) if text == row["text"]]
    if not found:
        raise RowError(f"line gone: {row['text'].strip()!r} is no longer in {row['file']}")
    line = min(found, key=lambda number: (abs(number - recorded), number))
    lines[line] = row["mutated"]
    path.write_text("\n".join(lines))
    return line + 1


# every tool command and sourced file is a stub that returns nothing, so only the SDC's own Tcl is run
TCL_READ = """
proc unknown {args} { return "" }
rename source tcl_source
proc source {args} { return "" }
if {[lindex $argv 1] ne "-"} { set ::env(CLOCK_SELECT) [lindex $argv 1] }
if {[catch {tcl_source [lindex $argv 0]} message]} { puts $message; exit 1 }
"""


def tcl_read(path):
    """None where the SDC runs as plain Tcl in every mode, else the first error."""
    for select in ("-", "0", "1"):
        result = subprocess.run(["tclsh", "/dev/stdin", str(path), select], input=TCL_READ, capture_output=True,
                                text=True, timeout=60)
        if result.returncode != 0:
            return (result.stdout + result.stderr).strip().splitlines()[0]
    return None


def built(tree, row, clean):
    """The mutated file must still read: a module must import, and an SDC must run as Tcl with no error, as a
    compiler would refuse it otherwise."""
    if row["file"].endswith(".py"):
        module = row["file"][:-3].replace("/", ".")
        result = subprocess.run([sys.executable, "-c", f"import {module}"], cwd=tree, env=clean_environment(tree),
                                capture_output=True, text=True, timeout=300)
        if result.returncode != 0:
            last = (result.stderr.strip().splitlines() or ["no message"])[-1]
            raise RowError(f"does not build: import {module} fails ({last})")
        return
    if balance((tree / row["file"]).read_text()) != (0, 0):
        raise RowError("does not build: braces or brackets are left open")
    if shutil.which("tclsh") is None:
        raise RowError("tclsh is not on PATH, so the SDC cannot be read")
    error = tcl_read(tree / row["file"])
    if error is not None:
        unmutated = tcl_read(clean / row["file"])
        if unmutated is not None:
            raise RowError(f"the unmutated SDC does not read as plain Tcl either: {unmutated}")
        raise RowError(f"does not build: the SDC stops with '{error}'")


def judge(row, tree, clean, baseline, netlist):
    planted = plant(tree, row)
    built(tree, row, clean)
    log = tree.parent / f"{tree.name}.log"
    if row["check"] == CONSTRAINT_CHECK:
        clean_verdict, clean_items = baseline["signoff"]
        verdict, items = run_signoff(tree, netlist, log)
        turned = sorted(name for name, status in items.items()
                        if status == "fail" and clean_items.get(name) == "pass" and ":" in name)
        if turned:
            return True, planted, f"{', '.join(turned[:3])} fails (verdict {verdict})"
        return False, planted, f"no item that passes unmutated fails (verdict {verdict})"
    node_ids = row["check"].split()
    outcomes = run_pytest(tree, node_ids, log)
    failing = [node_id for node_id in node_ids if "failed" in outcomes_of(node_id, outcomes)]
    if failing:
        return True, planted, f"{failing[0]} fails" + (f" (and {len(failing) - 1} more)" if len(failing) > 1 else "")
    collection = [name for name, outcome in outcomes.items() if outcome == "failed"]
    if collection:
        raise RowError(f"does not build: collection fails at {collection[0]}")
    return False, planted, f"none of {len(node_ids)} named tests fails"


# baselines

def pytest_baseline(tree, rows):
    node_ids = sorted({node_id for row in rows if row["check"] != CONSTRAINT_CHECK for node_id in row["check"].split()})
    if not node_ids:
        return {}
    problems, outcomes = {}, {}
    try:
        outcomes = run_pytest(tree, node_ids, tree.parent / "clean.pytest.log")
    except RowError:
        # a name that pytest refuses stops the whole run, so each one is run alone to find it
        for number, node_id in enumerate(node_ids):
            try:
                outcomes.update(run_pytest(tree, [node_id], tree.parent / f"clean{number}.pytest.log"))
            except RowError as error:
                problems[node_id] = str(error)
    for node_id in node_ids:
        if node_id in problems:
            continue
        found = outcomes_of(node_id, outcomes)
        if not found:
            problems[node_id] = "not collected"
        elif any(outcome != "passed" for outcome in found):
            problems[node_id] = "failed" if "failed" in found else "skipped"
    return problems


def main():
    parser = argparse.ArgumentParser(description="plants each listed fault in a copy of the checkout and runs its check")
    parser.add_argument("--table", type=Path, default=TABLE)
    parser.add_argument("--commit", default="HEAD")
    parser.add_argument("--netlist", type=Path, default=ROOT / NETLIST)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*", help="row ids")
    parser.add_argument("--record", action="store_true", help="write each row's outcome back into the table")
    parser.add_argument("--record-into", help=argparse.SUPPRESS)
    arguments, rest = parser.parse_known_args()

    if arguments.record_into:
        return record_outcomes(arguments.record_into, [word for word in rest if word != "--"])

    seed, notes, rows = read_table(arguments.table)
    chosen = [row for row in rows if not arguments.only or row["id"] in arguments.only]
    active = [row for row in chosen if row["status"] in RUNNABLE]
    for row in chosen:
        if row["status"] not in RUNNABLE + ("equivalent", "not built"):
            raise SystemExit(f"row {row['id']}: unknown status {row['status']!r}")

    if WORK.exists():
        shutil.rmtree(WORK)
    WORK.mkdir(parents=True)
    work = WORK.resolve()
    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", arguments.commit], check=True,
                            capture_output=True, text=True).stdout.strip()
    print(f"faults: table {arguments.table.relative_to(ROOT) if arguments.table.is_relative_to(ROOT) else arguments.table}"
          f" (seed {seed}) on commit {commit[:12]}, copies under {WORK.relative_to(ROOT)}")

    netlist = arguments.netlist.resolve()
    needs_signoff = any(row["check"] == CONSTRAINT_CHECK for row in active)
    baseline, results = {}, {}
    clean = work / "clean"
    export(commit, clean)

    def signoff_baseline():
        if not netlist.is_file():
            raise RowError(f"no netlist at {arguments.netlist} (make -C flow start-reduced builds it)")
        verdict, items = run_signoff(clean, netlist, work / "clean.signoff.log")
        return verdict, items

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        signoff_job = pool.submit(signoff_baseline) if needs_signoff else None
        pytest_problems = pytest_baseline(clean, active)
        if signoff_job is not None:
            try:
                baseline["signoff"] = signoff_job.result()
                verdict, items = baseline["signoff"]
                failing = sorted(name for name, status in items.items() if status == "fail" and ":" in name)
                print(f"signoff-early unmutated: {verdict}" +
                      (f", already failing: {', '.join(failing)}" if failing else ""))
            except RowError as error:
                baseline["signoff_error"] = str(error)
                print(f"signoff-early unmutated: cannot run: {error}")

        def one(row):
            if row["check"] == "-" or not row["check"]:
                raise RowError("no check is named")
            if row["check"] == CONSTRAINT_CHECK and "signoff_error" in baseline:
                raise RowError(f"the unmutated check cannot run: {baseline['signoff_error']}")
            broken = {node_id: problem for node_id, problem in pytest_problems.items()
                      if node_id in row["check"].split()}
            if broken:
                raise RowError("check does not pass unmutated: " +
                               ", ".join(f"{node_id} {problem}" for node_id, problem in broken.items()))
            tree = work / f"row{row['id']}"
            export(commit, tree)
            return judge(row, tree, clean, baseline, netlist)

        futures = {row["id"]: pool.submit(one, row) for row in active}
        for row in active:
            try:
                results[row["id"]] = futures[row["id"]].result()
            except RowError as error:
                results[row["id"]] = (False, None, str(error))

    passed = failed = 0
    for row in chosen:
        where = f"{row['file']}:{row['line']}"
        if row["status"] not in RUNNABLE:
            print(f"{row['id']:>3} {row['status']:<10} {where:<44} {row['operator']:<11} not run: {row['reason']}")
            continue
        caught, planted, reason = results[row["id"]]
        if planted is not None and planted != int(row["line"]):
            where += f" (now {planted})"
        print(f"{row['id']:>3} {'caught' if caught else 'MISSED':<10} {where:<44} {row['operator']:<11} {reason}")
        passed, failed = passed + caught, failed + (not caught)
        if arguments.record:
            row["reason"] = reason
            if caught:
                row["status"] = "caught"
            elif reason.startswith(("line gone", "does not build")):
                row["status"] = "not built"
            else:
                row["status"] = "listed"

    constraint_rows = sum(row["check"] == CONSTRAINT_CHECK for row in active)
    short = []
    if not arguments.only:
        if len(active) - constraint_rows < LEAST_TOOL_ROWS:
            short.append(f"{len(active) - constraint_rows} tool rows run, at least {LEAST_TOOL_ROWS} are needed")
        if constraint_rows < LEAST_CONSTRAINT_ROWS:
            short.append(f"{constraint_rows} constraint rows run, at least {LEAST_CONSTRAINT_ROWS} is needed")
    for problem in short:
        print(f"faults: {problem}")
    if arguments.record:
        write_table(arguments.table, notes, rows)
    print(f"faults: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 and not short else 1


if __name__ == "__main__":
    sys.exit(main())
