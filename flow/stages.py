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

# stage name, ORFS targets, files read by that stage alone
STAGES = [
    ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], []),
    ("floorplan", ["do-floorplan"], ["macro_placement.tcl", "parasitics.tcl"]),
    ("place", ["do-place"], []),
    ("cts", ["do-cts"], ["pre_cts.tcl", "post_cts.tcl"]),
    ("grt", ["do-5_1_grt"], []),
    ("route", ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"], []),
    ("finish", ["do-finish", "do-gds"], ["final_report.tcl"]),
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
    configs = [config] + [block / name for name in re.findall(r"^include \$\(BLOCK_HOME\)/(\S+)", config.read_text(), re.M)]
    common = [file_digest(path) for path in configs]
    common += [file_digest(block / "constraint.sdc"), *sorted(args.settings), *tool_versions()]
    sources = [json.dumps({field: design.get(field) for field in FLOW_FIELDS}, sort_keys=True)]
    sources += [file_digest(ROOT / name) for name in design["files"]]
    sources += [file_digest(ROOT / name) for name in design.get("inc") or [] if (ROOT / name).is_file()]

    make = ["make", "-f", str(Path(os.environ["FLOW_HOME"]) / "Makefile"), f"DESIGN_CONFIG={config}",
            f"WORK_HOME={work}", f"NUM_CORES={args.cores}", f"DESIGN_JSON={design_json}", *args.settings]
    environment = flow_environment(os.environ)

    key = digest(*common, *sources)
    redo = False
    for name, targets, own_files in STAGES:
        key = digest(key, name, *[file_digest(block / own) for own in own_files])
        stamp = stamps / name
        if not redo and stamp.is_file() and stamp.read_text() == key:
            print(f"{name}: inputs unchanged, kept")
            continue
        redo = True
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
