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
