#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[3]
LIB = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
VT_FILES = {
    "SS": ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
           "SEQ_{vt}_SS_nldm_220123.lib", "SIMPLE_{vt}_SS_nldm_211120.lib.gz"],
    "TT": ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
           "SEQ_{vt}_TT_nldm_220123.lib", "SIMPLE_{vt}_TT_nldm_211120.lib.gz"],
    "FF": ["AO_{vt}_FF_nldm_211120.lib.gz", "INVBUF_{vt}_FF_nldm_220122.lib.gz", "OA_{vt}_FF_nldm_211120.lib.gz",
           "SEQ_{vt}_FF_nldm_220123.lib", "SIMPLE_{vt}_FF_nldm_211120.lib.gz"],
}
SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
HALF = 454.5
# Wire capacitance of the routed nets (fF), from report_net on the final database
WIRE = {"port": 0.720, "pb": 1.328, "gclk": 0.543, "mid": 0.300, "out": 0.808, "root": 0.932}


def cell(name, vt):
    return f"{name}_ASAP7_75t_{vt}"


def chain_verilog(i, c):
    """c: dict pb, icg, mux (kind, cells)."""
    lines = []
    n = lambda s: f"{s}_{i}"
    lines.append(f"  {c['pb']} pb_{i} (.A(p_{i}), .Y({n('n1')}));")
    for k in range(4):
        lines.append(f"  DFFASRHQNx1_ASAP7_75t_L ff_{i}_{k} (.CLK({n('n1')}), .D(dz), .RESETN(one), .SETN(one), .QN());")
    lines.append(f"  {c['icg']} icg_{i} (.CLK({n('n1')}), .ENA(en), .SE(zero), .GCLK({n('g')}));")
    kind = c["kind"]
    m = c["mux"]
    if kind == "or3":
        lines.append(f"  {m[0]} mux_{i} (.A({n('g')}), .B(zero), .C(zero), .Y({n('o')}));")
    elif kind == "or3b":
        lines.append(f"  {m[0]} mux_{i} (.A(zero), .B({n('g')}), .C(zero), .Y({n('o')}));")
    elif kind == "ao222":
        lines.append(f"  {m[0]} mux_{i} (.A1({n('g')}), .A2(one), .B1(zero), .B2(one), .C1(zero), .C2(one), .Y({n('o')}));")
    elif kind == "oa31":
        lines.append(f"  {m[0]} mux_{i} (.A1({n('g')}), .A2(zero), .A3(zero), .B(one), .Y({n('o')}));")
    elif kind == "nor3_inv":
        pin = c.get("pin", "A")
        lines.append(f"  {m[0]} mux_{i} (.{pin}({n('g')}), " + ", ".join(f".{p}(zero)" for p in "ABC" if p != pin) + f", .Y({n('x')}));")
        lines.append(f"  {m[1]} out_{i} (.A({n('x')}), .Y({n('o')}));")
    elif kind == "inv_nand3":
        lines.append(f"  {m[0]} leg_{i} (.A({n('g')}), .Y({n('x')}));")
        pin = c.get("pin", "A")
        lines.append(f"  {m[1]} mux_{i} (.{pin}({n('x')}), " + ", ".join(f".{p}(one)" for p in "ABC" if p != pin) + f", .Y({n('o')}));")
    elif kind == "or3_and2":
        lines.append(f"  {m[0]} mux_{i} (.A({n('g')}), .B(zero), .C(zero), .Y({n('x')}));")
        lines.append(f"  {m[1]} out_{i} (.A({n('x')}), .B(one), .Y({n('o')}));")
    elif kind == "nor3_root":
        lines.append(f"  {m[0]} mux_{i} (.{c.get('pin', 'A')}({n('g')}), " + ", ".join(f".{p}(zero)" for p in "ABC" if p != c.get('pin', 'A')) + f", .Y({n('x')}));")
        lines.append(f"  {m[1]} out_{i} (.A({n('x')}), .Y({n('t')}));")
    elif kind == "nor3_inv_pin":
        lines.append(f"  {m[0]} mux_{i} (.{c['pin']}({n('g')}), " + ", ".join(f".{p}(zero)" for p in "ABC" if p != c['pin']) + f", .Y({n('x')}));")
        lines.append(f"  {m[1]} out_{i} (.A({n('x')}), .Y({n('o')}));")
    elif kind == "or3_pin":
        lines.append(f"  {m[0]} mux_{i} (.{c['pin']}({n('g')}), " + ", ".join(f".{p}(zero)" for p in "ABC" if p != c['pin']) + f", .Y({n('o')}));")
    else:
        raise ValueError(kind)
    if kind != "nor3_root":
        lines.append(f"  {c.get('root', 'BUFx16f_ASAP7_75t_SL')} root_{i} (.A({n('o')}), .Y({n('t')}));")
    for k in range(6):
        lines.append(f"  BUFx16f_ASAP7_75t_SL branch_{i}_{k} (.A({n('t')}), .Y());")
    return lines


def points(i, c):
    pts = [("port_buffer", f"pb_{i}/Y"), ("icg", f"icg_{i}/GCLK")]
    if c["kind"] == "nor3_root":
        return pts + [("mux_first", f"mux_{i}/Y"), ("mux", f"out_{i}/Y"), ("root", f"out_{i}/Y")]
    if c["kind"] in ("nor3_inv", "or3_and2", "nor3_inv_pin"):
        pts += [("mux_first", f"mux_{i}/Y"), ("mux", f"out_{i}/Y")]
    elif c["kind"] == "inv_nand3":
        pts += [("mux_first", f"leg_{i}/Y"), ("mux", f"mux_{i}/Y")]
    else:
        pts += [("mux", f"mux_{i}/Y")]
    pts += [("root", f"root_{i}/Y")]
    return pts


def run(chains, tag, corners=("SS", "TT", "FF")):
    work = PROJECT / "build" / "duty" / tag
    work.mkdir(parents=True, exist_ok=True)
    ports = [f"p_{i}" for i in range(len(chains))]
    v = ["module chains (" + ", ".join(ports + ["en", "zero", "one", "dz"]) + ");"]
    v += [f"  input {p};" for p in ports + ["en", "zero", "one", "dz"]]
    body = []
    wires = set()
    for i, c in enumerate(chains):
        body += chain_verilog(i, c)
    for line in body:
        for net in re.findall(r"\.\w+\((\w+_\d+)\)", line):
            if not net.startswith("p_"):
                wires.add(net)
    v += [f"  wire {w};" for w in sorted(wires)] + body + ["endmodule", ""]
    (work / "chains.v").write_text("\n".join(v))
    results = {}
    for corner in corners:
        mm = "min" if corner == "FF" else "max"
        t = []
        for vt in ("LVT", "RVT", "SLVT"):
            for f in VT_FILES[corner]:
                t.append(f"read_liberty {LIB}/asap7sc7p5t_{f.format(vt=vt)}")
        t += [f"read_verilog {work}/chains.v", "link_design chains", "set_cmd_units -time ps -capacitance fF",
              "set_case_analysis 0 [get_ports zero]", "set_case_analysis 1 [get_ports one]"]
        for i, c in enumerate(chains):
            t.append(f"create_clock -name c_{i} -period 909 [get_ports p_{i}]")
            nets = [("port", f"p_{i}"), ("pb", f"n1_{i}"), ("gclk", f"g_{i}"), ("root", f"t_{i}")]
            if c["kind"] != "nor3_root":
                nets.append(("out", f"o_{i}"))
            for key, net in nets:
                t.append(f"set_load {WIRE[key]} [get_nets {net}]")
            if c["kind"] in ("nor3_inv", "inv_nand3", "or3_and2", "nor3_root", "nor3_inv_pin"):
                t.append(f"set_load {c.get('mid', WIRE['mid'])} [get_nets x_{i}]")
        t += ["set_propagated_clock [all_clocks]",
              "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise 0 -input_transition_fall 0 "
              "[get_ports p_*]",
              "report_checks -path_delay max -format end > /dev/null"]
        t.append("proc show {i name pin mm} { set p [get_pins $pin]; puts [format \"R %s %s %.4f %.4f %.3f %.3f\" "
                 "$i $name [get_property $p arrival_${mm}_rise] [expr {[get_property $p arrival_${mm}_fall] - 454.5}] "
                 "[get_property $p slew_${mm}_rise] [get_property $p slew_${mm}_fall]] }")
        for i, c in enumerate(chains):
            for name, pin in points(i, c):
                t.append(f"show {i} {name} {pin} {mm}")
        (work / f"{corner}.tcl").write_text("\n".join(t) + "\n")
        out = subprocess.run(["sta", "-no_splash", "-threads", "2", "-exit", str(work / f"{corner}.tcl")],
                             capture_output=True, text=True)
        (work / f"{corner}.log").write_text(out.stdout + out.stderr)
        for line in out.stdout.splitlines():
            if line.startswith("R "):
                _, i, name, r, f, sr, sf = line.split()
                results.setdefault(int(i), {}).setdefault(corner, {})[name] = (float(r), float(f), float(sr), float(sf))
        errors = [l for l in (out.stdout + out.stderr).splitlines() if "Error" in l or "ERROR" in l]
        if errors or out.returncode != 0:
            sys.exit(f"{tag} {corner}: sta failed: " + "; ".join(errors[:5]))
    table = []
    for i, c in enumerate(chains):
        row = dict(c)
        for corner in corners:
            res = results.get(i, {}).get(corner)
            if not res or "mux" not in res or "root" not in res:
                sys.exit(f"{tag} {corner}: chain {i} has no timing")
            r, f = res["mux"][:2]
            row[corner] = {"rise": r, "fall": f, "dist": f - r, "high": HALF + f - r, "low": HALF - f + r,
                           "root_rise": res["root"][0], "root_fall": res["root"][1], "stages": res}
        table.append(row)
    (work / "results.json").write_text(json.dumps(table, indent=1))
    return table
