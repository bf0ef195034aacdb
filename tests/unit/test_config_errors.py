import os
import subprocess
import sys

import pytest

from unit_cases import ROOT, listing
from jessamine.config import ConfigError, load, machine_jobs


def edit(folder, old, new):
    path = folder / "block.toml"
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))
    return path


def test_block_case_loads(block_folder):
    config = load(block_folder / "block.toml")
    assert config.database == block_folder / "start" / "6_final.odb"
    assert config.strap_layers == ["M4", "M5", "M6"]
    assert config.reserve == {"M4": 0.25, "M5": 0.25, "M6": 0.25}
    assert config.drop_limit_pct == 5.0


def test_missing_configuration(tmp_path):
    with pytest.raises(ConfigError, match="absent.toml"):
        load(tmp_path / "absent.toml")


def test_missing_input_file_is_named(block_folder):
    (block_folder / "start" / "feeds.tsv").unlink()
    with pytest.raises(ConfigError, match="feeds.tsv"):
        load(block_folder / "block.toml")


def test_unknown_key_is_named(block_folder):
    path = edit(block_folder, "guard_ps = 2.0", "guard_ps = 2.0\nguard_band_ps = 3.0")
    with pytest.raises(ConfigError, match="guard_band_ps"):
        load(path)


def test_unknown_section_is_named(block_folder):
    path = edit(block_folder, "[limits]", "[limit]")
    with pytest.raises(ConfigError, match="limit"):
        load(path)


def test_unknown_strap_layer_is_named(block_folder):
    path = edit(block_folder, 'straps = ["M4", "M5", "M6"]', 'straps = ["M4", "M5", "M10"]')
    with pytest.raises(ConfigError, match="M10"):
        load(path)


def test_strap_layer_outside_tool_layers(block_folder):
    path = edit(block_folder, 'straps = ["M4", "M5", "M6"]', 'straps = ["M2", "M5"]')
    with pytest.raises(ConfigError, match="M2"):
        load(path)


def test_unknown_reserve_layer_is_named(block_folder):
    path = edit(block_folder, "M6 = 0.25", "M6 = 0.25\nM12 = 0.25")
    with pytest.raises(ConfigError, match="M12"):
        load(path)


def test_wrong_type_is_an_error(block_folder):
    path = edit(block_folder, "batch = 40", 'batch = "forty"')
    with pytest.raises(ConfigError, match="batch"):
        load(path)


def test_bad_configuration_writes_nothing(block_folder):
    path = edit(block_folder, "guard_ps = 2.0", "guard_ps = 2.0\nguard_band_ps = 3.0")
    before = listing(block_folder)
    with pytest.raises(ConfigError):
        load(path)
    assert listing(block_folder) == before


def test_command_exits_2_and_writes_nothing(block_folder):
    path = edit(block_folder, 'straps = ["M4", "M5", "M6"]', 'straps = ["M4", "M5", "M10"]')
    before = listing(block_folder)
    out = block_folder / "out"
    environment = dict(os.environ, PYTHONPATH=str(ROOT))
    result = subprocess.run([sys.executable, "-m", "jessamine", "analyze", str(path), "--out", str(out)],
                            capture_output=True, text=True, env=environment, timeout=120)
    assert result.returncode == 2, result.stderr
    assert "M10" in result.stderr + result.stdout
    assert not out.exists()
    assert listing(block_folder) == before


def test_activity_scope_may_be_left_out(block_folder):
    text = (block_folder / "block.toml").read_text()
    lines = [line for line in text.splitlines() if not line.startswith("scope")]
    (block_folder / "block.toml").write_text("\n".join(lines) + "\n")
    config = load(block_folder / "block.toml")
    assert config.activity_scope == ""


@pytest.mark.parametrize("section, line", [("[limits]", "hotspot_share = 0.7"), ("[limits]", "hotspot_pct = 3.0"),
                                           ("[run]", "jobs = 12")])
def test_a_key_of_an_earlier_release_is_refused_with_its_reason(block_folder, section, line):
    key = line.split()[0]
    with pytest.raises(ConfigError, match=f"{key} is no longer a setting: .*; remove the key"):
        load(edit(block_folder, section, f"{section}\n{line}"))


def test_jobs_come_from_the_command_line_or_the_machine(block_folder):
    assert load(block_folder / "block.toml", jobs=3).jobs == 3
    assert load(block_folder / "block.toml").jobs == machine_jobs() == len(os.sched_getaffinity(0))


@pytest.mark.parametrize("jobs", [0, -2, True])
def test_jobs_that_are_not_a_positive_count_are_refused(block_folder, jobs):
    with pytest.raises(ConfigError, match="--jobs"):
        load(block_folder / "block.toml", jobs=jobs)


def test_command_line_jobs_reach_the_configuration(block_folder):
    from jessamine import cli

    arguments = cli._parser().parse_args(["augment", str(block_folder / "block.toml"), "--out", "x", "--jobs", "5"])
    assert arguments.jobs == 5
    assert cli._parser().parse_args(["analyze", str(block_folder / "block.toml")]).jobs is None


def test_target_drop_is_optional_and_checked(block_folder):
    assert load(block_folder / "block.toml").target_pct is None
    assert load(edit(block_folder, "guard_ps = 2.0", "guard_ps = 2.0\ntarget_pct = 1.2")).target_pct == 1.2
    with pytest.raises(ConfigError, match="percentages"):
        load(edit(block_folder, "target_pct = 1.2", "target_pct = 0.0"))
