import shutil
from pathlib import Path

import pytest

from jessamine.config import ConfigError, load

ROOT = Path(__file__).resolve().parents[2]
GIVEN = '[feeds]\nfile = "start/feeds.tsv"\n'


@pytest.fixture
def block(tmp_path):
    """tests/cases/config/block.toml with empty stand-ins for the files that it names."""
    shutil.copy(ROOT / "tests/cases/config/block.toml", tmp_path / "block.toml")
    for name in ("start/6_final.odb", "start/6_final.v", "start/workload.saif", "start/feeds.tsv",
                 "lib/cells_slow.lib", "lib/cells_typical.lib", "lib/cells_fast.lib", "constraint.sdc", "rcx.rules"):
        path = tmp_path / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("")
    return tmp_path


def with_feeds(folder, section):
    path = folder / "block.toml"
    text = path.read_text()
    assert GIVEN in text
    path.write_text(text.replace(GIVEN, section))
    return path


def test_no_feeds_section_feeds_over_the_pins(block):
    config = load(with_feeds(block, ""))
    assert (config.feed_source, config.feeds) == ("pins", None)


def test_pins_named_outright(block):
    config = load(with_feeds(block, '[feeds]\nsource = "pins"\n'))
    assert (config.feed_source, config.feeds) == ("pins", None)


def test_feed_file_alone_keeps_its_points(block):
    config = load(block / "block.toml")
    assert (config.feed_source, config.feeds) == ("points", block / "start" / "feeds.tsv")


def test_points_with_their_file(block):
    config = load(with_feeds(block, '[feeds]\nsource = "points"\nfile = "start/feeds.tsv"\n'))
    assert (config.feed_source, config.feeds) == ("points", block / "start" / "feeds.tsv")


@pytest.mark.parametrize("section, message", [
    ('[feeds]\nsource = "bumps"\n', r'feeds.source: unknown value "bumps"; give "pins" .* or "points"'),
    ('[feeds]\nsource = ""\n', r'feeds.source: unknown value ""'),
    ('[feeds]\nsource = "pins"\nfile = "start/feeds.tsv"\n', r'source = "pins" takes no file'),
    ('[feeds]\nsource = "points"\n', r'source = "points" needs file'),
    ('[feeds]\nsource = "points"\nfile = "start/absent.tsv"\n', r"feeds.file: file not found: .*absent.tsv"),
    ('[feeds]\nlayer = "M6"\n', r"\[feeds\] unknown key 'layer'"),
    ("[feeds]\nsource = 1\n", r"feeds.source: expected str"),
])
def test_bad_feeds_are_refused(block, section, message):
    with pytest.raises(ConfigError, match=message):
        load(with_feeds(block, section))
