import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def test_stage_targets_run_in_order_under_a_parallel_make(tmp_path):
    flow = tmp_path / "Makefile.flow"
    flow.write_text(textwrap.dedent("""\
        do-first:
        \tsleep 1
        \ttouch first.done
        do-second:
        \ttest -f first.done
        \ttouch second.done
        """))
    runner = tmp_path / "runner.py"
    runner.write_text(textwrap.dedent(f"""\
        import os
        import sys
        sys.path.insert(0, {str(ROOT / "flow")!r})
        import stages
        stages.run_targets(["make", "-f", {str(flow)!r}], ["do-first", "do-second"], {str(tmp_path)!r},
                           stages.flow_environment(os.environ))
        """))
    outer = tmp_path / "Makefile"
    outer.write_text(f"all: one two\none:\n\t+{sys.executable} {runner}\ntwo:\n\tsleep 2\n")

    result = subprocess.run(["make", "-j", "3", "-C", str(tmp_path), "all"], capture_output=True, text=True)

    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "second.done").is_file()


def test_flow_environment_drops_the_jobserver():
    environment = sys.modules.get("stages") or __import__("importlib").import_module("flow.stages")
    flow = environment.flow_environment({"MAKEFLAGS": "-j3 --jobserver-auth=fifo:/tmp/x", "MAKELEVEL": "1",
                                         "MFLAGS": "-j3", "PATH": "/usr/bin"})
    assert flow == {"PATH": "/usr/bin", "TMPDIR": "/tmp"}
