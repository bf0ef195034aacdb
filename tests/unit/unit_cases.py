from dataclasses import dataclass, field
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


@dataclass
class Candidate:
    """A candidate with the fields that the interface gives it; edges are (node_a, node_b, siemens)."""

    id: int
    net: str
    edges: list
    hotspot: int = 1
    kind: str = "strap"
    rows: list = field(default_factory=list)
    anchors: list = field(default_factory=list)
    new_nodes: list = field(default_factory=list)
    track_use: dict = field(default_factory=dict)
    couplings: list = field(default_factory=list)
    layer: str = "M5"
