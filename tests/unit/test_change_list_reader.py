import re

import pytest

from jessamine.changes import ChangeListError, read, write
from unit_cases import CASES

CHANGES = CASES / "changes"


def test_example_reads_in_order():
    changes = read(CHANGES / "example.tsv")
    assert changes.design == "packet_buffer"
    assert changes.dbu == 1000
    assert [row.id for row in changes.rows] == [1, 2, 3]
    assert [row.group for row in changes.rows] == [7, 7, 12]

    strap, via, m4 = changes.rows
    assert (strap.net, strap.kind, strap.layer, strap.box) == ("VDD", "wire", "M5", (9984, 1992, 10008, 7392))
    assert strap.anchors == (("M6", 9996, 7248),)
    assert (via.kind, via.layer, via.cuts) == ("via", "V4", (1, 1))
    assert m4.anchors == (("M5", 41196, 7980), ("M5", 45996, 7980))
    assert (strap.hotspot, m4.hotspot) == (3, 1)


def test_write_then_read_gives_the_same_rows(tmp_path):
    changes = read(CHANGES / "example.tsv")
    write(tmp_path / "changes.tsv", changes)
    again = read(tmp_path / "changes.tsv")
    assert (again.design, again.fingerprint, again.dbu) == (changes.design, changes.fingerprint, changes.dbu)
    assert again.rows == changes.rows


@pytest.mark.parametrize("case, line, words", [
    ("wrong_version", 1, "version"),
    ("unknown_column", 5, "width"),
    ("reordered_columns", 5, "column"),
    ("unparsed_line", 8, "integer"),
    ("unknown_kind", 7, "pad"),
    ("bad_anchor", 6, "M6:9996,7248"),
])
def test_reader_rejects_with_line_number(case, line, words):
    with pytest.raises(ChangeListError) as caught:
        read(CHANGES / f"{case}.tsv")
    message = str(caught.value)
    assert f"{case}.tsv" in message
    assert re.search(rf"(line {line}\b|:{line}\b)", message)
    assert words in message
