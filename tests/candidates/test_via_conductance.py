import pytest

from jessamine.candidates import Layout, assemble
from jessamine.changes import ChangeRow
from jessamine.legality import via_box, via_shapes
from synthetic import Builder

# LEF58 cut classes of the asap7 V4 layer (name, width, length, cuts); the single cut names no count
V4_CLASSES = [("Vx", 24, 24, None), ("Vx_0p480", 24, 120, 4), ("Vx_0p864", 24, 216, 8)]


def layout_with_classes():
    builder = Builder(size=10800)
    meta = builder.meta()
    for cut in meta["cuts"]:
        if cut["name"] == "V4":
            cut["classes"] = [{"name": name, "width": width, "length": length, "cuts": cuts}
                              for name, width, length, cuts in V4_CLASSES]
    return builder, Layout(meta, builder.arrays())


@pytest.mark.parametrize("across, cuts", [(24, 1), (120, 4), (216, 8)])
def test_bar_via_counts_the_cuts_of_its_class(across, cuts):
    builder, layout = layout_with_classes()
    x = builder.m5["power"][0]
    y = builder.rails["power"][1]
    landing = via_box(layout.rules, "V4", (x, y), across)
    (cut,) = via_shapes(layout.rules, "V4", landing).cuts
    assert cut[2] - cut[0] == across

    # an M4 strap with one V4 up to the VDD strap on M5, at a node of the M5 strap
    rows = [ChangeRow(1, 1, "VDD", "wire", "M4", (x - 600, y - 12, x + 600, y + 12), None, (), None),
            ChangeRow(2, 1, "VDD", "via", "V4", landing, (1, 1), (("M5", x, y),), None)]
    candidate = assemble(layout, rows, 1, "power", "strap", None)
    via = [edge for edge in candidate.edges if layout.graphs["power"].level[edge[1]] == 5]
    assert len(via) == 1
    assert via[0][2] == pytest.approx(cuts / layout.rules.cut("V4").ohms)
