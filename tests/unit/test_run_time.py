import os
import time
from concurrent.futures import ThreadPoolExecutor
from types import SimpleNamespace

import pytest

from jessamine import report
from jessamine.config import ConfigError, load
from jessamine.pipeline import Augment, RuleCheck, RunClock, pick, screen


class FakeClock:
    def __init__(self, now=0.0):
        self.now = now

    def __call__(self):
        return self.now


def settings(limit=1000, round_s=100, finish_s=200):
    return SimpleNamespace(time_limit_s=limit, round_s=round_s, finish_s=finish_s)


# caps

def test_selection_ends_in_time_for_two_rounds_and_the_finish():
    clock = FakeClock()
    run = RunClock(settings(), clock)
    assert run.selection_deadline(500) == 500
    assert run.selection_deadline(650) == 600
    clock.now = 250
    assert run.selection_deadline(600) == 600


def test_no_round_starts_once_it_could_not_end_before_the_finish():
    clock = FakeClock()
    run = RunClock(settings(), clock)
    clock.now = 700
    assert run.room_for_round()
    clock.now = 700.5
    assert not run.room_for_round()


def test_a_measured_round_replaces_the_configured_estimate(tmp_path):
    clock = FakeClock()
    run = RunClock(settings(), clock)
    folder = tmp_path / "round1"
    folder.mkdir()
    run.round_begun(folder)
    began_wall = run.begun[folder][1]
    (folder / "func_slow.tsv").write_text("done\n")
    os.utime(folder / "func_slow.tsv", (began_wall + 150, began_wall + 150))
    assert run.measure_rounds() == [("round1", 0.0, pytest.approx(150, abs=1e-3))]
    assert run.round_estimate == pytest.approx(150, abs=1e-3)
    clock.now = 660
    assert not run.room_for_round()


def test_a_round_that_wrote_nothing_keeps_the_estimate(tmp_path):
    run = RunClock(settings(), FakeClock())
    run.round_begun(tmp_path / "round2")
    assert run.measure_rounds() == [("round2", 0.0, None)]
    assert run.round_estimate == 100


def test_verification_may_start_rounds_until_the_last_round_start():
    clock = FakeClock(300)
    run = RunClock(settings(), clock)
    clock.now = 500
    assert run.verification_deadline() == 1000


def test_a_selection_batch_past_the_last_round_start_still_gets_round_1_alone():
    clock = FakeClock()
    run = RunClock(settings(), clock)
    clock.now = 730
    assert run.verification_deadline() == 731


def test_no_round_when_round_1_would_end_past_the_limit():
    clock = FakeClock()
    run = RunClock(settings(), clock)
    clock.now = 900.5
    assert run.verification_deadline() is None


def test_refill_searches_until_its_cap_or_the_last_round_start():
    clock = FakeClock()
    run = RunClock(settings(), clock)
    assert run.refill_until(120) == 120
    clock.now = 650
    assert run.refill_until(120) == 700
    assert run.refill_until(0) is None


def test_no_refill_when_another_round_would_not_fit():
    clock = FakeClock()
    run = RunClock(settings(), clock)
    clock.now = 701
    assert run.refill_until(120) is None


def test_refill_stops_at_its_time_cap():
    clock = FakeClock()

    def admits(candidate):
        clock.now += 10
        return candidate % 2 == 0

    extra, cut = pick(range(100), 20, admits, clock, stop_at=55)
    assert cut and extra == [0, 2, 4]


def test_refill_takes_no_more_than_the_groups_removed():
    extra, cut = pick(range(100), 3, lambda candidate: True, FakeClock(), stop_at=1)
    assert extra == [0, 1, 2] and not cut


def test_refill_past_its_stop_takes_nothing():
    extra, cut = pick(range(5), 3, lambda candidate: True, FakeClock(10), stop_at=5)
    assert extra == [] and cut


def test_stage_times_and_their_table(tmp_path):
    clock = FakeClock(100)
    run = RunClock(settings(), clock)
    with run.stage("selection") as notes:
        clock.now += 42
        notes.append("3 taken")
    run.record("rule check beside", 110, 60)
    run.write(tmp_path / "stages.tsv")
    lines = (tmp_path / "stages.tsv").read_text().splitlines()
    assert lines == ["stage\tstart_s\tseconds\tnote", "selection\t0.0\t42.0\t3 taken",
                     "rule check beside\t10.0\t60.0\t-"]


def test_report_section_of_stage_times():
    text = "\n".join(report.stage_lines([("selection", 0, 42, "3 taken"), ("refill", 50, 1, "")], 93))
    assert "selection" in text and "42" in text and "Wall time of the run 93 s." in text


# rule check beside round 1

def groups(*numbers):
    return [SimpleNamespace(id=number) for number in numbers]


def test_flagged_groups_leave_whatever_set_ships():
    round1 = RuleCheck({1, 2, 3, 4}, [(2, "M4.S.1", "M4 1.000,2.000")])
    kept, removed, unchecked = screen(groups(1, 2, 4, 7), [round1])
    assert [group.id for group in kept] == [1, 4]
    assert removed == [(2, "M4.S.1", "M4 1.000,2.000")]
    assert [group.id for group in unchecked] == [7]


def test_a_group_flagged_by_either_check_is_removed():
    checks = [RuleCheck({1, 2}, []), RuleCheck({7}, [(7, "V4.S.1-2-3", "V4 0.5,0.5")])]
    kept, removed, unchecked = screen(groups(1, 2, 7), checks)
    assert [group.id for group in kept] == [1, 2] and [entry[0] for entry in removed] == [7] and not unchecked


def test_with_no_check_every_group_is_unchecked():
    kept, removed, unchecked = screen(groups(1, 2), [])
    assert not kept and not removed and [group.id for group in unchecked] == [1, 2]


def augment(tmp_path, clock):
    run = Augment(settings(), tmp_path, clock=clock)
    run.calls = []

    def rule_check(written, checked, folder, meta, stage):
        run.calls.append(([group.id for group in written], [group.id for group in checked]))
        return RuleCheck({group.id for group in checked}, [(9, "M5.AUX.1", "M5 3.0,4.0")], seconds=5)
    run.rule_check = rule_check
    return run


def test_refilled_groups_alone_are_checked_on_a_copy_with_the_whole_set(tmp_path):
    run = augment(tmp_path, FakeClock())
    round1 = RuleCheck({1, 2, 3}, [(3, "M4.S.1", "M4 1.0,1.0")], seconds=30)
    shipped = run.screen_rules(groups(1, 9, 3, 8, 2), [round1], {})
    assert run.calls == [([1, 2, 9, 8], [9, 8])]
    assert [group.id for group in shipped] == [1, 8, 2]
    lines = (tmp_path / "drc_removed.tsv").read_text().splitlines()
    assert lines == ["group\trule\tplace", "3\tM4.S.1\tM4 1.0,1.0", "9\tM5.AUX.1\tM5 3.0,4.0"]


def test_refilled_groups_are_left_out_when_no_time_is_left_to_check_them(tmp_path):
    run = augment(tmp_path, FakeClock())
    run.clock.clock.now = 990
    round1 = RuleCheck({1, 2}, [], seconds=30)
    shipped = run.screen_rules(groups(1, 9, 2), [round1], {})
    assert not run.calls
    assert [group.id for group in shipped] == [1, 2]
    assert "1 refilled groups were left out unchecked" in run.notes[0]


def test_the_check_of_round_1_runs_beside_the_timing(tmp_path):
    run = augment(tmp_path, FakeClock())
    started, finished = [], []

    def slow_check(written, checked, folder, meta, stage):
        started.append(time.monotonic())
        time.sleep(0.2)
        finished.append(time.monotonic())
        return RuleCheck({group.id for group in checked}, [(2, "M4.S.1", "M4 1.0,1.0")])
    with ThreadPoolExecutor(max_workers=1) as background:
        pending = background.submit(slow_check, groups(1, 2), groups(1, 2), tmp_path, {}, "beside")
        timed = time.monotonic()
        check = pending.result()
    assert started[0] <= timed < finished[0]
    assert [group.id for group in run.screen_rules(groups(1, 2), [check], {})] == [1]


# configuration

def edit(folder, line):
    path = folder / "block.toml"
    text = path.read_text()
    path.write_text(text.replace("[run]\n", f"[run]\n{line}\n", 1))
    return path


def test_run_time_keys_default(block_folder):
    config = load(block_folder / "block.toml")
    # the finish keeps the seven minutes that the full-size block's rule check and output need
    assert (config.refill_s, config.round_s, config.finish_s, config.overlap_rule_check) == (120, 300, 420, True)


def test_run_time_keys_are_read(block_folder):
    path = edit(block_folder, "refill_s = 0\nround_s = 60\nfinish_s = 90\noverlap_rule_check = false")
    config = load(path)
    assert (config.refill_s, config.round_s, config.finish_s, config.overlap_rule_check) == (0, 60, 90, False)


@pytest.mark.parametrize("line, match", [("refill_s = -1", "refill_s"), ("round_s = 0", "round_s"),
                                         ("finish_s = 0", "finish_s"), ('overlap_rule_check = "yes"', "overlap"),
                                         ("time_limit_s = 500\nround_s = 300", "leave no time for selection")])
def test_bad_run_time_keys_are_input_errors(block_folder, line, match):
    with pytest.raises(ConfigError, match=match):
        load(edit(block_folder, line))


def test_stage_rows_reach_the_report():
    summary = report.Summary(design="top", volts=0.7, limit_pct=5.0, threshold_pct=3.0,
                             before=report.DropFigures(0.01, 0.01, 0.02, 0, 1),
                             stages=[("snapshot and power", 0.0, 95.0, "")], runtime_s=95.0)
    text = report.report_text(summary)
    assert "Stage times" in text and "snapshot and power" in text

