from types import SimpleNamespace

from jessamine import report
from jessamine.changes import ChangeRow, Fit, fit_counts, retarget
from jessamine.pipeline import Augment


class FakeClock:
    def __init__(self, now=0.0):
        self.now = now

    def __call__(self):
        return self.now


def settings(limit=1000):
    return SimpleNamespace(time_limit_s=limit, round_s=100, finish_s=200)


def row(number, group, box, hotspot=3):
    return ChangeRow(number, group, "VDD", "wire", "M5", box, None, (), hotspot)


def test_the_run_time_starts_with_the_command():
    clock = FakeClock(130.0)
    run = Augment(settings(), "unused", clock=clock, started=100.0)
    assert run.clock.deadline == 1100.0
    assert [(entry.name, entry.began_s, entry.seconds) for entry in run.clock.stages] == [("input checks", 0.0, 30.0)]
    clock.now = 160.0
    assert run.clock.elapsed() == 60.0


def test_replayed_groups_serve_the_hot_spots_of_the_new_start():
    hotspots = [SimpleNamespace(id=1, box=(0, 0, 1000, 1000)), SimpleNamespace(id=2, box=(5000, 5000, 6000, 6000))]
    near_second = SimpleNamespace(rows=[row(1, 4, (6200, 5000, 6224, 7000))], hotspot=3)
    between = SimpleNamespace(rows=[row(2, 5, (1500, 1500, 1524, 4800))], hotspot=3)
    far = SimpleNamespace(rows=[row(3, 6, (20000, 20000, 20024, 22000))], hotspot=1)
    retarget([near_second, between, far], hotspots, reach=1000)
    # the old hot spot ids mean nothing on the new start
    assert near_second.hotspot == 2 and {r.hotspot for r in near_second.rows} == {2}
    assert between.hotspot == 1
    assert far.hotspot is None and far.rows[0].hotspot is None


def test_the_report_counts_rows_replayed_skipped_and_backed_out():
    fits = [Fit(1, "fits"), Fit(2, "fits"), Fit(3, "skipped", "short", "M5 1.000,2.000", "n1"),
            Fit(4, "skipped", "depends", "V4 1.000,2.000", "row 3"), Fit(5, "fits"), Fit(6, "fits")]
    assert fit_counts(fits) == (4, {"depends": 1, "short": 1})

    run = Augment(settings(), "unused", replayed=[row(1, 7, (0, 0, 24, 2000)), row(2, 7, (0, 0, 24, 2000)),
                                                  row(3, 8, (0, 0, 24, 2000)), row(4, 8, (0, 0, 24, 2000)),
                                                  row(5, 8, (0, 0, 24, 2000)), row(6, 9, (0, 0, 24, 2000))])
    run.fits = fits
    # group 8 lost rows 3 and 4 in the replay, and group 9 was backed out
    figures = run.replay_figures([SimpleNamespace(id=7), SimpleNamespace(id=8), SimpleNamespace(id=12)])
    assert (figures.rows, figures.fitted, figures.groups) == (6, 4, 3)
    assert (figures.backed_out, figures.backed_out_rows) == ([9], 1)

    text = "\n".join(report.replay_lines(figures))
    assert "Replay of 6 rows" in text and "4 fit in 3 groups" in text
    for label, count in (("skipped for short", 1), ("skipped for depends", 1), ("fit, backed out", 1),
                         ("fit, shipped", 3)):
        assert f"{label}" in text and any(line.startswith(label) and line.endswith(f" {count}")
                                          for line in text.splitlines())
    assert "backed out by verification, the rule check or the written-copy check: 9." in text


def test_a_run_without_a_list_reports_no_replay():
    assert Augment(settings(), "unused").replay_figures([]) is None
