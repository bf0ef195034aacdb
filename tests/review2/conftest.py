import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# hand networks of tests/model and the synthetic block of tests/candidates
for folder in ("tests/model", "tests/candidates"):
    path = str(ROOT / folder)
    if path not in sys.path:
        sys.path.append(path)
if str(ROOT) not in sys.path:
    sys.path.append(str(ROOT))
