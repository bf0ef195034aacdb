import shutil
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))


@pytest.fixture
def block_folder(tmp_path):
    """A folder with tests/cases/config/block.toml and empty stand-ins for the files that it names."""
    root = Path(__file__).resolve().parents[2]
    shutil.copy(root / "tests" / "cases" / "config" / "block.toml", tmp_path / "block.toml")
    for name in ("start/6_final.odb", "start/6_final.v", "start/workload.saif", "start/feeds.tsv",
                 "lib/cells_slow.lib", "lib/cells_typical.lib", "lib/cells_fast.lib", "constraint.sdc", "rcx.rules"):
        path = tmp_path / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("")
    return tmp_path
