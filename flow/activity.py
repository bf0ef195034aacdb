import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STDCELL_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"


def periods(sdc):
    found = dict(re.findall(r"^set (\w+)_period ([0-9.]+)", sdc.read_text(), re.M))
    if not found:
        sys.exit(f"{sdc}: expected a line 'set NAME_period PS' for each clock")
    return {name: float(value) for name, value in found.items()}


# The platform's flops are UDPs, whose outputs change in the active region. Against the bench's SRAM models, which
# sample with nonblocking assignments, that races at every shared edge, so the edge-triggered flops get plain models.
FLOPS = {f"DFFHQNx{n}": ("QN", "posedge") for n in (1, 2, 3)} | {f"DFFLQNx{n}": ("QN", "negedge") for n in (1, 2, 3)}
FLOPS |= {"DFFHQx4": ("Q", "posedge"), "DFFLQx4": ("Q", "negedge")}


def flop_models(flavour):
    text = ""
    for name, (output, edge) in FLOPS.items():
        value = "~D" if output == "QN" else "D"
        text += (f"module {name}_ASAP7_75t_{flavour} ({output}, D, CLK);\n  output reg {output};\n  input D, CLK;\n"
                 f"  always @({edge} CLK) {output} <= {value};\nendmodule\n")
    # the output follows the asynchronous inputs at once, so a reset held from time zero is seen without an edge
    text += (f"module DFFASRHQNx1_ASAP7_75t_{flavour} (QN, D, RESETN, SETN, CLK);\n  output QN;\n"
             f"  input D, RESETN, SETN, CLK;\n  reg state;\n  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
             f"    if (!RESETN) state <= 1'b0;\n    else if (!SETN) state <= 1'b1;\n    else state <= D;\n"
             f"  assign QN = !RESETN ? 1'b1 : !SETN ? 1'b0 : ~state;\nendmodule\n")
    return text


def kit_cells_only(path):
    modules = re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)
    return bool(modules) and all(re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", name) for name in modules)


def workload_run(bench):
    runs = [entry for entry in bench.get("plusargs") or [] if "workload" in entry]
    if len(runs) != 1:
        sys.exit(f"the bench needs exactly one run named workload, found {len(runs)}")
    return runs[0].split()


def workload_plusargs(bench, clock):
    # a plusarg is read from its first match, so the bench's own periods are dropped and the SDC's given once; the
    # first clock of the SDC is the one that +period_ns names
    given = tuple(f"+{name}_ps=" for name in clock) + ("+period_ns=",)
    kept = [word for word in workload_run(bench) if not word.startswith(given)]
    first = next(iter(clock.values()))
    return kept + [f"+{name}_ps={period:g}" for name, period in clock.items()] + [f"+period_ns={first / 1000:g}"]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Simulate the bench's workload on the routed netlist and write its SAIF.")
    parser.add_argument("--design-json", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args(argv)

    design = json.loads((ROOT / args.design_json).read_text())
    bench = design["bench"]
    netlist = (ROOT / args.netlist).resolve()
    out = (ROOT / args.out).resolve()
    clock = periods(ROOT / args.sdc)
    plusargs = workload_plusargs(bench, clock)
    # kit-cell models of the bench serve the RTL only; the netlist takes the platform's
    bench_files = [(ROOT / name).resolve() for name in bench["files"]]
    bench_files = [path for path in bench_files if not kit_cells_only(path)]
    # the design's defines reach the bench too, as in signoff's simulations
    defines = [f"-D{name}={value}" for table in (design, bench) for name, value in (table.get("defines") or {}).items()]
    if not netlist.is_file():
        sys.exit(f"missing netlist {netlist}: run the start first")

    # models of every threshold voltage, from the platform's RVT models
    models = out / "models"
    cell_models = []
    for source in sorted(STDCELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v")):
        text = source.read_text()
        for flavour in ("R", "L", "SL"):
            target = models / source.name.replace("_RVT_", f"_{flavour}VT_")
            cell_models.append(target)
            model = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if "_SEQ_" in source.name:
                for name in [*FLOPS, "DFFASRHQNx1"]:
                    model = re.sub(rf"module {name}_ASAP7_75t_{flavour} .*?endmodule\n", "", model, flags=re.S)
                model += flop_models(flavour)
            if not target.is_file() or target.read_text() != model:
                models.mkdir(parents=True, exist_ok=True)
                target.write_text(model)

    saif = out / "workload.saif"
    top = out / "activity_top.sv"
    top_text = (f"module activity_top;\n  {bench['top']} bench ();\n"
                f"  initial begin\n    $dumpfile(\"{saif}\");\n    $dumpvars(0, bench.dut);\n  end\nendmodule\n")

    # No --x-initial-edge. With it the core clock's tree rises at time zero and clocks its flops and the bench's SRAM
    # models once before the bench starts, which changes the bench's random draws and so the workload's traffic.
    options = ["--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style"]
    # a fixed simulator seed, since Verilator otherwise takes one from the system
    seed = ["+verilator+seed+1"]

    inputs = [netlist, *bench_files, *cell_models]
    key = hashlib.sha256()
    for part in [top_text, *options, *plusargs, *seed, *defines, *bench.get("inc", []),
                 *[path.read_bytes() for path in inputs]]:
        key.update(part if isinstance(part, bytes) else part.encode())
        key.update(b"\0")
    stamp = out / "stamp"
    if saif.is_file() and stamp.is_file() and stamp.read_text() == key.hexdigest():
        print(f"activity: inputs unchanged, kept {args.out / saif.name}")
        return
    stamp.unlink(missing_ok=True)
    saif.unlink(missing_ok=True)
    out.mkdir(parents=True, exist_ok=True)
    top.write_text(top_text)

    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    includes = [f"-I{(ROOT / name).resolve()}" for name in bench.get("inc") or []]
    command = ["verilator", *options, "--top-module", "activity_top", "--Mdir", str(objects), "-j", str(args.jobs),
               "-o", "activity", *includes, *defines, *map(str, cell_models), str(netlist), *map(str, bench_files), str(top)]
    subprocess.run(command, check=True, stdin=subprocess.DEVNULL)

    log = out / "workload.log"
    with log.open("w") as output:
        result = subprocess.run([str(objects / "activity"), *plusargs, *seed], cwd=ROOT, stdout=output,
                                stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    # verilator appends its own report lines, each starting with '- '
    lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
    passed = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
    if not passed or any("BENCH FAIL" in line for line in lines):
        sys.exit(f"the workload failed on the routed netlist (exit {result.returncode}), see {log}")
    if not saif.is_file() or saif.stat().st_size == 0:
        sys.exit(f"the workload wrote no SAIF at {saif}")
    stamp.write_text(key.hexdigest())
    print(f"activity: {args.out / saif.name}")


if __name__ == "__main__":
    main()
