import pytest

from jessamine.candidates import Generator, Protection, protected_nets
from jessamine.reserve import Reserve
from synthetic import Builder, Spot

# two hot spots whose windows overlap, so the second meets straps already made for the first
SPOTS = [(1, (4000, 4000, 4400, 4400)), (2, (6500, 5000, 7000, 5600))]
WINDOW_UM = 7.0


def layout():
    builder = Builder(size=10800)
    builder.wire("M5", "clk", 90, 2500, 6000)
    builder.wire("M5", "a", 75, 3000, 6600)
    builder.wire("M4", "b", 85, 2000, 7000)
    builder.wire("M3", "c", 110, 3500, 5000)
    builder.wire("M4", "d", 140, 5500, 9000)
    return builder.layout()


def generate(jobs):
    block = layout()
    protection = Protection(block, protected_nets(block, ["clk*"]), 0.5)
    reserve = Reserve(block, {"M4": 0.25, "M5": 0.25, "M6": 0.25})
    generator = Generator(block, protection, reserve)
    return generator.generate([Spot(number, box) for number, box in SPOTS], WINDOW_UM, jobs=jobs)


@pytest.fixture(scope="module")
def runs():
    return {jobs: generate(jobs) for jobs in (1, 3)}


def shape_key(candidate):
    return tuple((row.kind, row.layer, row.box) for row in candidate.rows)


def test_both_hot_spots_get_candidates_and_the_overlap_is_made_once(runs):
    single = runs[1]
    owners = {candidate.hotspot for candidate in single.candidates}
    assert owners == {1, 2}
    keys = [shape_key(candidate) for candidate in single.candidates]
    assert len(keys) == len(set(keys))
    assert single.stats[2]["repeated"] > 0


def test_ids_run_from_one_in_order(runs):
    for generation in runs.values():
        assert [candidate.id for candidate in generation.candidates] == list(range(1, len(generation.candidates) + 1))


def test_three_jobs_give_the_same_candidates_as_one(runs):
    single, parallel = runs[1].candidates, runs[3].candidates
    assert len(single) == len(parallel) > 100
    for one, three in zip(single, parallel):
        assert vars(one) == vars(three), one.id


def test_three_jobs_give_the_same_counts_as_one(runs):
    assert runs[3].barred == runs[1].barred
    assert runs[3].stats == runs[1].stats
