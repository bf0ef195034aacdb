"""An augment run in which the rule check flags a group beside a hold-critical data net, judged by signoff.

    python3 flow/pruned_trial.py CONFIG --signoff signoff/BLOCK.toml --out DIR [--jobs N]

The rule check beside round 1 runs as usual, and one more marker is added to its result: on the group of round 1's
set with the largest estimated coupling to a data net of the endpoint with the least hold slack that any group of
the set lies beside. That group leaves the set after round 1 passed, so the set that ships must be timed again. Once
the run ends, signoff's timing checks judge augmented.odb in a fresh process, and every scene's setup and hold WNS
and TNS in the run's verify/timing.tsv must equal signoff's to 1 fs. Exits 1 on any difference or where a step
could not run.
"""

import argparse
import dataclasses
import json
import logging
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from jessamine import config as settings  # noqa: E402
from jessamine import pipeline  # noqa: E402

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
# signoff prints slack to 1 fs, and timing.tsv gives it in ps to three places
RESOLUTION_PS = 1e-3 + 1e-9


class TrialError(Exception):
    pass


def least_hold_net(context, groups):
    """(group, net, hold slack) of the data net with the least hold slack in any scene among those that the groups
    couple to, and the group with the most coupling onto it."""
    best = None
    for group in groups:
        for net, *_, farads in group.couplings:
            net = int(net)
            if not 0 <= net < len(context.nets) or context.net_is_clock[net]:
                continue
            slack = float(np.min(context.net_hold_slack[net]))
            if not np.isfinite(slack):
                continue
            key = (slack, -float(farads))
            if best is None or key < best[0]:
                best = (key, group, net)
    if best is None:
        raise TrialError("no group of round 1's set couples to a data net with a hold slack")
    return best[1], best[2], best[0][0]


def flag(run, checked, found):
    """The rule check's result with one more marker on the trial's group."""
    group, net, slack = least_hold_net(run.trial_context, checked)
    wns = float(np.min(run.trial_context.scene_hold_wns))
    row = next((row for row in group.rows if row.kind == "wire"), group.rows[0])
    place = f"{row.layer} {row.box[0] / run.trial_dbu:.3f},{row.box[1] / run.trial_dbu:.3f}"
    run.trial_flag = {"group": group.id, "net": run.trial_context.nets[net], "hold_slack_ps": slack * 1e12,
                      "hold_wns_ps": wns * 1e12, "place": place}
    logging.info("trial: flagging group %d beside %s (hold slack %.3f ps, hold WNS %.3f ps)", group.id,
                 run.trial_context.nets[net], slack * 1e12, wns * 1e12)
    found.removed.append((group.id, "trial-marker", place))
    return found


def patch():
    """Augment with the trial's marker added to the check of round 1's set."""
    critical_nets = pipeline.Augment.critical_nets
    rule_check = pipeline.Augment.rule_check

    def keep_context(self, context, groups):
        self.trial_context, self.trial_dbu = context, int(self.snapshot.meta["dbu"])
        return critical_nets(self, context, groups)

    def with_marker(self, written, checked, folder, meta, stage):
        found = rule_check(self, written, checked, folder, meta, stage)
        if Path(folder).name == "round1":
            flag(self, checked, found)
        return found

    pipeline.Augment.critical_nets = keep_context
    pipeline.Augment.rule_check = with_marker


def judge(signoff, database, out, jobs):
    """signoff's slack check on the database, with its own configuration pointed at it, and the TNS of every scene
    from its sessions: {scene: {figure: seconds}}."""
    text = Path(signoff).read_text()
    pointed, count = re.subn(r'^odb = ".*"$', f'odb = "{Path(database).resolve()}"', text, flags=re.M)
    if count != 1:
        raise TrialError(f"{signoff}: no single odb entry under [files]")
    out.mkdir(parents=True, exist_ok=True)
    config = out / "signoff.toml"
    config.write_text(pointed)
    judged = out / "signoff"
    done = subprocess.run(["signoff", "run", str(config), "-j", str(jobs), "--only", "slack", "--out", str(judged)],
                          cwd=ROOT, capture_output=True, text=True)
    (out / "signoff.log").write_text(done.stdout + done.stderr)
    report = judged / "report.json"
    if not report.is_file():
        raise TrialError(f"signoff wrote no report; see {out / 'signoff.log'}")
    figures = json.loads(report.read_text())["figures"]
    done = subprocess.run([sys.executable, str(ROOT / "flow" / "scene_tns.py"), str(judged), "--jobs", str(jobs)],
                          cwd=ROOT, capture_output=True, text=True)
    (out / "scene_tns.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        raise TrialError(f"scene_tns failed; see {out / 'scene_tns.log'}")
    tns = json.loads((judged / "scene_tns.json").read_text())
    found = {}
    for scene, entry in tns.items():
        mode, corner = scene.split("/")
        key = f"{mode}_{corner}"
        found[scene] = {"setup_wns": figures[f"setup_slack_{key}_ns"] * 1e-9,
                        "hold_wns": figures[f"hold_slack_{key}_ns"] * 1e-9,
                        "setup_tns": entry["setup_tns_ns"] * 1e-9, "hold_tns": entry["hold_tns_ns"] * 1e-9}
    return found


def compared(timing_tsv, judged):
    """Rows of (scene, figure, tool ps, signoff ps, equal) for every figure of timing.tsv."""
    lines = Path(timing_tsv).read_text().splitlines()
    header = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        entry = dict(zip(header, line.split("\t")))
        mode, corner = entry["scene"].split("/")
        scene = f"{mode}/{CORNERS[corner]}"
        if scene not in judged:
            raise TrialError(f"signoff timed no scene {scene}")
        for kind in ("wns", "tns"):
            figure = f"{entry['check']}_{kind}"
            tool = float(entry[f"{kind}_after_ps"])
            other = judged[scene][figure] * 1e12
            rows.append((entry["scene"], figure, tool, other, abs(tool - other) <= RESOLUTION_PS))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("--signoff", required=True, help="the block's signoff configuration")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=None, help="in place of the configuration's run.jobs")
    parser.add_argument("--no-written-check", action="store_true",
                        help="run.written_check_groups = 0, so that the pruned set itself ships")
    arguments = parser.parse_args()
    logging.basicConfig(level=logging.INFO, format="%(message)s")
    out = Path(arguments.out)

    config = settings.load(arguments.config)
    if arguments.jobs:
        config = dataclasses.replace(config, jobs=arguments.jobs)
    if arguments.no_written_check:
        config = dataclasses.replace(config, written_check_groups=0)
    patch()
    try:
        run = pipeline.Augment(config, out / "run")
        run.trial_flag = None
        summary = run.run()
        if run.trial_flag is None:
            raise TrialError("the rule check of round 1's set did not run, so no group was flagged")
        rounds = {line.split("\t")[0]: line.split("\t")
                  for line in (out / "run" / "verify" / "rounds.tsv").read_text().splitlines()[1:]}
        shipped = [name for name, fields in rounds.items() if fields[-1] == "yes"]
        groups = {int(line.split("\t")[1]) for line in (out / "run" / "changes.tsv").read_text().splitlines()
                  if line and line[0].isdigit()}
        logging.info("trial: rounds %s, shipped %s, %d groups in changes.tsv", ", ".join(rounds), shipped, len(groups))
        if run.trial_flag["group"] in groups:
            raise TrialError(f"the flagged group {run.trial_flag['group']} shipped")
        judged = judge(arguments.signoff, out / "run" / "augmented.odb", out, arguments.jobs or config.jobs)
        rows = compared(out / "run" / "verify" / "timing.tsv", judged)
    except (TrialError, pipeline.RunError) as error:
        logging.error("trial failed: %s", error)
        return 1
    lines = ["scene\tfigure\ttool_ps\tsignoff_ps\tequal"]
    lines += [f"{scene}\t{figure}\t{tool:.3f}\t{other:.3f}\t{'yes' if equal else 'no'}"
              for scene, figure, tool, other, equal in rows]
    (out / "compared.tsv").write_text("\n".join(lines) + "\n")
    (out / "flag.json").write_text(json.dumps(run.trial_flag | {"shipped": shipped,
                                                                 "worst_combined_mv": summary.after.worst_combined
                                                                 * 1e3}, indent=1) + "\n")
    print("\n".join(lines))
    if not all(row[-1] for row in rows):
        logging.error("trial failed: the report's timing differs from signoff's on the shipped set")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
