import os
from pathlib import Path

import pytest

from jessamine.candidates import COUPLING


def pattern_table(text, heading):
    lines = text.splitlines()
    start = lines.index(heading) + 2
    table = []
    for line in lines[start:]:
        if line.startswith("END DIST"):
            break
        distance, coupling, *_ = line.split()
        table.append((float(distance), float(coupling)))
    return table


def test_table_matches_the_platform_rules():
    rules = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/rcx_patterns.rules"
    assert rules.is_file(), f"{rules} is needed to check the coupling table"
    text = rules.read_text()
    for layer, values in COUPLING.items():
        level = int(layer[1:])
        table = [(distance, coupling * 1e-12) for distance, coupling in
                 pattern_table(text, f"Metal {level} OVER {level - 1}") if coupling > 0]
        assert len(table) == len(values), layer
        for (distance, farads), (spacing, expected) in zip(table, values):
            assert spacing == pytest.approx(distance) and expected == pytest.approx(farads, rel=1e-5, abs=0), layer
