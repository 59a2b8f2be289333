#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty_cells

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = ["tb/models/fakeram7_256x256.sv", "tb/models/fakeregfile_128x64.sv"]
BENCH_FILES = ["tb/pfe_apb_master.sv", "tb/pfe_axi_memory.sv", "tb/munia_pfe_tb.sv",
               "scripts/mode_power_window.sv"]
SCAN_FILES = ["scripts/mode_power_scan.sv"]
FLAG_FUNC_HI = 0x1
SCAN_CYCLES = 400

# Sign-off's power check asks for the same share. Below it, OpenSTA's default activity, which is a
# guess, sets a visible part of the figure.
MIN_ANNOTATED = 0.95

# Simulation and power runs: name, SDC mode, bench, plusargs and options
RUNS = {
    "func_hi": {"mode": "func_hi", "bench": "functional", "test": "workload", "case": "workload",
                "source": "disp"},
    "func_lo": {"mode": "func_lo", "bench": "functional", "test": "workload", "case": "workload",
                "source": "lp", "clear_func_hi": True},
    "func_lo_test_lo": {"mode": "func_lo", "bench": "functional", "test": "lo", "case": "basic",
                        "source": "lp"},
    "scan_shift": {"mode": "scan_shift", "bench": "scan"},
    "func_hi_whole_run": {"mode": "func_hi", "bench": "functional", "test": "workload", "whole_run": True},
}
DEFAULT_RUNS = ["func_hi", "func_lo", "func_lo_test_lo", "scan_shift"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]

failures = []
windows = {}


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def run_logged(command, log, cwd=ROOT, env=None, timeout=3600):
    with open(log, "w") as handle:
        handle.write(" ".join(str(word) for word in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(word) for word in command], cwd=cwd, env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            return False
    return result.returncode == 0


def case_words(folder):
    words = []
    for line in (folder / "info.hex").read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


# CELL MODELS
def write_cell_models(netlist, path):
    text = netlist.read_text()
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text, re.M))
    liberty_cells.write_models(sorted(masters), path)
    return len(masters)


# SIMULATOR BUILDS
# A build is kept while its command and every input file are unchanged. Unoptimized C++ keeps the
# one-job build near 20 minutes, and a window still simulates in about a minute.
def build(name, files, build_folder):
    objects = build_folder / f"obj_{name}"
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-assign", "unique",
               "--x-initial", "unique", "-j", "1", "--build-jobs", "1",
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               "--Mdir", objects, "--prefix", "Vbench", "-o", "bench", *files]
    digest = hashlib.sha256(" ".join(str(word) for word in command).encode())
    for path in files:
        digest.update(Path(path).read_bytes())
    stamp = objects / "inputs.sha256"
    binary = objects / "bench"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"build {name}: unchanged, kept ({binary})")
        return binary
    if objects.exists():
        shutil.rmtree(objects)
    log = build_folder / f"build_{name}.log"
    print(f"build {name}: verilator and make, one job ({log})")
    if not run_logged(command, log, timeout=7200) or not binary.is_file():
        fail(f"build {name} ({log})")
        return None
    stamp.write_text(digest.hexdigest())
    return binary


# CASES FOR THE FUNC_LO WORKLOAD
# The bench has no func_lo workload. Its workload run switches to func_hi only when the case
# flag asks for it, so a copy of the cases with that flag cleared runs the same frames on clk_lp.
def func_lo_cases(folder):
    cases = folder / "tests/cases"
    if cases.exists():
        shutil.rmtree(cases)
    cases.mkdir(parents=True)
    for source in sorted((ROOT / "tests/cases").iterdir()):
        if source.name != "workload":
            (cases / source.name).symlink_to(source)
            continue
        (cases / source.name).mkdir()
        for item in source.iterdir():
            if item.name != "info.hex":
                (cases / source.name / item.name).symlink_to(item)
        lines = (source / "info.hex").read_text().splitlines()
        index = -1
        for number, line in enumerate(list(lines)):
            if line.split("//")[0].strip():
                index += 1
                if index == 5:
                    lines[number] = f"{int(line, 16) & ~FLAG_FUNC_HI:08X}"
        (cases / source.name / "info.hex").write_text("\n".join(lines) + "\n")


# SIMULATION
def simulate(name, run, binaries, folder):
    vcd = folder / "activity.vcd"
    vcd.unlink(missing_ok=True)
    cwd = ROOT
    plusargs = ["+verilator+seed+1", "+verilator+rand+reset+2", f"+power_vcd={vcd}"]
    if run["bench"] == "scan":
        plusargs += [f"+power_cycles={SCAN_CYCLES}"]
    else:
        plusargs += [f"+test={run['test']}"]
        if run.get("whole_run"):
            plusargs += ["+power_frame=0"]
        else:
            pairs = case_words(ROOT / "tests/cases" / run["case"])[1]
            plusargs += ["+power_frame=1", f"+power_pairs={pairs}", f"+power_source={run['source']}"]
        if run.get("clear_func_hi"):
            func_lo_cases(folder)
            cwd = folder
    log = folder / "simulate.log"
    print(f"{name}: simulating ({log})")
    ok = run_logged([binaries[run["bench"]], *plusargs], log, cwd=cwd, timeout=3600)
    text = log.read_text()
    window = re.search(r"POWER WINDOW (.*)", text)
    errors = re.search(r"bench errors (\d+)", text)
    if not ok or not window:
        fail(f"{name}: simulation did not reach the end of its window ({log})")
        return None
    if run.get("whole_run") and "BENCH PASS" not in text:
        fail(f"{name}: the bench did not pass ({log})")
        return None
    if errors and int(errors.group(1)):
        fail(f"{name}: the bench counted {errors.group(1)} errors up to the window's end ({log})")
        return None
    print(f"{name}: window {window.group(1)}")
    windows[name] = window.group(1)
    return vcd


# POWER
def power(name, run, vcd, options, folder):
    scope = "mode_power_scan/dut" if run["bench"] == "scan" else "munia_pfe_tb/dut"
    env = dict(os.environ, POWER_MODE=run["mode"], POWER_OUT=str(folder), POWER_ODB=str(options.odb),
               POWER_SPEF=str(options.spef), POWER_VCD=str(vcd), POWER_SCOPE=scope,
               POWER_MIN_ANNOTATED=str(MIN_ANNOTATED))
    log = folder / "power.log"
    report = folder / "power.rpt"
    report.unlink(missing_ok=True)
    print(f"{name}: OpenSTA on {vcd} ({log})")
    ok = run_logged(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                     ROOT / "scripts/mode_power.tcl"], log, env=env)
    text = log.read_text()
    annotated = re.search(r"ANNOTATED (\d+) of (\d+) pins", text)
    if annotated:
        print(f"{name}: {annotated.group(0)}")
    if not ok or not annotated or not report.is_file():
        fail(f"{name}: power not computed ({log})")
        return None
    figures = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if words and words[0] in GROUPS and len(words) >= 5 and words[0] not in figures:
            figures[words[0]] = [1000.0 * float(word) for word in words[1:5]]
    if "Total" not in figures:
        fail(f"{name}: no total in {report}")
        return None
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", help="routed database folder with 6_final.odb and 6_final.v")
    parser.add_argument("build", help="folder for the simulator builds, activity files and reports")
    parser.add_argument("--spef", help="TT parasitics (default: 6_final.spef in the results folder)")
    parser.add_argument("--runs", nargs="+", choices=sorted(RUNS), default=DEFAULT_RUNS)
    parser.add_argument("--vcd", action="append", default=[], metavar="RUN=FILE",
                        help="take the activity of RUN from FILE instead of simulating it")
    options = parser.parse_args()

    results = Path(options.results).resolve()
    build_folder = Path(options.build).resolve()
    build_folder.mkdir(parents=True, exist_ok=True)
    options.odb = results / "6_final.odb"
    options.spef = Path(options.spef).resolve() if options.spef else results / "6_final.spef"
    netlist = results / "6_final.v"
    given = dict(item.split("=", 1) for item in options.vcd)

    # TOOLS AND INPUTS
    missing = [tool for tool in ("verilator", "make", "openroad") if not shutil.which(tool)]
    if missing:
        fail(f"tools not found: {' '.join(missing)}")
    for path in (options.odb, options.spef, netlist):
        if not path.is_file():
            fail(f"no file {path}")
    if failures:
        return 1

    # SIMULATORS
    binaries = {}
    needed = {RUNS[name]["bench"] for name in options.runs if name not in given}
    if needed:
        cells = build_folder / "cells.v"
        try:
            count = write_cell_models(netlist, cells)
            print(f"cell models: {count} kit cells from Liberty ({cells})")
        except (OSError, liberty_cells.CellError) as error:
            fail(f"cell models: {error}")
            return 1
        common = [cells, *[ROOT / path for path in MACRO_MODELS], netlist]
        if "functional" in needed:
            binaries["functional"] = build("functional", common + [ROOT / path for path in BENCH_FILES],
                                           build_folder)
        if "scan" in needed:
            binaries["scan"] = build("scan", common + [ROOT / path for path in SCAN_FILES], build_folder)

    # RUNS
    table = {}
    for name in options.runs:
        run = RUNS[name]
        folder = build_folder / name
        folder.mkdir(exist_ok=True)
        if name in given:
            vcd = Path(given[name]).resolve()
            print(f"{name}: activity from {vcd}")
            if not vcd.is_file():
                fail(f"{name}: no activity file {vcd}")
                continue
        elif binaries.get(run["bench"]):
            vcd = simulate(name, run, binaries, folder)
        else:
            continue
        if vcd is None:
            continue
        figures = power(name, run, vcd, options, folder)
        if figures:
            table[name] = figures

    # SUMMARY
    lines = [f"{'run':<18} {'mode':<11} {'total':>8} {'internal':>9} {'switching':>10} {'leakage':>8} "
             f"{'macro':>8} {'clock':>8} {'sequential':>11} {'combin.':>8}  (mW, TT)"]
    for name, figures in table.items():
        internal, switching, leakage, total = figures["Total"]
        group = {key: figures.get(key, [0, 0, 0, 0])[3] for key in GROUPS}
        lines.append(f"{name:<18} {RUNS[name]['mode']:<11} {total:8.2f} {internal:9.2f} {switching:10.2f} "
                     f"{leakage:8.2f} {group['Macro']:8.2f} {group['Clock']:8.2f} {group['Sequential']:11.2f} "
                     f"{group['Combinational']:8.2f}")
    lines += [f"{name}: {text}" for name, text in windows.items()]
    summary = build_folder / "mode_power.txt"
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{len(table)} runs measured, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
