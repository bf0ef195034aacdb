import os
import re
import subprocess
from pathlib import Path

import numpy as np
import pytest

from jessamine import changes
from jessamine.candidates import Generator, Layout, Protection, number_rows, protected_nets
from jessamine.odb import read_snapshot
from jessamine.reserve import Reserve
from jessamine.selection import renumbered

ROOT = Path(__file__).resolve().parents[2]
FIRST = ROOT / "build/fixtures/gcd60/results/asap7/gcd60/base/6_final.odb"
SECOND = ROOT / "build/fixtures/gcd60_dense/results/asap7/gcd60_dense/base/6_final.odb"
CONFIG = ROOT / "tests/cases/replay/gcd60.toml"
STAND_IN = Path(__file__).with_name("stand_in_activity.tcl")
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
SUPPLY = {"power": "VDD", "ground": "VSS", "volts": 0.7}
OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.380, "M7": 0.401,
        "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2}
PLACE = re.compile(r"^[MV]\d+ (-?\d+\.\d{3},-?\d+\.\d{3}|gcell \d+,\d+)$")

for fixture in (FIRST, SECOND):
    if not fixture.is_file():
        pytest.fail(f"fixture database {fixture} is not built (make fixtures)", pytrace=False)


class Spot:
    def __init__(self, number, box):
        self.id = number
        self.box = box


def apart(candidate, taken, gap=300):
    """Whether no row of the candidate comes within gap (dbu) of a row of the taken ones on its layer."""
    for row in candidate.rows:
        for other in taken:
            for near in other.rows:
                if near.layer == row.layer and row.box[0] - gap < near.box[2] and near.box[0] - gap < row.box[2] and \
                        row.box[1] - gap < near.box[3] and near.box[1] - gap < row.box[3]:
                    return False
    return True


@pytest.fixture(scope="module")
def first_list(tmp_path_factory):
    """A change list made on the first placement in the first release's format: for each net two M4 and two M5
    straps with stacks to the rails, an M6 strap and a stack, around the middle of the cells, and three groups made
    again on that metal that land on it."""
    folder = tmp_path_factory.mktemp("first")
    snapshot = read_snapshot.run(FIRST, folder / "snapshot", SUPPLY, OHMS, "pins", None, folder / "snapshot.log")
    layout = Layout.from_snapshot(snapshot)
    generator = Generator(layout, Protection(layout, protected_nets(layout, ["clk*"]), 0.5),
                          Reserve(layout, {"M4": 0.25, "M5": 0.25, "M6": 0.25}))
    x, y = int(np.median(snapshot.arrays["inst_x"])), int(np.median(snapshot.arrays["inst_y"]))
    made = generator.generate([Spot(1, (x - 2000, y - 2000, x + 2000, y + 2000))], 8.0).candidates

    taken = []
    for net in ("power", "ground"):
        for kind, layer, count in (("strap", "M4", 2), ("strap", "M5", 2), ("strap", "M6", 1), ("stack", "M5", 1)):
            found = [c for c in made if (c.net, c.kind, c.layer) == (net, kind, layer) and
                     (c.stacks >= 2 or kind == "stack" or layer == "M6")]
            for candidate in found:
                if sum(1 for other in taken if (other.net, other.kind, other.layer) == (net, kind, layer)) == count:
                    break
                if apart(candidate, taken):
                    taken.append(candidate)
    nodes = {name: graph.node_count for name, graph in layout.graphs.items()}
    for candidate in taken:
        nodes[candidate.net] += renumbered(candidate, nodes[candidate.net])
    landed = 0
    for candidate in generator.regenerate(taken, {1: (x, y)}).candidates:
        if landed < 3 and candidate.joins and apart(candidate, taken):
            taken.append(candidate)
            landed += 1
    assert landed == 3

    path = folder / "changes.tsv"
    changes.write(path, changes.ChangeList(snapshot.meta["design"], snapshot.meta["fingerprint"], 1000,
                                           number_rows(taken)))
    return path


@pytest.fixture(scope="module")
def second(tmp_path_factory):
    """The environment that points the case's configuration at the second placement and its stand-in activity."""
    folder = tmp_path_factory.mktemp("second")
    saif = folder / "stand_in.saif"
    libraries = " ".join(str(path) for path in sorted(LIBERTY.glob("asap7sc7p5t_*_RVT_TT_nldm_2*.lib*")))
    env = dict(os.environ, LIBERTY=libraries, ODB=str(SECOND), SAIF=str(saif))
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(STAND_IN)], env=env,
                          capture_output=True, text=True, timeout=600)
    assert done.returncode == 0 and saif.is_file(), done.stdout[-2000:] + done.stderr[-2000:]
    return dict(os.environ, REPLAY_DATABASE=str(SECOND), REPLAY_ACTIVITY=str(saif))


def jessamine(env, *arguments):
    return subprocess.run([str(ROOT / "bin/jessamine"), *arguments], env=env, capture_output=True, text=True,
                          stdin=subprocess.DEVNULL, timeout=3600)


@pytest.fixture(scope="module")
def runs(first_list, second, tmp_path_factory):
    """apply and augment --replay of the first list on the second placement, run side by side."""
    folder = tmp_path_factory.mktemp("runs")
    commands = {"apply": ["apply", str(CONFIG), "--changes", str(first_list), "--out", str(folder / "apply")],
                "augment": ["augment", str(CONFIG), "--replay", str(first_list), "--out", str(folder / "augment")]}
    started = {}
    for name, arguments in commands.items():
        with (folder / f"{name}.log").open("w") as log:
            started[name] = subprocess.Popen([str(ROOT / "bin/jessamine"), *arguments], env=second, stdout=log,
                                             stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    for name, process in started.items():
        assert process.wait(timeout=3600) == 0, (folder / f"{name}.log").read_text()[-3000:]
    return folder


@pytest.fixture(scope="module")
def applied(runs):
    return runs / "apply"


@pytest.fixture(scope="module")
def augmented(runs):
    return runs / "augment"


def table(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def stages(folder):
    return table(folder / "stages.tsv")


def test_apply_reports_every_row_and_writes_the_rows_that_fit(first_list, applied):
    listed = changes.read(first_list).rows
    fits = table(applied / "fit.tsv")
    assert [int(fit["id"]) for fit in fits] == [row.id for row in listed]
    status = {int(fit["id"]): fit for fit in fits}
    assert {fit["status"] for fit in fits} == {"fits", "skipped"}

    for fit in fits:
        if fit["status"] == "fits":
            assert (fit["rule"], fit["place"], fit["net"]) == ("-", "-", "-")
            continue
        assert fit["rule"] != "-" and PLACE.match(fit["place"]), fit
        if fit["rule"] == "depends":
            assert status[int(fit["net"].split()[1])]["status"] == "skipped", fit
        else:
            assert fit["net"], fit

    # the copy holds exactly the rows that fit, each with its group
    def shape(row):
        return row.group, row.net, row.kind, row.layer, row.box, row.cuts, row.anchors

    written = changes.read(applied / "changes.tsv").rows
    assert sorted(map(shape, written)) == sorted(shape(row) for row in listed if status[row.id]["status"] == "fits")
    assert (applied / "augmented.odb").is_file()
    assert [stage["stage"] for stage in stages(applied)] == ["input checks", "snapshot", "timing context", "replay",
                                                             "output"]


def test_augment_judges_the_rows_as_apply_does(applied, augmented):
    assert (augmented / "fit.tsv").read_text() == (applied / "fit.tsv").read_text()


def test_augment_goes_on_selecting_after_the_replayed_batch(first_list, augmented):
    listed = changes.read(first_list).rows
    fits = {int(fit["id"]): fit["status"] for fit in table(augmented / "fit.tsv")}
    fitting = {row.group for row in listed if fits[row.id] == "fits"}
    selection = next(stage for stage in stages(augmented) if stage["stage"] == "selection")
    taken, batches = map(int, re.match(r"(\d+) taken in (\d+) batches", selection["note"]).groups())
    assert batches >= 1 and taken > len(fitting)

    # the report counts the replayed rows, and those that ship are in the change list with their groups
    report = (augmented / "report.txt").read_text()
    counts = dict(re.findall(r"^(fit(?:, backed out|, shipped)?)\s+(\d+)$", report, re.M))
    fitted = sum(1 for status in fits.values() if status == "fits")
    assert int(counts["fit"]) == fitted
    assert int(counts["fit, backed out"]) + int(counts["fit, shipped"]) == fitted
    shipped = changes.read(augmented / "changes.tsv").rows
    assert sum(1 for row in shipped if row.group in fitting) == int(counts["fit, shipped"])
    assert all(row.group not in {row.group for row in listed} - fitting for row in shipped)


def test_stage_times_run_from_the_start_of_the_command(augmented):
    rows = stages(augmented)
    assert (rows[0]["stage"], rows[0]["start_s"]) == ("input checks", "0.0")
    names = [row["stage"] for row in rows]
    assert names.index("timing context") < names.index("replay") < names.index("candidates")
    replay = rows[names.index("replay")]
    assert re.match(r"\d+ of \d+ rows fit in \d+ groups", replay["note"])


def test_a_list_of_another_design_is_refused_and_nothing_is_written(first_list, second, tmp_path):
    other = tmp_path / "other.tsv"
    other.write_text(first_list.read_text().replace("#design\tgcd\n", "#design\tgcd_other\n"))
    out = tmp_path / "out"
    done = jessamine(second, "apply", str(CONFIG), "--changes", str(other), "--out", str(out))
    assert done.returncode == 2
    assert "made on design gcd_other, the database holds gcd" in done.stderr
    assert not out.exists()
