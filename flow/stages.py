import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# stage name, ORFS targets, configuration variables that name files read by that stage alone
STAGES = [
    ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], []),
    ("floorplan", ["do-floorplan"], ["MACRO_PLACEMENT_TCL", "LAYER_PARASITICS_FILE", "FOOTPRINT_TCL"]),
    ("place", ["do-place"], []),
    ("cts", ["do-cts"], ["PRE_CTS_TCL", "POST_CTS_TCL"]),
    ("grt", ["do-5_1_grt"], []),
    ("route", ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"], []),
    ("finish", ["do-finish", "do-gds"], ["POST_FINAL_REPORT_TCL"]),
]

# the design fields that the flow configuration reads; clock targets and the bench are signoff's alone
FLOW_FIELDS = ("top", "files", "inc", "macros")

RESULTS = ["6_final.odb", "6_final.gds", "6_final.sdc", "6_final.v", "6_final.def", "1_2_yosys.v",
           "6_final.slow.spef", "6_final.fast.spef"]


def digest(*parts):
    hasher = hashlib.sha256()
    for part in parts:
        hasher.update(part if isinstance(part, bytes) else str(part).encode())
        hasher.update(b"\0")
    return hasher.hexdigest()


def file_digest(path):
    return digest(str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path), path.read_bytes())


def config_files(config):
    """The configuration and the files that it includes from its own folder, in the order make reads them."""
    files = [config]
    for name in re.findall(r"^include \$\(BLOCK_HOME\)/(\S+)", config.read_text(), re.M):
        files += config_files(config.parent / name)
    return files


def hook_files(configs, variables):
    """Files named by the given variables, each as the last assignment of the configurations sets it."""
    assigned = {}
    for config in configs:
        for name, value in re.findall(r"^(?:export\s+)?(\w+)\s*[:?]?=\s*\$\(BLOCK_HOME\)/(\S+)\s*$", config.read_text(), re.M):
            assigned[name] = (config.parent / value).resolve()
    files = []
    for name in variables:
        if name in assigned:
            if not assigned[name].is_file():
                sys.exit(f"{name} names {assigned[name]}, which does not exist")
            files.append(assigned[name])
    return files


def tool_versions():
    versions = []
    for command in (["openroad", "-version"], ["yosys", "-V"], ["klayout", "-v"]):
        result = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL)
        versions.append(result.stdout.strip())
    return versions


def flow_environment(environment):
    # A make above this script hands its jobserver down through MAKEFLAGS, and ORFS's make would then build the
    # goals of one stage side by side (do-yosys before the canonical RTLIL exists), so none of it is passed on.
    flow = {name: value for name, value in environment.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    flow["TMPDIR"] = "/tmp"
    return flow


def run_targets(make, targets, cwd, environment):
    for target in targets:
        subprocess.run(make + [target], cwd=cwd, env=environment, check=True, stdin=subprocess.DEVNULL)


def main():
    parser = argparse.ArgumentParser(description="Run the ORFS stages whose inputs changed.")
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--design-json", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--plan", action="store_true", help="say which stages would run, and run none")
    parser.add_argument("settings", nargs="*", help="VAR=VALUE passed to ORFS")
    args = parser.parse_args()

    config = (ROOT / args.config).resolve()
    block = config.parent
    design_json = (ROOT / args.design_json).resolve()
    design = json.loads(design_json.read_text())
    work = (ROOT / args.work).resolve()
    out = (ROOT / args.out).resolve()
    stamps = work / "stamps"
    stamps.mkdir(parents=True, exist_ok=True)

    # the configuration and the files it includes from its own folder
    configs = config_files(config)
    common = [file_digest(path) for path in configs]
    common += [file_digest(block / "constraint.sdc"), *sorted(args.settings), *tool_versions()]
    fields = FLOW_FIELDS + (("defines",) if design.get("defines") else ())
    sources = [json.dumps({field: design.get(field) for field in fields}, sort_keys=True)]
    sources += [file_digest(ROOT / name) for name in design["files"]]
    sources += [file_digest(ROOT / name) for name in design.get("inc") or [] if (ROOT / name).is_file()]

    make = ["make", "-f", str(Path(os.environ["FLOW_HOME"]) / "Makefile"), f"DESIGN_CONFIG={config}",
            f"WORK_HOME={work}", f"NUM_CORES={args.cores}", f"DESIGN_JSON={design_json}", *args.settings]
    environment = flow_environment(os.environ)

    key = digest(*common, *sources)
    redo = False
    for name, targets, variables in STAGES:
        key = digest(key, name, *[file_digest(path) for path in hook_files(configs, variables)])
        stamp = stamps / name
        if not redo and stamp.is_file() and stamp.read_text() == key:
            print(f"{name}: inputs unchanged, kept")
            continue
        redo = True
        if args.plan:
            print(f"{name}: would run {' '.join(targets)}")
            continue
        for later, *_ in STAGES[[stage[0] for stage in STAGES].index(name):]:
            (stamps / later).unlink(missing_ok=True)
        if name == "synth":
            for stale in work.glob("results/*/*/base/clock_period.txt"):
                stale.unlink()
        print(f"{name}: running {' '.join(targets)}", flush=True)
        began = time.monotonic()
        run_targets(make, targets, work, environment)
        print(f"{name}: done in {time.monotonic() - began:.0f} s", flush=True)
        stamp.write_text(key)

    if args.plan:
        return

    results = next(work.glob("results/asap7/*/base"))
    out.mkdir(parents=True, exist_ok=True)
    for result in RESULTS:
        source = results / result
        if not source.is_file():
            sys.exit(f"missing flow result {source}")
        target = out / result
        if not target.is_file() or target.read_bytes() != source.read_bytes():
            shutil.copyfile(source, target)
    (out / "stamp").write_text(key)
    print(f"start database in {args.out}")


if __name__ == "__main__":
    main()
