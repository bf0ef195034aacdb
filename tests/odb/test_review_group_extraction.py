import re
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

from jessamine import group_extraction, verify
from jessamine.changes import ChangeRow
from jessamine.legality import Rules, via_box
from jessamine.odb import group_nets, read_snapshot, write_shapes

from test_gcd_fixture import FEEDS, FIXTURE, OHMS, SUPPLY

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "timing"))
from openroad_timing import fixture_config  # noqa: E402

if not FIXTURE.is_file():
    pytest.fail(f"fixture database {FIXTURE} is not built (make fixtures)", pytrace=False)

# _172_ runs 4.1 um on M2 at y 30.357 um, with M3 crossings of other nets between it and M4, and turns up on M3
# at x 36.477 um. Both places have a free track: M4 straight above the M2 run, M3 one track east of the M3 run.
NET = "_172_"
STRAP, PAD = 1, 2

# OpenRCX grounds coupling to supply metal, so the edited copy gives only the net's total gain, and the scratch copy,
# in which each group is a signal net, gives the couplings to share it by. Neither shows the part of the net's other
# coupling that a group shields, which the specification puts at up to 8.3% of the net's gain on this fixture. The
# extra 1.7% is for the SPEF's rounding.
SPLIT_TOLERANCE = 0.10


def strap_rows():
    return [ChangeRow(1, STRAP, "VDD", "wire", "M4", (32600, 30336, 36286, 30360), None, (), None)]


def pad_rows(rules):
    return [ChangeRow(2, PAD, "VDD", "wire", "M3", (36504, 30682, 36522, 31346), None, (), None),
            ChangeRow(3, PAD, "VDD", "via", "V3", via_box(rules, "V3", (36513, 31020)), (1, 1), (), None)]


@pytest.fixture(scope="module")
def extracted(tmp_path_factory):
    folder = tmp_path_factory.mktemp("review13")
    start = read_snapshot.run(FIXTURE, folder / "snapshot", SUPPLY, OHMS, FEEDS, None, folder / "snapshot.log")
    rules = Rules.from_meta(start.meta)
    config = fixture_config(FIXTURE, 2)
    groups = {STRAP: SimpleNamespace(id=STRAP, rows=strap_rows(), couplings=[]),
              PAD: SimpleNamespace(id=PAD, rows=pad_rows(rules), couplings=[])}

    # the unedited start, both groups, and each group alone, as verification extracts them
    copies = {"both": [STRAP, PAD], "strap": [STRAP], "pad": [PAD]}
    spefs = {"start": folder / "start.spef"}
    group_extraction.extract(config, FIXTURE, spefs["start"], folder / "start.log")
    databases = {}
    for name, members in copies.items():
        rows = [row for number in members for row in groups[number].rows]
        databases[name] = write_shapes.write(FIXTURE, folder / f"{name}.odb", rows, start.meta, folder / f"{name}.log")
        spefs[name] = folder / f"{name}.spef"
        group_extraction.extract(config, databases[name], spefs[name], folder / f"{name}.rcx.log")

    # per-group extraction of the two-group copy
    scratch = group_extraction.group_coupling(config, databases["both"], [groups[STRAP], groups[PAD]],
                                              folder / "scratch")
    totals = {name: group_extraction.net_totals(path) for name, path in spefs.items()}
    gains = {name: totals[name][NET] - totals["start"][NET] for name in copies}
    return SimpleNamespace(folder=folder, spefs=spefs, scratch=scratch, gains=gains)


def spef_names(path):
    text = Path(path).read_text()
    block = text.split("*NAME_MAP", 1)[1].split("\n\n", 1)[0]
    return set(re.findall(r"^\*\d+ (\S+)$", block, re.M))


def test_ordinary_extraction_lumps_the_groups_and_the_scratch_copy_names_them(extracted):
    # the edited copy's SPEF gives the net's gain but no supply net to share it over
    assert extracted.gains["both"] > 0.1e-15
    edited = spef_names(extracted.spefs["both"])
    assert NET in edited and not {"VDD", "VSS"} & edited
    assert not any(group_nets.group_of(name) is not None for name in edited)

    # each group is its own net in the scratch copy and is coupled to the net
    scratch = spef_names(extracted.folder / "scratch" / "groups.spef")
    assert {group_nets.net_name(STRAP), group_nets.net_name(PAD)} <= scratch
    assert group_nets.group_of(group_nets.net_name(STRAP)) == STRAP
    assert group_nets.group_of(group_nets.net_name(PAD)) == PAD
    assert group_nets.group_of(NET) is None
    coupling = extracted.scratch.coupling
    assert set(coupling) == {STRAP, PAD}
    assert coupling[STRAP][NET] > 0.01e-15 and coupling[PAD][NET] > 0.01e-15
    assert not any(group_nets.group_of(name) is not None for group in coupling.values() for name in group)
    assert extracted.scratch.on(NET) == {STRAP: coupling[STRAP][NET], PAD: coupling[PAD][NET]}


def test_the_measured_gain_is_shared_by_each_group_coupling(extracted):
    moved = verify.moved_nets(extracted.spefs["start"], extracted.spefs["both"])
    assert moved[NET] == pytest.approx(extracted.gains["both"], rel=1e-9, abs=0)
    assert all(farads > 0 for farads in moved.values())

    # the gains of the two groups alone add up to the gain of both, so the copies alone are a fair reference
    assert extracted.gains["strap"] + extracted.gains["pad"] == pytest.approx(extracted.gains["both"], rel=0.02, abs=0)

    shares = verify.net_charges(moved, extracted.scratch.coupling)[NET]
    coupling = extracted.scratch.coupling
    assert set(shares) == {STRAP, PAD}
    assert sum(shares.values()) == pytest.approx(moved[NET], rel=1e-9, abs=0)
    assert shares[STRAP] / shares[PAD] == pytest.approx(coupling[STRAP][NET] / coupling[PAD][NET], rel=1e-9, abs=0)


def test_each_group_charge_matches_an_extraction_of_that_group_alone(extracted):
    moved = verify.moved_nets(extracted.spefs["start"], extracted.spefs["both"])
    shares = verify.net_charges(moved, extracted.scratch.coupling)[NET]
    alone = {STRAP: extracted.gains["strap"], PAD: extracted.gains["pad"]}
    report = ", ".join(f"group {number}: charged {shares[number] * 1e15:.4f} fF, alone {alone[number] * 1e15:.4f} fF"
                       for number in (STRAP, PAD))

    # the back-out removes the larger charge first, so the order must be right whatever the tolerance
    assert max(shares, key=shares.get) == max(alone, key=alone.get), report
    for number in (STRAP, PAD):
        assert abs(shares[number] - alone[number]) <= SPLIT_TOLERANCE * moved[NET], report
