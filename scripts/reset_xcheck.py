#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_cells

ROOT = Path(__file__).resolve().parent.parent

# OUTPUTS
# Domain and value in reset, as the interface specification's port tables give them. The
# constant AXI attributes and scan_out belong to no reset.
CONTROL = {
    "m_axi_arvalid": ("fab", "0"),
    "m_axi_rready": ("fab", "0"),
    "m_axi_arid": ("", "0"),
    "m_axi_arsize": ("", "5"),
    "m_axi_arburst": ("", "1"),
    "m_axi_arcache": ("", "3"),
    "m_axi_arprot": ("", "0"),
    "px_valid": ("core", "0"),
    "px_sof": ("core", "0"),
    "px_eol": ("core", "0"),
    "px_clk_src": ("core", "0"),
    "px_clk_settled": ("core", "0"),
    "apb_pready": ("apb", "0"),
    "apb_pslverr": ("apb", "0"),
    "apb_irq": ("apb", "0"),
    "scan_out": ("", "0"),
    "apb_prdata": ("apb", "0"),
}

# Data outputs have a value only in reset and while their valid is 1, so they are judged in
# their domain's reset alone.
DATA = {
    "m_axi_araddr": ("fab", "0"),
    "m_axi_arlen": ("fab", "0"),
    "px_data": ("core", "0"),
}

# Registered on the core clock without a gate on the reset
CORE_REGISTERS = {"px_sof", "px_eol", "px_clk_src", "px_clk_settled", "px_data"}

# Half periods in ns
CLOCKS = {"clk_disp": 0.4545, "clk_lp": 0.909, "clk_fab": 0.625, "clk_apb": 5.0, "clk_test": 5.0}
RESETS = {"core": "rst_core_n", "fab": "rst_fab_n", "apb": "rst_apb_n"}

# SEQUENCE
# Each step sets the resets that are asserted and runs for a time (ns). A window is checked
# from 40 ns after its step begins, so that every running clock has had its first edges; the
# slowest, clk_apb, has had four. The core clock is held off while all three resets are
# asserted, so the core's registered outputs are only judged from the second step on.
STEPS = [
    ("power-on reset", {"core", "fab", "apb"}, 100),
    ("core and fab reset, core clock running", {"core", "fab"}, 100),
    ("core reset, fab released", {"core"}, 60),
    ("after power-on reset", set(), 400),
    ("core reset alone", {"core"}, 100),
    ("after core reset", set(), 200),
    ("fab reset alone", {"fab"}, 100),
    ("after fab reset", set(), 200),
    ("apb reset alone", {"apb"}, 100),
    ("after apb reset", set(), 200),
]
SETTLE_NS = 40


def run_tool(command, log):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result


def bench_text(ports, checked):
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_bench;"]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines += [f"  reg [{len(checked) - 1}:0] unknown;", f"  reg [{len(checked) - 1}:0] wrong;",
              "  reg judging;", "  reg core_judged;"]
    lines.append("  munia_pfe dut (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")

    for clock, half in CLOCKS.items():
        lines.append(f"  always #{half} {clock} = ~{clock};")

    # Sampling every 50 ps through each window
    lines.append("  always #0.05 if (judging) begin")
    for index, (name, (domain, value)) in enumerate(checked.items()):
        lines.append(f"    if (^{name} === 1'bx) unknown[{index}] = 1'b1;")
        if domain:
            held = f"!{RESETS[domain]}"
            if name in CORE_REGISTERS:
                held += " && core_judged"
            lines.append(f"    if ({held} && {name} !== {value}) wrong[{index}] = 1'b1;")
    lines.append("  end")

    lines.append("  initial begin")
    for direction, _, name in ports:
        if direction == "input":
            lines.append(f"    {name} = 0;")
    lines += ["    judging = 0;", "    core_judged = 0;"]
    for step, (label, asserted, length) in enumerate(STEPS):
        for domain, pin in RESETS.items():
            lines.append(f"    {pin} = {0 if domain in asserted else 1};")
        lines.append(f"    core_judged = {0 if asserted == set(RESETS) else 1};")
        lines.append(f"    #{SETTLE_NS};")
        lines.append("    unknown = 0;")
        lines.append("    wrong = 0;")
        lines.append("    judging = 1;")
        lines.append(f"    #{length - SETTLE_NS};")
        lines.append("    judging = 0;")
        for index, name in enumerate(checked):
            lines.append(f"    $display(\"WINDOW {step} {name} %b %b\", unknown[{index}], wrong[{index}]);")
    lines += ["    $display(\"WINDOW END\");", "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def plant_fault(files, work):
    # A lost reset: px_sof keeps its value through reset and starts unknown.
    copy = work / "fault_rtl"
    copy.mkdir(exist_ok=True)
    planted = []
    for path in files:
        text = (ROOT / path).read_text()
        if Path(path).name == "pfe_output.sv" and "px_sof <= 1'b0;" in text:
            text = text.replace("px_sof <= 1'b0;", "px_sof <= px_sof;", 1)
            planted.append(path)
        (copy / Path(path).name).write_text(text)
    return [str(copy / Path(path).name) for path in files], planted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build/verify/reset_xcheck"))
    parser.add_argument("--fault", action="store_true",
                        help="drop the reset of px_sof in a copy of the RTL, to show a failing run")
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    results = []

    def report(ok, text):
        ok = bool(ok)
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        return ok

    def finish():
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        sys.exit(0 if all(results) else 1)

    # SOURCES AND TOOLS
    if not report(all(shutil.which(tool) for tool in ("iverilog", "vvp")), "tools iverilog and vvp found"):
        finish()
    try:
        design = json.loads((ROOT / "design.json").read_text())
        files = design["files"]
        models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/models").glob("*.sv"))
        missing = [path for path in files + models if not (ROOT / path).is_file()]
        if not report(design["top"] == "munia_pfe" and not missing and models,
                      f"sources: {len(files)} RTL files from design.json, {len(models)} macro models"
                      + (f", missing {missing}" if missing else "")):
            finish()
    except (OSError, KeyError, ValueError) as error:
        report(False, f"design.json: {error}")
        finish()

    if options.fault:
        files, planted = plant_fault(files, work)
        if not planted:
            report(False, "fault not planted: the reset of px_sof was not found in pfe_output.sv")
            finish()
        print(f"note: fault planted in {work / 'fault_rtl'}: px_sof keeps its value in reset")

    # KIT CELLS
    rtl_text = "".join((ROOT / path).read_text() if not Path(path).is_absolute() else Path(path).read_text()
                       for path in files)
    kit = sorted(set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", rtl_text)))
    cells_path = work / "cells.v"
    try:
        liberty_cells.write_models(kit, cells_path)
        report(True, f"kit cell models from Liberty: {', '.join(kit)}")
    except (OSError, liberty_cells.CellError) as error:
        report(False, f"kit cell models: {error}")
        finish()

    # PORTS
    top = rtl_text[rtl_text.index("module munia_pfe"):]
    top = top[:top.index(");")]
    ports = [(direction, width or "", name) for direction, width, name in
             re.findall(r"\b(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", top)]
    names = {name for _, _, name in ports}
    checked = {**CONTROL, **DATA}
    absent = sorted(set(checked) - names)
    if not report(not absent and all(pin in names for pin in list(RESETS.values()) + list(CLOCKS)),
                  "ports of munia_pfe read" + (f", missing {absent}" if absent else "")):
        finish()

    # SIMULATION
    bench = work / "reset_xcheck_bench.sv"
    bench.write_text(bench_text(ports, checked))
    binary = work / "reset_xcheck.vvp"
    result = run_tool(["iverilog", "-g2012", "-o", str(binary), "-s", "reset_xcheck_bench", str(bench),
                       str(cells_path), *models, *files], work / "compile.log")
    if not report(result.returncode == 0, f"compiled with iverilog -g2012 ({work / 'compile.log'})"):
        finish()
    result = run_tool(["vvp", "-n", str(binary)], work / "simulate.log")
    windows = {}
    for line in result.stdout.splitlines():
        match = re.match(r"WINDOW (\d+) (\w+) ([01x]) ([01x])$", line)
        if match:
            windows[(int(match.group(1)), match.group(2))] = (match.group(3), match.group(4))
    ended = "WINDOW END" in result.stdout
    if not report(result.returncode == 0 and ended and len(windows) == len(STEPS) * len(checked),
                  f"simulated {sum(length for _, _, length in STEPS)} ns ({work / 'simulate.log'})"):
        finish()

    # RESULTS
    for step, (label, asserted, _) in enumerate(STEPS):
        for name, (domain, value) in checked.items():
            unknown, wrong = windows[(step, name)]
            core_off = asserted == set(RESETS) and name in CORE_REGISTERS
            if core_off:
                if unknown != "0":
                    print(f"note: {label}: {name} is unknown; the core clock is off until a reset is released")
                continue
            in_reset = domain in asserted
            if name in DATA and not in_reset:
                continue
            text = f"{label}: {name} known" + (f" and {value} (in reset)" if in_reset else "")
            report(unknown == "0" and wrong == "0", text)
    print(f"note: left out outside reset: {', '.join(DATA)}; the interface specification gives them "
          f"a value only in reset and while m_axi_arvalid or px_valid is 1")
    finish()


if __name__ == "__main__":
    main()
