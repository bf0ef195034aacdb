import pytest

from jessamine.config import ConfigError, load


def with_run_key(folder, line):
    path = folder / "block.toml"
    text = path.read_text()
    assert "[run]\n" in text and "written_check_groups" not in text
    path.write_text(text.replace("[run]\n", f"[run]\n{line}\n", 1))
    return path


def test_written_check_groups_defaults_to_four(block_folder):
    assert "written_check_groups" not in (block_folder / "block.toml").read_text()
    assert load(block_folder / "block.toml").written_check_groups == 4


@pytest.mark.parametrize("value", [0, 1, 7])
def test_written_check_groups_takes_zero_and_positive_counts(block_folder, value):
    config = load(with_run_key(block_folder, f"written_check_groups = {value}"))
    assert config.written_check_groups == value
    assert type(config.written_check_groups) is int


@pytest.mark.parametrize("value", ["-1", "-4", "2.5", "4.0", '"4"', "true", "[4]"])
def test_written_check_groups_negative_or_not_an_integer_is_an_input_error(block_folder, value):
    path = with_run_key(block_folder, f"written_check_groups = {value}")
    with pytest.raises(ConfigError, match="written_check_groups"):
        load(path)
