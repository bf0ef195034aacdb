"""Setup and hold WNS and TNS of every scene of a finished signoff run, from its own sessions.

    python3 flow/scene_tns.py SIGNOFF_OUT [--jobs N] [--out FILE]

signoff reports the worst slack of each scene but no TNS. Each scene's own sta.tcl is run again in a
scratch folder, stopped after its constraints and parasitics are read, and asked for both figures.
"""

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MARK = "    set_cmd_units -time ns -capacitance fF -resistance kohm\n    sta::worst_slack_cmd max\n"
REPORT = ("    foreach ::so::check {max min} {\n"
          "        puts \"SCENE_SLACK $::so::check [sta::worst_slack_cmd $::so::check] "
          "[sta::total_negative_slack_cmd $::so::check]\"\n"
          "    }\n"
          "    foreach ::so::clock [all_clocks] {\n"
          "        set ::so::ends [find_timing_paths -path_group [get_name $::so::clock] -path_delay max]\n"
          "        if {[llength $::so::ends]} {\n"
          "            puts \"CLOCK_SLACK [get_name $::so::clock] [[lindex $::so::ends 0] slack]\"\n"
          "        }\n"
          "    }\n"
          "    puts \"SCRIPT FINISHED\"\n"
          "    exit 0\n")


def scene_job(script, scratch):
    text = script.read_text()
    if text.count(MARK) != 1:
        raise SystemExit(f"{script}: the slack report point of signoff's session was not found")
    here = str(script.parent)
    text = text.replace(MARK, REPORT + MARK).replace(f'set ::so::here "{here}"', f'set ::so::here "{scratch}"')
    text = text.replace(f'set ::so::facts "{here}/sta.tsv"', f'set ::so::facts "{scratch}/sta.tsv"')
    scratch.mkdir(parents=True, exist_ok=True)
    (scratch / "sta.tcl").write_text(text)
    return scratch / "sta.tcl"


def run(script, scratch):
    log = scratch / "sta.log"
    with open(log, "w") as stream:
        done = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                              cwd=scratch, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text(errors="replace")
    found = dict((check, (float(wns), float(tns))) for check, wns, tns in
                 re.findall(r"^SCENE_SLACK (max|min) (\S+) (\S+)$", text, re.M))
    if done.returncode != 0 or set(found) != {"max", "min"}:
        raise SystemExit(f"{script}: no slack figures; see {log}")
    found["clocks"] = {name: float(slack) for name, slack in re.findall(r"^CLOCK_SLACK (\S+) (\S+)$", text, re.M)}
    return found


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default=None)
    arguments = parser.parse_args(argv)
    folder = Path(arguments.signoff).resolve()
    scripts = sorted(folder.glob("timing/*/*/sta.tcl"))
    if not scripts:
        raise SystemExit(f"{folder}: no timing sessions (run signoff with its timing checks first)")
    jobs = []
    for script in scripts:
        mode, corner = script.parent.parent.name, script.parent.name
        scratch = folder / "scene_tns" / mode / corner
        jobs.append((f"{mode}/{corner}", scene_job(script, scratch), scratch))
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: run(job[1], job[2]), jobs))
    table = {}
    for (scene, _, _), found in zip(jobs, results):
        table[scene] = {"setup_wns_ns": found["max"][0] * 1e9, "setup_tns_ns": found["max"][1] * 1e9,
                        "hold_wns_ns": found["min"][0] * 1e9, "hold_tns_ns": found["min"][1] * 1e9,
                        "own_clock_setup_wns_ns": {name: slack * 1e9 for name, slack in found["clocks"].items()}}
    out = Path(arguments.out) if arguments.out else folder / "scene_tns.json"
    out.write_text(json.dumps(table, indent=1) + "\n")
    for scene, figures in table.items():
        print(scene, " ".join(f"{key} {value:.4f}" for key, value in figures.items() if not isinstance(value, dict)),
              " ".join(f"{name} {slack:.4f}" for name, slack in figures["own_clock_setup_wns_ns"].items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
