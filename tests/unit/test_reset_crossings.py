import csv
import json
import shutil
import subprocess
import sys

import pytest

from unit_cases import CASES, ROOT

SCRIPT = ROOT / "flow" / "reset_crossings.py"
CASE_DOMAINS = ["--domain", "a:clk_a:rst_a_n", "--domain", "b:clk_b:rst_b_n"]
BLOCK_DOMAINS = ["--domain", "port:port_clk:port_rst_n", "--domain", "core:core_clk,bypass_clk:core_rst_n"]

# the last commit at which the packet buffer clears the far end of each FIFO with the other domain's reset
BEFORE_MEND = "ddd8a37cde770929211b9dfd1250f1a367f7b2ca"

BLOCKS = [("design.json", ""), ("design_reduced.json", "core.")]


def run(design, out, domains, root=ROOT):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not on PATH")
    result = subprocess.run([sys.executable, str(SCRIPT), str(design), "--root", str(root), "--out", str(out),
                             *domains], capture_output=True, text=True, timeout=600, cwd=ROOT)
    violations = {}
    registers = {}
    if result.returncode in (0, 1):
        with open(out / "violations.tsv") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                violations[(row["reset"], row["source"], row["destination"])] = row
        with open(out / "registers.tsv") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                registers[row["register"]] = (row["clock"], row["cleared_by"])
    return result, violations, registers


def case(name, tmp_path, domains=CASE_DOMAINS):
    return run(CASES / "reset_crossings" / f"{name}.json", tmp_path / "out", domains)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, cwd=ROOT, timeout=60)
    if result.returncode != 0:
        pytest.fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def test_far_end_cleared_by_other_reset(tmp_path):
    result, violations, registers = case("link_reset_fifo", tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert set(violations) == {
        ("rst_a_n", "rd_bin", "out_data"),
        ("rst_a_n", "rd_gray", "out_data"),
        ("rst_a_n", "rd_gray", "out_valid"),
        ("rst_a_n", "wr_gray_at_b", "out_data"),
        ("rst_a_n", "wr_gray_at_b", "out_valid"),
    }
    assert registers["rd_bin"] == ("b", "rst_a_n,rst_b_n")
    assert registers["out_data"] == ("b", "rst_b_n")
    assert violations[("rst_a_n", "rd_bin", "out_data")]["path"].startswith("rd_bin[")
    assert "FAIL rst_a_n: rd_bin -> out_data" in result.stdout


def test_far_end_cleared_on_own_clock(tmp_path):
    result, violations, registers = case("own_clock_fifo", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert violations == {}
    assert registers["rd_bin"] == ("b", "rst_b_n")
    assert registers["wr_gray_meta"] == ("b", "rst_b_n")
    assert registers["mem[0]"] == ("a", "none")


def test_each_reset_is_evaluated_alone(tmp_path):
    result, violations, registers = case("both_resets", tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert registers["held"] == ("a", "none")
    assert registers["guarded"] == ("b", "none")
    assert registers["flag_a"] == ("a", "rst_a_n")
    assert set(violations) == {("rst_a_n", "flag_a", "guarded")}


def test_single_stage_is_not_a_synchronizer(tmp_path):
    result, violations, _ = case("sync_stages", tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert set(violations) == {("rst_a_n", "flag_one", "single")}
    assert violations[("rst_a_n", "flag_one", "single")]["note"].startswith("not a synchronizer")


def test_latch_cannot_be_checked(tmp_path):
    result, _, _ = case("latch", tmp_path)
    assert result.returncode == 2
    assert "$_DLATCH_P_" in result.stderr


def test_register_without_declared_clock(tmp_path):
    result, _, _ = case("sync_stages", tmp_path, ["--domain", "a:clk_a:rst_a_n", "--domain", "b:enable:rst_b_n"])
    assert result.returncode == 2
    assert "no declared clock" in result.stderr


def test_unknown_reset(tmp_path):
    result, _, _ = case("sync_stages", tmp_path, ["--domain", "a:clk_a:rst_a_n", "--domain", "b:clk_b:enable"])
    assert result.returncode == 2
    assert "not a reset of the design" in result.stderr


@pytest.mark.parametrize("design, prefix", BLOCKS)
def test_packet_buffer_before_mend(tmp_path, design, prefix):
    root = tmp_path / "checkout"
    description = f"designs/packet_buffer/{design}"
    for name in [description] + json.loads(git("show", f"{BEFORE_MEND}:{description}"))["files"]:
        (root / name).parent.mkdir(parents=True, exist_ok=True)
        (root / name).write_text(git("show", f"{BEFORE_MEND}:{name}"))

    result, violations, registers = run(root / description, tmp_path / "out", BLOCK_DOMAINS, root)
    assert result.returncode == 1, result.stdout + result.stderr
    assert registers[f"{prefix}port[0].ingress_fifo.rd_up"] == ("core", "port_rst_n,core_rst_n")
    assert registers[f"{prefix}free_list.free_map"] == ("core", "core_rst_n")
    assert registers[f"{prefix}bank[0].memory"] == ("core", "none")
    for reset, source, destination in [
        ("port_rst_n", "port[0].ingress_fifo.rd_up", "free_list.free_map"),
        ("port_rst_n", "port[0].ingress_fifo.rd_bin", "core[0].writer.state"),
        ("port_rst_n", "port[1].ingress_fifo.sync_wr_gray.q", "free_list.free_map"),
        ("core_rst_n", "port[0].egress_fifo.rd_bin", "port[0].egress.out_data"),
        ("core_rst_n", "port[0].egress_fifo.rd_up", "port[0].egress.open_packet"),
    ]:
        assert (reset, prefix + source, prefix + destination) in violations
    assert not [key for key in violations if ".sync_" in key[2] or "abort_sync" in key[2]]


@pytest.mark.parametrize("design, prefix", BLOCKS)
def test_packet_buffer(tmp_path, design, prefix):
    result, violations, registers = run(ROOT / "designs" / "packet_buffer" / design, tmp_path / "out",
                                        BLOCK_DOMAINS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert registers[f"{prefix}free_list.free_map"] == ("core", "core_rst_n")
