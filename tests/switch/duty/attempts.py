#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(PROJECT / "tests" / "switch"))
import routed_switch as cut  # noqa: E402

S = "_ASAP7_75t_"
HALF = 454.5
OR3 = "u_clock_switch.u_clock_or.g_or3.u_or"
GATES = {leg: f"u_clock_switch.u_gate_{leg}.u_icg" for leg in ("disp", "lp", "test")}
GATED = {leg: f"u_clock_switch.{leg}_gated" for leg in ("disp", "lp", "test")}
OR3_PINS = {"A": "disp", "B": "lp", "C": "test"}
SHORT_NET_CAP = 0.0003  # pF, the lumped wire of a net between two abutted cells

# ATTEMPTS
# Each replaces the OR3 of the switch in place, and the routed wires of the legs and of clk_core
# keep their parasitics. A4 is the closest all-SLVT chain among the NOR3 and NAND3 sizes timed as
# small netlists with the routed loads.
ATTEMPTS = {
    "A0": dict(kind="or3", text="ICGx2 SL, OR3x2 SL (routed)"),
    "A1": dict(kind="nor3", nor="NOR3x1" + S + "R", inverter="INVx2" + S + "SL",
               text="ICGx2 SL, NOR3x1 R, INVx2 SL"),
    "A2": dict(kind="nor3", gate="ICGx3" + S + "SL", nor="NOR3x2" + S + "SL", inverter="INVx4" + S + "SL",
               text="ICGx3 SL, NOR3x2 SL, INVx4 SL"),
    "A3": dict(kind="nand3", gate="ICGx3" + S + "SL", inverter="INVx4" + S + "SL", nand="NAND3x2" + S + "SL",
               text="ICGx3 SL, INVx4 SL per leg, NAND3x2 SL"),
    "A4": dict(kind="nor3", gate="ICGx3" + S + "SL", nor="NOR3x1" + S + "SL", inverter="INVx2" + S + "SL",
               text="ICGx3 SL, NOR3x1 SL, INVx2 SL"),
}


def fail(text):
    sys.exit(f"attempts: {text}")


# New cells, the short nets between them, and the pin where each routed OR3 wire now ends
def cells_of(attempt):
    kind = attempt["kind"]
    if kind == "or3":
        return [], [], {}
    if kind == "nor3":
        nor = "u_clock_switch.u_clock_or.g_nor3.u_nor"
        inverter = "u_clock_switch.u_clock_or.g_nor3.u_inverter"
        middle = "u_clock_switch.u_clock_or.clk_core_n"
        cells = [(nor, attempt["nor"], {"A": GATED["disp"], "B": GATED["lp"], "C": GATED["test"], "Y": middle}),
                 (inverter, attempt["inverter"], {"A": middle, "Y": "clk_core"})]
        nets = [(middle, (nor, "Y"), [(inverter, "A")])]
        pins = {"A": (nor, "A"), "B": (nor, "B"), "C": (nor, "C"), "Y": (inverter, "Y")}
        return cells, nets, pins
    nand = "u_clock_switch.u_clock_or.g_nand3.u_nand"
    cells = []
    nets = []
    pins = {"Y": (nand, "Y")}
    nand_pins = {}
    for pin, leg in OR3_PINS.items():
        inverter = f"u_clock_switch.u_clock_or.g_nand3.u_inverter_{leg}"
        middle = f"u_clock_switch.u_clock_or.{leg}_gated_n"
        cells.append((inverter, attempt["inverter"], {"A": GATED[leg], "Y": middle}))
        nets.append((middle, (inverter, "Y"), [(nand, pin)]))
        pins[pin] = (inverter, "A")
        nand_pins[pin] = middle
    cells.append((nand, attempt["nand"], {**nand_pins, "Y": "clk_core"}))
    return cells, nets, pins


def escaped(name):
    return "\\" + name + " "


# NETLIST
def write_netlist(source, target, attempt):
    text = source.read_text()
    cells, nets, _ = cells_of(attempt)
    statement = re.compile(r"^ OR3x2" + S + r"SL \\" + re.escape(OR3) + r"\s+\((.*?)\);\n", re.M | re.S)
    found = statement.findall(text)
    if len(found) != 1:
        fail(f"{source}: {len(found)} instances of {OR3}")
    connections = dict(re.findall(r"\.(\w+)\(\\?(\S+)\s*\)", found[0]))
    expected = {pin: GATED[leg] for pin, leg in OR3_PINS.items()}
    expected["Y"] = "clk_core"
    if connections != expected:
        fail(f"{OR3} connects {connections}, expected {expected}")
    if not cells:
        target.write_text(text)
        return

    lines = []
    for name, master, pins in cells:
        connected = ",\n    ".join(f".{pin}({escaped(net) if '.' in net else net})" for pin, net in pins.items())
        lines.append(f" {master} {escaped(name)} ({connected});\n")
    text = statement.sub(lambda match: "".join(lines), text)

    declaration = f" wire {escaped(GATED['disp'])};\n"
    if text.count(declaration) != 1:
        fail(f"no single declaration of {GATED['disp']}")
    text = text.replace(declaration, declaration + "".join(f" wire {escaped(net)};\n" for net, _, _ in nets))

    if "gate" in attempt:
        for gate in GATES.values():
            old = f" ICGx2{S}SL {escaped(gate)}"
            if text.count(old) != 1:
                fail(f"no single ICGx2 at {gate}")
            text = text.replace(old, f" {attempt['gate']} {escaped(gate)}")
    target.write_text(text)


# PARASITICS
def spef_name(name):
    return re.sub(r"([.\[\]/:])", r"\\\1", name)


def write_spef(source, target, attempt):
    cells, nets, pins = cells_of(attempt)
    masters = {name: master for name, master, _ in cells}
    indices = {}
    wanted = {spef_name(OR3): OR3, **{spef_name(gate): gate for gate in GATES.values()}}
    last = 0
    with open(source) as spef, open(target, "w") as out:
        section = "header"
        for line in spef:
            if section == "header" and line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*PORTS"):
                for index, name in enumerate([name for name, _, _ in cells] + [net for net, _, _ in nets], last + 1):
                    indices[name] = index
                    out.write(f"*{index} {spef_name(name)}\n")
                out.write("\n")
                section = "body"
                missing = set(wanted.values()) - set(indices)
                if missing:
                    fail(f"{source} has no name for {sorted(missing)}")
                remap = {f"*{indices[OR3]}:{pin}": f"*{indices[cell]}:{new_pin}"
                         for pin, (cell, new_pin) in pins.items()}
                masters_by_pin = {f"*{indices[OR3]}:{pin}": masters[cell] for pin, (cell, _) in pins.items()}
                gate_pins = tuple(f"*{indices[gate]}:" for gate in GATES.values())
                or3_token = f"*{indices[OR3]}:"
            elif section == "map" and line.startswith("*"):
                index, _, name = line.rstrip("\n").partition(" ")
                last = max(last, int(index[1:]))
                if name in wanted:
                    indices[wanted[name]] = int(index[1:])
            elif section == "body" and cells:
                if or3_token in line:
                    for old, new in remap.items():
                        if line.startswith("*I ") and old + " " in line:
                            line = line.replace(f"*D OR3x2{S}SL", f"*D {masters_by_pin[old]}")
                        line = re.sub(re.escape(old) + r"(?=\s)", new, line)
                if "gate" in attempt and line.startswith("*I ") and line.split()[1].startswith(gate_pins):
                    line = line.replace(f"*D ICGx2{S}SL", f"*D {attempt['gate']}")
            out.write(line)

        # Short nets between abutted cells: one lumped capacitance and a nominal 1 ohm
        for net, (driver, driver_pin), loads in nets:
            out.write(f"\n*D_NET *{indices[net]} {SHORT_NET_CAP}\n*CONN\n")
            out.write(f"*I *{indices[driver]}:{driver_pin} O *D {masters[driver]}\n")
            for load, load_pin in loads:
                out.write(f"*I *{indices[load]}:{load_pin} I *D {masters[load]}\n")
            out.write(f"*CAP\n1 *{indices[driver]}:{driver_pin} {SHORT_NET_CAP}\n*RES\n")
            for count, (load, load_pin) in enumerate(loads, 1):
                out.write(f"{count} *{indices[driver]}:{driver_pin} *{indices[load]}:{load_pin} 1\n")
            out.write("*END\n")
    if cells and section != "body":
        fail(f"{source} has no name map")


# TIMING AND SDF
def run_timing(work, netlist, spef, results, settings, threads):
    figures = {}
    for corner in ("slow", "fast"):
        environment = dict(os.environ, FLOW_SETTINGS=str(settings), FINAL_RESULTS=str(results), SDF_CORNER=corner,
                           ATTEMPT_NETLIST=str(netlist), ATTEMPT_SPEF=str(spef), ATTEMPT_OUT=str(work))
        log = work / f"{corner}.timing.log"
        with open(log, "w") as output:
            status = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit",
                                     str(PROJECT / "tests/switch/duty/attempt_timing.tcl")],
                                    stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
        text = log.read_text()
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        if status or errors or not (work / f"{corner}_digits3.sdf").is_file():
            fail(f"{log}: timing failed {errors[:3]}")
        for derate, point, rise, fall, rise_slew, fall_slew in re.findall(
                r"^ARRIVAL (\w+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
            figures[(corner, derate, point)] = tuple(float(value) for value in (rise, fall, rise_slew, fall_slew))
        warnings = sorted({line for line in text.splitlines()
                           if line.startswith("Warning") and "timing group from output port" not in line})
        (work / f"{corner}.warnings").write_text("\n".join(warnings) + "\n")
    return figures


# SWITCH CUT
INVERTING = re.compile(r"^(INV|NOR|NAND|AOI|OAI)")


# Whole femtoseconds per arc, as Icarus applies them, along the one path through the leg's gate
def leg_latency(delays, masters, port, gate, output):
    loads = {}
    for (driver, load), values in delays.wires.items():
        loads.setdefault(driver, []).append((load, values))
    arcs = {}
    for (cell, source, sink), values in delays.paths.items():
        arcs.setdefault(f"{cell}.{source}", []).append((f"{cell}.{sink}", values))

    found = []

    def walk(node, trail, through_gate):
        if node == output:
            if through_gate:
                found.append(trail)
            return
        for load, values in loads.get(node, []):
            cell = load.rpartition(".")[0]
            sequential = cut.SEQUENTIAL.match(masters.get(cell, ""))
            if sequential and cell != gate:
                continue
            for sink, arc in arcs.get(load, []):
                if sequential and not (load.endswith(".CLK") and sink.endswith(".GCLK")):
                    continue
                if any(step[0] == sink for step in trail):
                    continue
                walk(sink, trail + [(sink, values, arc, bool(INVERTING.match(masters[cell])))],
                     through_gate or cell == gate)

    walk(port, [], False)
    if len(found) != 1:
        fail(f"{len(found)} paths from {port} through {gate} to {output}")
    latency = []
    for start in (0, 1):
        edge = start
        total = 0
        for _, wire, arc, inverting in found[0]:
            total += round(wire[edge] * 1000)
            if inverting:
                edge = 1 - edge
            total += round(arc[edge] * 1000)
        latency.append(total)
    return latency, [step[0] for step in found[0]]


def cut_switch(netlist, kit, out, sdfs):
    out.mkdir(parents=True, exist_ok=True)
    primitives, modules = cut.read_kit(kit)
    instances = cut.read_netlist(netlist)
    cone, boundary = cut.extract_cone(instances, modules)
    cut.write_switch(out / "pfe_clock_switch_routed.v", instances, cone, boundary)
    cut.write_models(out / "cells.v", primitives, modules, {instances[name][0] for name in cone})
    select_net, (select_flop, select_pin) = cut.check_boundary(boundary)
    masters = {cut.plain_name(name): instances[name][0] for name in cone}
    drivers = [name for name in cone if any(net == "clk_core" and pin == "Y"
                                            for pin, net in instances[name][1].items())]
    if len(drivers) != 1:
        fail(f"clk_core has drivers {drivers}")
    output = f"{cut.plain_name(drivers[0])}.Y"
    report = {"cells": len(cone), "output": drivers[0]}

    for label, (file, column) in sdfs.items():
        unannotated = Path(file).parent / (label.partition("_")[0] + ".unannotated")
        for line in unannotated.read_text().splitlines():
            name = cut.unescape(line.strip())
            if line.startswith(" ") and (name.rpartition("/")[0] in cone or name in cut.SOURCES + cut.RESETS):
                fail(f"{label}: the switch's net at {name} has no parasitics")
        switch_sdf = out / f"switch_{label}.sdf"
        delays = cut.write_sdf(Path(file), switch_sdf, cone, set(cut.SOURCES + cut.RESETS),
                               {f"{select_flop}.{select_pin}": select_net}, column)

        # Icarus keeps whole femtoseconds, so the wires are written rounded as the latency counts them
        lines = switch_sdf.read_text().splitlines()
        for number, line in enumerate(lines):
            if "(INTERCONNECT" in line:
                lines[number] = re.sub(r"\((-?[\d.]+):[-\d.]+:[-\d.]+\)",
                                       lambda match: "({0}:{0}:{0})".format(f"{round(float(match.group(1)))}.000"), line)
        switch_sdf.write_text("\n".join(lines) + "\n")

        arguments = []
        for leg, port in (("disp", "clk_disp"), ("lp", "clk_lp"), ("test", "clk_test")):
            (rise, fall), path = leg_latency(delays, masters, port, cut.plain_name(GATES[leg]), output)
            arguments += [f"+{leg}_rise_fs={rise}", f"+{leg}_fall_fs={fall}"]
            report[(label, leg)] = (rise, fall, path)
        (out / f"latency_{label}.args").write_text(" ".join(arguments) + "\n")
        report[(label, "counts")] = delays.counts
    return report


# BENCH
def run_bench(work, switch, labels, seeds):
    vvp = work / "switch.vvp"
    compile_log = work / "switch.compile.log"
    with open(compile_log, "w") as output:
        status = subprocess.run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-o", str(vvp), "-s", "switch_tb",
                                 str(PROJECT / "tests/switch/switch_tb.sv"), str(switch / "pfe_clock_switch_routed.v"),
                                 str(switch / "cells.v")], stdout=output, stderr=subprocess.STDOUT).returncode
    if status:
        fail(f"compile failed, see {compile_log}")

    # The run without delays checks the new cells' function in the same bench.
    runs = {}
    for label in ["no_delay"] + list(labels):
        for seed in seeds:
            log = work / f"bench_{label}_seed{seed}.log"
            arguments = [f"+seed={seed}"]
            if label != "no_delay":
                arguments += [f"+sdf={switch / f'switch_{label}.sdf'}"]
                arguments += (switch / f"latency_{label}.args").read_text().split()
            with open(log, "w") as output:
                subprocess.run(["vvp", "-n", str(vvp)] + arguments, stdout=output, stderr=subprocess.STDOUT)
            text = log.read_text()
            shortest = re.search(r"^SHORTEST PULSES: high (\d+) fs, low (\d+) fs, (\d+) pulses under", text, re.M)
            verdict = re.findall(r"^SWITCH TEST (PASS|FAIL)(.*)$", text, re.M)
            runs[(label, seed)] = dict(
                pulses=[int(value) for value in shortest.groups()] if shortest else None,
                errors=re.findall(r"^(?:SDF )?ERROR.*$", text, re.M),
                verdict="".join(verdict[-1]) if verdict else "no verdict")
    return runs


# REPORT
def report_lines(name, attempt, figures, baseline, report, runs, seeds):
    lines = [f"{name}: {attempt['text']}, output cell {report['output']}"]
    for corner in ("slow", "fast"):
        for derate in ("plain", "derated"):
            points = {point: value for (found_corner, found_derate, point), value in figures.items()
                      if (found_corner, found_derate) == (corner, derate)}
            output = [value for point, value in points.items() if point.startswith("u_clock_switch.u_clock_or.")]
            rise, fall, rise_slew, fall_slew = output[0]
            root = points["core_root_buffer/Y"][0]
            text = (f"  timing {corner} {derate:7s} port to mux output rise {rise:7.3f} fall {fall:7.3f}"
                    f"  high {HALF + fall - rise:7.3f} low {HALF - fall + rise:7.3f}"
                    f"  slew {rise_slew:.2f}/{fall_slew:.2f}  root buffer output rise {root:7.3f}")
            if baseline:
                text += f" ({root - baseline[(corner, derate, 'core_root_buffer/Y')][0]:+.3f})"
            lines.append(text)
    for label in ["no_delay"] + sorted(label for label in {key[0] for key in report if isinstance(key, tuple)}):
        text = f"  bench {label:13s}"
        if label != "no_delay":
            rise, fall, _ = report[(label, "disp")]
            text += f" clk_disp to clk_core rise {rise / 1000:7.3f} fall {fall / 1000:7.3f}"
        lines.append(text)
        for seed in seeds:
            run = runs[(label, seed)]
            pulses = "no pulse figures"
            if run["pulses"]:
                high, low, short = run["pulses"]
                pulses = f"shortest high {high / 1000:.3f} ps, low {low / 1000:.3f} ps, {short} short"
            lines.append(f"    seed {seed}: {pulses}, {len(run['errors'])} errors, {run['verdict'].strip()}")
            lines += [f"      {error}" for error in run["errors"][:3]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--attempt", action="append", choices=sorted(ATTEMPTS))
    parser.add_argument("--seed", action="append", type=int)
    options = parser.parse_args()
    names = options.attempt or sorted(ATTEMPTS)
    seeds = options.seed or [1, 2]

    results = Path(os.environ.get("FINAL_RESULTS", PROJECT / "build/flow/results/asap7/munia_pfe/eco"))
    settings = Path(os.environ.get("FLOW_SETTINGS", PROJECT / "build/flow/objects/asap7/munia_pfe/base/vars.tcl"))
    build = Path(os.environ.get("DUTY_BUILD", PROJECT / "build/switch_duty"))
    threads = int(os.environ.get("DUTY_THREADS", "2"))
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME must point at OpenROAD-flow-scripts")
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    for needed in (results / "6_final.v", results / "6_final.spef", results / "6_final.sdc", settings, kit):
        if not needed.exists():
            fail(f"missing {needed}")

    # The baseline always runs first, as the reference of the insertion change.
    baseline = None
    lines = []
    for name in ["A0"] + [name for name in names if name != "A0"]:
        attempt = ATTEMPTS[name]
        work = build / name
        work.mkdir(parents=True, exist_ok=True)
        if attempt["kind"] == "or3":
            netlist = results / "6_final.v"
            spef = results / "6_final.spef"
        else:
            netlist = work / "6_final.v"
            spef = work / "6_final.spef"
            write_netlist(results / "6_final.v", netlist, attempt)
            write_spef(results / "6_final.spef", spef, attempt)
        figures = run_timing(work, netlist, spef, results, settings, threads)
        sdfs = {f"{corner}_digits{digits}": (str(work / f"{corner}_digits{digits}.sdf"), 2 if corner == "slow" else 0)
                for corner in ("slow", "fast") for digits in (3, 5)}
        report = cut_switch(netlist, kit, work / "switch", sdfs)
        runs = run_bench(work, work / "switch", sdfs, seeds)
        if name == "A0":
            baseline = figures
        if name not in names:
            continue
        found = report_lines(name, attempt, figures, None if name == "A0" else baseline, report, runs, seeds)
        print("\n".join(found), flush=True)
        lines += found
    (build / "summary.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
