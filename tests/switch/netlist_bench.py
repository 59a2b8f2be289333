#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import liberty_cells

MACRO_MODELS = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeregfile_128x64.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", default="+test=modes +seed=3")
    parser.add_argument("--jobs", default="3")
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(options.netlist)
    if not netlist.is_file():
        sys.exit(f"netlist bench: no netlist {netlist}")
    if not shutil.which("verilator"):
        sys.exit("netlist bench: verilator not found")

    # NET NAMES
    # The tree's root nets carry their root buffers' names, which Verilator refuses, so a copy of
    # the netlist names them apart.
    design = json.loads((ROOT / "design.json").read_text())
    text = netlist.read_text()
    instances = set(re.findall(r"^\s*\w+\s+([A-Za-z_]\w*)\s*\(", text, re.M))
    wires = set(re.findall(r"^\s*wire\s+([A-Za-z_]\w*)\s*;", text, re.M))
    for name in sorted(instances & wires):
        text = re.sub(r"(?<![\w$\\])" + name + r"(?![\w$])", name + "_net", text)
        text = re.sub(r"^(\s*\w+\s+)" + name + r"_net(\s*\()", r"\g<1>" + name + r"\2", text, flags=re.M)
    print(f"netlist bench: {len(instances & wires)} nets renamed apart from instances")
    netlist = work / "netlist.v"
    netlist.write_text(text)

    # CELL MODELS
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text, re.M))
    macros = {Path(path).stem for path in MACRO_MODELS}
    found = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M))
    unknown = sorted(found - masters - macros - {"module", "input", "output", "wire", "assign", "inout"})
    if unknown:
        sys.exit(f"netlist bench: cells with no model: {unknown}")
    try:
        liberty_cells.write_models(sorted(masters), work / "cells.v")
    except (OSError, liberty_cells.CellError) as error:
        sys.exit(f"netlist bench: cell models: {error}")

    # BUILD
    bench = design["bench"]
    sources = [str(work / "cells.v")] + [str(ROOT / path) for path in MACRO_MODELS] + [str(netlist)]
    sources += [str(ROOT / path) for path in bench["files"]]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench["timescale"], "--top-module", bench["top"], "-j", options.jobs,
               "--Mdir", str(work / "obj"), "-o", "bench", "-O1", "--x-initial", "unique",
               "--x-assign", "unique", "-I" + str(ROOT / "tb")] + sources
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    with (work / "build.log").open("w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"netlist bench: build failed ({work / 'build.log'})")

    # RUN
    period = design["clocks"][0]["period_ns"]
    command = [str(work / "obj/bench"), *options.run.split(), f"+period_ns={period}",
               "+verilator+rand+reset+2", "+verilator+seed+1"]
    (work / "run.cmd").write_text(" ".join(command) + "\n")
    run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.strip()]
    for line in lines:
        if line.startswith(("modes:", "SUMMARY", "BENCH", "ERROR")):
            print(f"netlist bench: {line}")
    bench_lines = [line for line in lines if line.startswith("BENCH")]
    errors = [line for line in lines if "%Error" in line or "Assertion failed" in line]
    passed = run.returncode == 0 and bench_lines == ["BENCH PASS"] and not errors
    print(f"netlist bench: {options.run} on {options.netlist}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
