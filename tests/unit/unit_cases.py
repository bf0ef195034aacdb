from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"

BLOCK_FILES = [
    "start/6_final.odb",
    "start/6_final.v",
    "start/workload.saif",
    "start/feeds.tsv",
    "lib/cells_slow.lib",
    "lib/cells_typical.lib",
    "lib/cells_fast.lib",
    "constraint.sdc",
    "rcx.rules",
]


def listing(folder):
    return sorted(str(path.relative_to(folder)) for path in Path(folder).rglob("*"))
