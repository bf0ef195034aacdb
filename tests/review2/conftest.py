import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# hand networks and the synthetic block of the other test folders
for folder in ("tests/model", "tests/candidates", "tests/unit"):
    path = str(ROOT / folder)
    if path not in sys.path:
        sys.path.append(path)
if str(ROOT) not in sys.path:
    sys.path.append(str(ROOT))
