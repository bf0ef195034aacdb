import time
from pathlib import Path
from types import SimpleNamespace

import pytest

from jessamine import group_extraction, verify
from jessamine.group_extraction import AloneGains, ExtractionError, GroupCoupling
from test_backout_extraction import FF, Bench, fallen, group, rounds_of, spef
from test_verify_rounds import NETS, PS, config, context, timing_of


# merge of the gains alone with the split

def test_a_group_extracted_alone_takes_its_own_gain_and_the_rest_is_split():
    coupling = {1: {"a": 0.2 * FF}, 2: {"a": 3 * FF}, 3: {"a": 1 * FF}}
    charges = verify.net_charges({"a": 0.6 * FF}, coupling, refined={1})
    assert charges["a"] == pytest.approx({1: 0.2 * FF, 2: 0.3 * FF, 3: 0.1 * FF}, abs=1e-24)


def test_gains_alone_beyond_the_measured_gain_are_scaled_to_it():
    coupling = {1: {"a": 0.4 * FF}, 2: {"a": 0.4 * FF}, 3: {"a": 5 * FF}}
    charges = verify.net_charges({"a": 0.6 * FF}, coupling, refined={1, 2})
    assert charges["a"] == pytest.approx({1: 0.3 * FF, 2: 0.3 * FF}, abs=1e-24)


def test_gains_alone_short_of_the_measured_gain_share_it_when_no_other_group_is_coupled():
    coupling = {1: {"a": 0.1 * FF}, 2: {"a": 0.3 * FF}}
    charges = verify.net_charges({"a": 0.8 * FF}, coupling, refined={1, 2})
    assert charges["a"] == pytest.approx({1: 0.2 * FF, 2: 0.6 * FF}, abs=1e-24)


def test_the_table_takes_each_group_alone_in_place_of_its_coupling():
    table = GroupCoupling({1: {"a": 1 * FF, "b": 2 * FF}, 2: {"a": 3 * FF}}, {"a": 9 * FF}, {"extract": 2.0})
    merged = group_extraction.refined(table, AloneGains({1: {"a": 0.5 * FF, "c": 0.2 * FF}}, {3: "failed"}, 4.0))
    assert merged.coupling == {1: {"a": 0.5 * FF, "c": 0.2 * FF}, 2: {"a": 3 * FF}}
    assert merged.refined == {1} and merged.missing == {3: "failed"}
    assert merged.seconds == {"extract": 2.0, "alone": 4.0} and merged.totals == table.totals
    assert table.coupling[1] == {"a": 1 * FF, "b": 2 * FF} and table.refined == set()


def test_the_gains_alone_reverse_a_ranking_that_the_split_got_wrong():
    # the strap (1) couples little in the scratch copy but gains the net most as supply metal, as on the gcd fixture
    start = timing_of(20 * PS)
    entry = fallen(start=25 * PS, edited=19 * PS)
    coupling = {1: {"a": 0.1 * FF}, 2: {"a": 0.5 * FF}}
    [split] = verify.path_charges([entry], start, {"a": 0.4 * FF}, coupling, context(), 0.05)
    assert verify.cover([split]) == [2]
    coupling = {1: {"a": 0.3 * FF}, 2: {"a": 0.1 * FF}}
    [alone] = verify.path_charges([entry], start, {"a": 0.4 * FF}, coupling, context(), 0.05, refined={1, 2})
    assert alone.shares == pytest.approx({1: 4.5 * PS, 2: 1.5 * PS}, abs=1e-18)
    assert verify.cover([alone]) == [1]


def test_measured_caps_take_the_gains_alone():
    charge = SimpleNamespace(nets={"a": 0.6 * FF})
    caps = verify.measured_caps([charge], {1: {"a": 0.2 * FF}, 2: {"a": 1 * FF}}, {1}, context(), refined={1})
    assert caps == pytest.approx({NETS.index("a"): 0.4 * FF}, abs=1e-24)


# choice of the groups to extract alone

def charge_of(shares, need=1 * PS, shortfall=1 * PS):
    return verify.PathCharge(fallen(), shortfall, need, shares, {}, "path")


def test_each_failing_endpoint_gives_its_top_groups_in_turn():
    first = charge_of({1: 5 * PS, 2: 3 * PS, 3: 0.4 * PS}, need=2 * PS)
    second = charge_of({4: 2 * PS, 2: 1 * PS, 5: 0.3 * PS}, need=1 * PS)
    passing = charge_of({9: 10 * PS}, need=0.0, shortfall=-1 * PS)
    # 3 lies under a tenth of its endpoint's largest share, 5 does not
    assert verify.alone_choice([second, passing, first], 10) == [1, 4, 2, 5]
    assert verify.alone_choice([second, passing, first], 2) == [1, 4]
    assert verify.alone_choice([second, passing, first], 10, done={1}) == [4, 2, 5]


def test_nothing_is_chosen_without_a_failing_explained_endpoint():
    unexplained = verify.PathCharge(fallen(), 1 * PS, 0.0, {}, {}, "")
    assert verify.alone_choice([unexplained, charge_of({9: 1 * PS}, need=0.0, shortfall=0.0)], 10) == []


def test_the_limit_is_two_waves_of_the_jobs():
    assert group_extraction.alone_limit(SimpleNamespace(jobs=3)) == 6
    assert group_extraction.alone_limit(SimpleNamespace(jobs=1)) == 2


# extraction of the copies

def with_rows(number):
    return SimpleNamespace(id=number, rows=[SimpleNamespace(net="VDD", kind="wire", layer="M4", box=(0, 0, 10, 1))])


def test_copies_not_done_in_time_keep_the_split(monkeypatch, tmp_path):
    def write(database, out, groups, log, alone=False, keep=None):
        assert alone
        Path(out).write_text(str(keep))
        return Path(out)

    def extract(config, database, path, log, cancel=None, threshold_ff=None):
        keep = Path(database).read_text()
        if keep == "2":
            # a copy that never finishes is ended by the time limit
            while not cancel.is_set():
                time.sleep(0.01)
            raise group_extraction.Cancelled()
        spef(path, {"a": 0.25 * FF} if keep == "1" else {})
        return Path(path)

    monkeypatch.setattr(group_extraction.group_nets, "write", write)
    monkeypatch.setattr(group_extraction, "extract", extract)
    begun = time.monotonic()
    found = group_extraction.alone_gains(SimpleNamespace(jobs=2), tmp_path / "edited.odb",
                                         [with_rows(1), with_rows(2)], [1, 2], tmp_path / "alone",
                                         spef(tmp_path / "start.spef", {}), timeout=0.5)
    assert time.monotonic() - begun < 5.0
    assert found.gains == {1: pytest.approx({"a": 0.25 * FF}, abs=1e-24)}
    assert found.missing == {2: "not done within 0.5 s"}
    assert not (tmp_path / "alone" / "group_1.odb").exists()


def test_groups_without_rows_or_outside_the_copy_are_refused(tmp_path):
    with pytest.raises(ExtractionError, match="no change rows"):
        group_extraction.alone_gains(SimpleNamespace(jobs=1), tmp_path / "edited.odb", [group(1, "a")], [1],
                                     tmp_path / "alone")
    with pytest.raises(ExtractionError, match="group 7 is not in the edited copy"):
        group_extraction.alone_gains(SimpleNamespace(jobs=1), tmp_path / "edited.odb", [with_rows(1)], [7],
                                     tmp_path / "alone")


# in the rounds

TRUTH = {1: {"fall": 3 * PS, "gain": {"b": 0.3 * FF}, "coupling": {"b": 0.1 * FF}},
         2: {"fall": 0.5 * PS, "gain": {"b": 0.1 * FF}, "coupling": {"b": 0.5 * FF}},
         3: {"gain": {"b": 0.05 * FF}, "coupling": {"b": 0.3 * FF}}}


def table_of(path):
    lines = [line.split("\t") for line in Path(path).read_text().splitlines()]
    header = lines[0]
    return {int(row[header.index("group")]): dict(zip(header, row)) for row in lines[1:]}


def test_the_round_charges_the_groups_by_their_gains_alone(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, tmp_path, TRUTH)
    asked = []

    def alone(groups, database, chosen, folder, start_spef, timeout):
        asked.append((sorted(item.id for item in groups), list(chosen), timeout))
        return AloneGains({number: dict(TRUTH[number]["gain"]) for number in chosen}, {}, 1.0)

    groups = [group(1, "far"), group(2, "far"), group(3, "far")]
    verify.verify_and_back_out(config(), context(), groups, bench.write_copy, tmp_path, start=bench.start,
                               couplings=bench.couplings, alone=alone)

    # one job gives two copies: the split's top two, which leaves out the group that gained b most
    assert asked[0] == ([1, 2, 3], [2, 3], group_extraction.ALONE_TIMEOUT_S)
    rows = rounds_of(tmp_path)
    assert rows[0]["alone"] == "2 of 2" and rows[0]["alone_s"] != "-"

    # 3.5 ps fell on b, which gained 0.45 fF: 0.1 and 0.05 fF from groups 2 and 3 alone, the rest from group 1
    found = table_of(tmp_path / "round1" / "charges.tsv")
    assert {number: found[number]["source"] for number in found} == {1: "split", 2: "alone", 3: "alone"}
    assert {number: found[number]["share_ps"] for number in found} == {1: "2.3333", 2: "0.7778", 3: "0.3889"}
    assert found[2]["coupling_ff"] == "0.10000" and found[1]["coupling_ff"] == "0.10000"


def test_a_failed_extraction_alone_leaves_the_split(monkeypatch, tmp_path):
    bench = Bench(monkeypatch, tmp_path, TRUTH)

    def alone(groups, database, chosen, folder, start_spef, timeout):
        raise ExtractionError("no SPEF")

    groups = [group(1, "far"), group(2, "far")]
    verify.verify_and_back_out(config(), context(), groups, bench.write_copy, tmp_path, start=bench.start,
                               couplings=bench.couplings, alone=alone)
    assert rounds_of(tmp_path)[0]["alone"] == "failed: no SPEF"
    found = table_of(tmp_path / "round1" / "charges.tsv")
    assert found[1]["share_ps"] == "0.5833" and found[1]["source"] == "split"
