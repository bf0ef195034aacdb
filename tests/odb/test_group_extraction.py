import os
import re
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from jessamine import group_extraction, timing, verify
from jessamine.candidates import Generator, Layout, Protection, number_rows, protected_nets
from jessamine.compare import solve_drop
from jessamine.hotspots import find_hotspots
from jessamine.odb import read_snapshot, write_shapes

from test_gcd_fixture import FEEDS, FIXTURE, OHMS, SUPPLY

if not FIXTURE.is_file():
    pytest.fail(f"fixture database {FIXTURE} is not built (make fixtures)", pytrace=False)

RULES = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "rcx_patterns.rules"
# the clock net that the fixture's candidates cross most
SHARED_NET = "clknet_0_clk"
# two groups this far apart (dbu) do not shield each other from the net
APART = 300
# A group's charge is the net's measured gain split by coupling, so it misses by how much more or less of the net's
# other coupling that group shields than the other does. Four pairs on this net and two others missed by 0.6% to 8.3%
# of the gain.
TOLERANCE = 0.15
# Metal above or below a wire also moves that wire's coupling to its other neighbours, which no group's coupling
# shows. With every pair kept, nets coupled to a group carry 78% of this pair's total gain, and 63% at OpenRCX's
# default threshold.
COUPLED_SHARE = 0.7


def candidates(folder):
    start = read_snapshot.run(FIXTURE, folder / "start", SUPPLY, OHMS, FEEDS, None, folder / "start.log")
    kinds = start.arrays["inst_kind"]
    current = np.where(kinds == 0, np.random.default_rng(5).uniform(2e-6, 3e-5, len(kinds)), 0.0) / 0.7
    count = len(start.instances)
    vdd, vss = (start.grid(role).instance_value(solve_drop(start.grid(role), current), count)
                for role in ("power", "ground"))
    cells = np.flatnonzero(kinds == 0)
    combined = np.nan_to_num(vdd + vss)
    hotspots = find_hotspots(cells, start.arrays["inst_x"], start.arrays["inst_y"], np.nan_to_num(vdd),
                             np.nan_to_num(vss), np.quantile(combined[cells], 0.95), 2000)
    layout = Layout.from_snapshot(start)
    protection = Protection(layout, protected_nets(layout, ["*clk*"]), 0.5)
    return start, Generator(layout, protection).generate(hotspots[:1], 4.0).candidates


def gap(first, second):
    one, other = np.array([row.box for row in first.rows]), np.array([row.box for row in second.rows])
    across = np.maximum(one[:, None, 0] - other[None, :, 2], other[None, :, 0] - one[:, None, 2])
    along = np.maximum(one[:, None, 1] - other[None, :, 3], other[None, :, 1] - one[:, None, 3])
    return float(np.hypot(np.maximum(across, 0), np.maximum(along, 0)).min())


def test_each_group_is_charged_its_own_change_of_a_shared_net(tmp_path):
    start, pool = candidates(tmp_path)
    net = start.meta["nets"].index(SHARED_NET)
    estimated = {candidate.id: sum(farads for found, *_, farads in candidate.couplings if found == net)
                 for candidate in pool}
    ranked = sorted((candidate for candidate in pool if estimated[candidate.id] > 0),
                    key=lambda candidate: (-estimated[candidate.id], candidate.id))
    first = ranked[0]
    second = next(candidate for candidate in ranked[1:] if gap(first, candidate) > APART)
    assert {row.kind for row in first.rows + second.rows} == {"wire", "via"}

    config = SimpleNamespace(rcx_rules=RULES, resistance=OHMS)
    spefs = {"start": timing.extract(config, FIXTURE, tmp_path / "start.spef", tmp_path / "start_extract.log")}
    copies = {}
    for name, groups in (("both", [first, second]), ("first", [first]), ("second", [second])):
        copies[name] = write_shapes.write(FIXTURE, tmp_path / f"{name}.odb", number_rows(groups), start.meta,
                                          tmp_path / f"{name}_write.log")
        spefs[name] = timing.extract(config, copies[name], tmp_path / f"{name}.spef", tmp_path / f"{name}_extract.log")

    table = group_extraction.group_coupling(config, copies["both"], [first, second], tmp_path / "groups")
    written = (tmp_path / "groups" / "groups.log").read_text()
    assert re.search(rf"^2 groups made signal nets from {len(first.rows) + len(second.rows)} shapes", written, re.M)

    gain = verify.moved_nets(spefs["start"], spefs["both"])
    coupled = verify.coupled_groups(table.coupling)
    assert sum(farads for net, farads in gain.items() if net in coupled) >= COUPLED_SHARE * sum(gain.values())
    charges = verify.net_charges(gain, table.coupling)[SHARED_NET]
    assert sum(charges.values()) == pytest.approx(gain[SHARED_NET], rel=1e-9, abs=0)
    for group, name in ((first, "first"), (second, "second")):
        alone = verify.moved_nets(spefs["start"], spefs[name])[SHARED_NET]
        assert table.coupling[group.id][SHARED_NET] > 0
        assert abs(charges[group.id] - alone) <= TOLERANCE * gain[SHARED_NET], (group.id, charges, alone)


def test_a_scratch_copy_needs_the_edited_database(tmp_path):
    start, pool = candidates(tmp_path)
    group = pool[0]
    config = SimpleNamespace(rcx_rules=RULES, resistance=OHMS)
    with pytest.raises(group_extraction.ExtractionError, match="not the edited copy"):
        group_extraction.group_coupling(config, FIXTURE, [group], tmp_path / "groups")
    assert not (tmp_path / "groups" / "groups.odb").exists()
