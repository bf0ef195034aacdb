import argparse
import os
import subprocess
import sys
import time
from pathlib import Path
from types import SimpleNamespace

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from jessamine import timing, verify  # noqa: E402
from jessamine.config import Mode  # noqa: E402

CASES = ROOT / "tests" / "cases" / "timing"
FIXTURE = ROOT / "build" / "fixtures" / "gcd60" / "results" / "asap7" / "gcd60" / "base" / "6_final.odb"
LIBRARIES = ("AO_RVT_{}_nldm_211120.lib.gz", "INVBUF_RVT_{}_nldm_220122.lib.gz", "OA_RVT_{}_nldm_211120.lib.gz",
             "SEQ_RVT_{}_nldm_220123.lib", "SIMPLE_RVT_{}_nldm_211120.lib.gz")
# output net of the fixture's worst func/slow setup path, with a 23 um M2 wire for a strap to run beside
NEAR_NET = "resp_msg[15]"
CUTS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3, "V9": 6.3}


def fixture_config(database, jobs):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    liberty = {role: [platform / "lib" / "NLDM" / ("asap7sc7p5t_" + name.format(code)) for name in LIBRARIES]
               for role, code in (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))}
    sdc = [CASES / "gcd60_modes.sdc"]
    return SimpleNamespace(database=Path(database), liberty=liberty, corners=["slow", "fast"], derate=0.05,
                           modes=[Mode("func", sdc, {"MODE": "func"}), Mode("bypass", sdc, {"MODE": "bypass"})],
                           rcx_rules=platform / "rcx_patterns.rules", spef={}, resistance=CUTS, jobs=jobs,
                           guard_ps=2.0, rounds=3)


def add_straps(database, target, *specs):
    done = subprocess.run(["openroad", "-python", "-no_splash", str(CASES / "add_straps.py"), str(database),
                           str(target), *specs], capture_output=True, text=True)
    if done.returncode != 0 or not Path(target).exists():
        raise RuntimeError(f"add_straps.py failed: {done.stdout[-500:]} {done.stderr[-500:]}")
    return Path(target), [line for line in done.stdout.splitlines() if line.startswith("strap ")]


def main():
    parser = argparse.ArgumentParser(description="timing context, incremental check and verification on a fixture")
    parser.add_argument("--odb", default=str(FIXTURE))
    parser.add_argument("--out", default=str(ROOT / "build" / "timing" / "openroad_check"))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    out = Path(args.out)
    if not Path(args.odb).exists():
        print(f"fixture not found: {args.odb}")
        print("0 passed, 1 failed")
        return 1
    config = fixture_config(args.odb, args.jobs)
    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")

    # context
    started = time.monotonic()
    context, pool = timing.build_context(config, out / "context", serve=True)
    try:
        check("context", len(context.endpoints) > 0 and context.net_is_clock.any() and context.fanout_ptr[-1] > 0,
              f"{len(context.nets)} nets, {len(context.endpoints)} endpoints, {int(context.net_is_clock.sum())} "
              f"clock nets, {int(context.fanout_ptr[-1])} fan-out pairs, {time.monotonic() - started:.1f} s")

        # incremental check on the net into the worst setup endpoint
        worst = int(context.endpoint_setup_slack[:, 0].argmin())
        net = int(context.endpoint_net[worst])
        name = context.nets[net]
        loaded = pool.check({name: 5e-15})
        fell = pool.start["func/slow"]["setup_wns"] - loaded["func/slow"]["setup_wns"]
        guard = timing.TimingGuard(context, config.guard_ps, config.derate, timer=pool)
        estimate = float(guard.net_delay(net, 5e-15)[0])
        check("incremental", fell > 0, f"5 fF on {name} moves func/slow setup WNS by {fell * 1e12:.2f} ps")
        check("estimate", estimate >= fell, f"Elmore estimate {estimate * 1e12:.2f} ps against {fell * 1e12:.2f} ps timed")
        restored = pool.check({name: 0.0})
        check("restore", restored == pool.start, "figures back to the start to the last bit" if restored == pool.start
              else f"{restored} against {pool.start}")
        again = pool.check({name: 0.0})
        check("unchanged", again == pool.start and pool.held["func/slow"] == {name: 0.0},
              "a check with nothing new patches nothing and returns the start's figures")
    finally:
        pool.close()

    # verification
    start = verify.time_database(config, config.database, out / "start")
    far, _ = add_straps(config.database, out / "far.odb", "VDD,M5,61476,2000,61500,20000")
    edited = verify.time_database(config, far, out / "far", verify.thresholds_of(start))
    rows = verify.compare(start, edited)
    same = all(row["delta"] == 0 for row in rows)
    check("noise", same, "a strap beyond coupling reach leaves every figure unchanged" if same
          else "; ".join(f"{row['scene']} {row['figure']} {row['delta'] * 1e12:+.4f} ps" for row in rows if row["delta"]))
    check("spef", verify_same_spef(out / "start" / "parasitics.spef", out / "far" / "parasitics.spef"),
          "the far copy's SPEF equals the start's apart from its date")

    specs = {1: f"beside:{NEAR_NET}:VDD", 2: "VDD,M5,61476,2000,61500,20000"}
    coupled = context.nets.index(NEAR_NET)
    groups = [SimpleNamespace(id=1, couplings=[(coupled, 10000, 18, "parallel", 1.5e-15)]),
              SimpleNamespace(id=2, couplings=[])]

    def write_copy(chosen, folder):
        folder.mkdir(parents=True, exist_ok=True)
        database, placed = add_straps(config.database, folder / "edited.odb", *(specs[group.id] for group in chosen))
        (folder / "straps.txt").write_text("\n".join(placed) + "\n")
        return database

    outcome = verify.verify_and_back_out(config, context, groups, write_copy, out / "backout", start=start)
    kept = [group.id for group in outcome.groups]
    check("back-out", kept == [2] and outcome.timed and len(outcome.rounds) == 2,
          f"shipped groups {kept} after {len(outcome.rounds)} timed sets: "
          + ", ".join(f"{record.name} {'passed' if record.passed else 'failed ' + ';'.join(record.worse)}"
                      for record in outcome.rounds))

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


def verify_same_spef(first, second):
    def body(path):
        return [line for line in Path(path).read_text().splitlines() if not line.startswith("*DATE")]
    return body(first) == body(second)


if __name__ == "__main__":
    sys.exit(main())
