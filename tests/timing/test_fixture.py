import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
FIXTURE = ROOT / "build/fixtures/gcd60/results/asap7/gcd60/base/6_final.odb"

if not FIXTURE.is_file():
    pytest.fail(f"fixture database {FIXTURE} is not built (make fixtures)", pytrace=False)


def test_context_live_scenes_noise_and_back_out(tmp_path):
    done = subprocess.run([sys.executable, str(Path(__file__).parent / "openroad_timing.py"), "--odb", str(FIXTURE),
                           "--out", str(tmp_path), "--jobs", "2"], capture_output=True, text=True, timeout=1200)
    report = done.stdout + done.stderr[-3000:]
    assert done.returncode == 0, report
    assert done.stdout.rstrip().splitlines()[-1] == "8 passed, 0 failed", report
