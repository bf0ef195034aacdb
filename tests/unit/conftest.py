import shutil
import sys

import pytest

from unit_cases import BLOCK_FILES, CASES, ROOT

if str(ROOT) not in sys.path:
    sys.path.append(str(ROOT))


@pytest.fixture
def block_folder(tmp_path):
    """A folder with tests/cases/config/block.toml and empty stand-ins for every file that it names."""
    shutil.copy(CASES / "config" / "block.toml", tmp_path / "block.toml")
    for name in BLOCK_FILES:
        path = tmp_path / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("")
    return tmp_path
