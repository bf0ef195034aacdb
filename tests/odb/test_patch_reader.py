import subprocess
import sys
from pathlib import Path

from jessamine.odb.read_snapshot import read_patches

ROOT = Path(__file__).resolve().parents[2]
BLOCK = ROOT / "tests" / "cases" / "patches" / "block.def"
LEVELS = {f"M{level}": level for level in range(1, 10)}

# net, level and absolute box of every patch of block.def
EXPECTED = [
    ("net_a", 2, 48838, 86202, 48861, 86220),
    ("net_a", 3, 48996, 86400, 49014, 86420),
    ("data[3]", 3, 71388, 80629, 71406, 80649),
    ("data[3]", 4, 71397, 80640, 71452, 80664),
    ("data[3]", 2, 108045, 74052, 108068, 74070),
    ("RECT_sel", 5, 60000, 95952, 60024, 96012),
]


def plain(found):
    return sorted((name.replace("\\", ""), *rest) for name, *rest in found)


def def_text(nets, special=""):
    return ("VERSION 5.8 ;\nDESIGN small ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 20000 ) ;\n"
            f"{special}NETS 1 ;\n{nets}END NETS\nEND DESIGN\n")


def test_patches_of_the_block_with_absolute_boxes():
    assert plain(read_patches(BLOCK, LEVELS)) == sorted(EXPECTED)


def test_every_patch_has_its_box_in_order():
    for _, _, x0, y0, x1, y1 in read_patches(BLOCK, LEVELS):
        assert x0 < x1 and y0 < y1


def test_patch_on_the_routed_line(tmp_path):
    path = tmp_path / "routed.def"
    path.write_text(def_text("    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL\n"
                             "      + ROUTED M2 ( 48861 86211 ) RECT ( -23 -9 0 9 ) ;\n"))
    assert plain(read_patches(path, LEVELS)) == [("n1", 2, 48838, 86202, 48861, 86220)]


def test_patch_after_taper(tmp_path):
    path = tmp_path / "taper.def"
    path.write_text(def_text("    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL\n"
                             "      + ROUTED M2 TAPER ( 1000 2000 ) ( 1500 * )\n"
                             "      NEW M4 TAPER ( 1500 2004 ) RECT ( -64 -12 0 12 ) ;\n"))
    assert plain(read_patches(path, LEVELS)) == [("n1", 4, 1436, 1992, 1500, 2016)]


def test_each_patch_goes_to_the_net_that_it_follows(tmp_path):
    path = tmp_path / "two.def"
    path.write_text(def_text("    - first ( u1 Y ) ( u2 A ) + USE SIGNAL\n"
                             "      + ROUTED M2 ( 100 200 ) ( 400 * )\n"
                             "      NEW M2 ( 100 200 ) RECT ( -23 -9 0 9 ) ;\n"
                             "    - second ( u2 Y )\n"
                             "      ( u3 A ) + USE SIGNAL\n"
                             "      + ROUTED M3 ( 500 600 ) ( * 900 )\n"
                             "      NEW M3 ( 500 900 ) RECT ( -9 0 9 20 ) ;\n"))
    assert plain(read_patches(path, LEVELS)) == [("first", 2, 77, 191, 100, 209), ("second", 3, 491, 900, 509, 920)]


def test_special_nets_and_via_definitions_give_no_patch():
    found = read_patches(BLOCK, LEVELS)
    assert all(name.replace("\\", "") not in ("VDD", "VSS") for name, *_ in found)
    special = (4, 40000, 40000, 40104, 40024)
    via_boxes = {(-50, -9, 50, 9), (-45, -14, 45, 14), (-52, -12, 52, 12), (-60, -23, 60, 23)}
    assert all(tuple(rest) != special and tuple(rest[1:]) not in via_boxes for _, *rest in found)


def test_definitions_alone_give_no_patch(tmp_path):
    path = tmp_path / "empty.def"
    text = BLOCK.read_text()
    start, end = text.index("NETS 4 ;"), text.index("END NETS")
    path.write_text(text[:start] + "NETS 0 ;\n" + text[end:])
    assert read_patches(path, LEVELS) == []


def test_wires_and_vias_without_rect_give_no_patch(tmp_path):
    path = tmp_path / "wires.def"
    path.write_text(def_text("    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL\n"
                             "      + ROUTED M2 ( 100 200 ) ( 400 * )\n"
                             "      NEW M3 ( 400 200 ) ( * 900 ) VIA23_1_3_36_36\n"
                             "      NEW M2 ( 400 200 ) VIA23_1_3_36_36 ;\n"))
    assert read_patches(path, LEVELS) == []


def test_reader_imports_without_openroad():
    command = [sys.executable, "-c", "import sys\nfrom jessamine.odb import read_snapshot\n"
               "assert 'odb' not in sys.modules and 'openroad' not in sys.modules\nprint('imported')"]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert done.returncode == 0, done.stderr
    assert done.stdout.strip() == "imported"


def test_patch_with_a_mask_number(tmp_path):
    path = tmp_path / "mask.def"
    path.write_text(def_text("    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL\n"
                             "      + ROUTED M2 ( 48861 86211 ) MASK 1 RECT ( -23 -9 0 9 ) ;\n"))
    assert plain(read_patches(path, LEVELS)) == [("n1", 2, 48838, 86202, 48861, 86220)]
