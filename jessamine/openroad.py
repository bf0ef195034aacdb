"""Runs of OpenROAD scripts, in Tcl or in its Python, with arguments and a log."""

import json
import os
import re
import subprocess
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
TCL = HERE / "tcl"
FINISHED = "JESSAMINE SCRIPT FINISHED"
TAIL_LINES = 25


class ToolError(Exception):
    """A run that failed, timed out or did not reach its end. status is the tool's exit code (2: bad input)."""

    def __init__(self, message, status=1, log=None):
        super().__init__(message)
        self.status = status
        self.log = log


def tail(text, lines=TAIL_LINES):
    return "\n".join(text.rstrip().splitlines()[-lines:])


def tcl_word(value):
    """One Tcl word for a string, number, path, list or dict."""
    if isinstance(value, dict):
        value = [part for pair in value.items() for part in pair]
    if isinstance(value, (list, tuple)):
        return "[list " + " ".join(tcl_word(part) for part in value) + "]"
    if isinstance(value, bool):
        return str(int(value))
    if value is None:
        value = ""
    return '"' + re.sub(r'([\\"$\[\]{}])', r"\\\1", str(value)).replace("\n", r"\n") + '"'


def executable():
    return os.environ.get("OPENROAD_EXE", "openroad")


def _run(argv, log, timeout, env, cwd):
    log = Path(log).resolve()
    log.parent.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        with open(log, "w") as stream:
            done = subprocess.run(argv, stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=cwd,
                                  timeout=timeout, stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired as error:
        raise ToolError(f"{argv[0]} timed out after {timeout} s; log {log}:\n{tail(log.read_text(errors='replace'))}",
                        log=log) from error
    except FileNotFoundError as error:
        raise ToolError(f"{argv[0]} is not installed or not on PATH", log=log) from error
    text = log.read_text(errors="replace")
    if done.returncode != 0 or FINISHED not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error") or "[ERROR" in line]
        status = 2 if done.returncode == 2 else 1
        headline = errors[-1] if errors else f"exit status {done.returncode}"
        raise ToolError(f"{Path(argv[-1]).name} failed ({headline}); log {log}:\n{tail(text)}", status=status, log=log)
    return text, time.time() - started


def run_tcl(script, variables, log, timeout=1800, threads=1, cwd=None):
    """Source a Tcl script in openroad with the variables set as ::jessamine::NAME. Returns the log text."""
    log = Path(log).resolve()
    prelude = log.with_suffix(".tcl")
    lines = ["namespace eval ::jessamine {}"]
    lines += [f"set ::jessamine::{name} {tcl_word(value)}" for name, value in variables.items()]
    lines += [f"if {{[catch {{source {tcl_word(str(Path(script).resolve()))}}} message]}} {{",
              '    puts "Error: $message"', "    puts $::errorInfo", "    exit 1", "}",
              f'puts "{FINISHED}"']
    prelude.parent.mkdir(parents=True, exist_ok=True)
    prelude.write_text("\n".join(lines) + "\n")
    argv = [executable(), "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(prelude)]
    text, _ = _run(argv, log, timeout, dict(os.environ), cwd or log.parent)
    return text


def run_python(script, arguments, log, timeout=1800, threads=1, cwd=None):
    """Run a script in openroad's Python with its arguments in a JSON file named by JESSAMINE_ARGS."""
    log = Path(log).resolve()
    path = log.with_suffix(".json")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(arguments, indent=1) + "\n")
    env = dict(os.environ, JESSAMINE_ARGS=str(path))
    argv = [executable(), "-python", "-no_splash", "-threads", str(threads), "-exit", str(Path(script).resolve())]
    text, _ = _run(argv, log, timeout, env, cwd or log.parent)
    return text


def _liberty_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        import gzip

        return gzip.decompress(path.read_bytes()).decode()
    return path.read_text()


def run_power(database, cell_libs, macro_libs, sdc, mode_vars, activity, scope, out, spef=None, rcx_rules=None,
              cut_ohms=None, timeout=3600):
    """Instance power at one corner from OpenSTA with the workload's activity, written to the TSV out.

    As in the sign-off power check, only the ports' drivers and loads are taken from the SDC, and
    the macros' clocked arcs are read as combinational, so that activity passes through them.
    Returns (pins, unannotated pins).
    """
    out = Path(out).resolve()
    folder = out.parent
    folder.mkdir(parents=True, exist_ok=True)
    libs = [str(Path(lib).resolve()) for lib in cell_libs]
    for index, lib in enumerate(macro_libs):
        copy = folder / f"macro{index}.lib"
        copy.write_text(re.sub(r'timing_type\s*:\s*"?(rising|falling)_edge"?', "timing_type : combinational",
                               _liberty_text(lib)))
        libs.append(str(copy))
    if not spef and not rcx_rules:
        raise ToolError("power needs parasitics: a SPEF file or the extraction rules", status=2)
    written, ports = folder / "mode.sdc", folder / "ports.sdc"
    common = {"libs": libs, "odb": str(Path(database).resolve()), "vars": dict(mode_vars),
              "sdc": [str(Path(file).resolve()) for file in sdc], "written": str(written)}
    script = TCL / "power.tcl"
    run_tcl(script, dict(common, stage="ports"), folder / "ports.log", timeout=timeout)
    text = written.read_text().replace("\\\n", " ")
    kept = re.findall(r"^set_(?:load|drive|driving_cell|input_transition) .*\[get_ports .*\n", text, re.M)
    ports.write_text("".join(kept))
    log = run_tcl(script, dict(common, stage="power", spef=str(Path(spef).resolve()) if spef else "",
                               rcx_rules=str(rcx_rules or ""), cut_ohms=cut_ohms or {},
                               extracted=str(folder / "extracted.spef"), ports=str(ports),
                               activity=str(Path(activity).resolve()), scope=scope, out=str(out)),
                  folder / "power.log", timeout=timeout)
    counts = re.search(r"^PINS (\d+) UNANNOTATED (\d+)$", log, re.M)
    if not counts:
        raise ToolError(f"power.tcl gave no pin count; log {folder / 'power.log'}")
    return int(counts[1]), int(counts[2])
