#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

CORE = "clk_core"


def commands(path):
    """The SDC's commands, one a line, with continuations joined and comments left out."""
    joined = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append(re.sub(r"\s+", " ", pending + line).strip())
        pending = ""
    return joined


def master_of_core(lines):
    for line in lines:
        if line.startswith("create_generated_clock") and f"-name {CORE} " in line:
            return re.search(r"-master_clock \[get_clocks \{(\w+)\}\]", line).group(1)
    return None


def without_core(line):
    """An exception with clk_core taken out of its clock lists, or None where nothing is left."""
    core = f"[get_clocks {{{CORE}}}]"
    if core not in line:
        return line
    if re.search(r"-(from|to|through) " + re.escape(core), line):
        return None
    line = line.replace(" " + core, "").replace(core + " ", "")
    if core in line or "[list ]" in line:
        return None
    return line


def model(plain, output):
    # The model's pins are the block's ports, so the core registers stay on the source clock (a
    # clock on an inner pin gives no arc), and no input has a driving cell: the top adds its own.
    kept = []
    for line in commands(plain):
        if line.startswith(("set_driving_cell", "set_input_delay", "set_output_delay")):
            continue
        if CORE in line and not line.startswith(("set_max_delay", "set_false_path")):
            continue
        line = without_core(line)
        if line is not None:
            kept.append(line)
    Path(output).write_text("\n".join(kept) + "\n")


def references(flat):
    arrivals = {}
    for line in Path(flat).read_text().splitlines():
        if line.startswith("reference "):
            _, pin, early, late = line.split()
            arrivals[pin] = (float(early), float(late))
    return arrivals


DELAY = re.compile(
    r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay"
    r" -reference_pin \[get_pins \{([^}]+)\}\] (\[get_ports \{[^}]+\}\])$")


def boundary(plain, flat, output, inner):
    # Budgets that counted from a reference register count from the clock pin instead, with the
    # register's arrival added: late for input maximum and output minimum, early otherwise. The
    # core registers stay on the source clock, as in the model. Without inner, constraints on
    # pins and cells inside the block are left out, for a top that sees only the model.
    lines = commands(plain)
    master = master_of_core(lines)
    arrivals = references(flat)
    kept = []
    for line in lines:
        found = DELAY.match(line)
        if found:
            direction, delay, clock, side, pin, port = found.groups()
            early, late = arrivals[pin]
            if direction == "input":
                shift = late if side == "max" else early
                value = float(delay) + shift
            else:
                shift = early if side == "max" else late
                value = float(delay) - shift
            if clock == CORE:
                clock = master
            kept.append(f"set_{direction}_delay {value:.4f} -clock [get_clocks {{{clock}}}]"
                        f" -{side} -add_delay {port}")
            continue
        if not inner and ("get_pins" in line or "get_lib_cells" in line):
            continue
        if CORE in line and not line.startswith(("set_max_delay", "set_false_path")):
            continue
        line = without_core(line)
        if line is not None:
            if not inner:
                line = line.replace("current_design munia_pfe", "current_design munia_pfe_top")
            kept.append(line)
    Path(output).write_text("\n".join(kept) + "\n")


def netlist(block, output):
    declarations = []
    for line in Path(block).read_text().splitlines():
        found = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
        if found:
            declarations.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
        elif declarations:
            break
    names = [name for _, _, name in declarations]
    text = ["module munia_pfe_top (" + ",\n    ".join(names) + ");"]
    for direction, width, name in declarations:
        text.append(f" {direction} {width + ' ' if width else ''}{name};")
    text.append(" munia_pfe u_block (" + ",\n    ".join(f".{name}({name})" for name in names) + ");")
    text.append("endmodule")
    Path(output).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="constraints and the one-instance top for the views' sessions, from the plain SDC")
    parser.add_argument("what", choices=["model", "top", "boundary", "netlist"])
    parser.add_argument("inputs", nargs="+")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.what == "model":
        model(arguments.inputs[0], arguments.output)
    elif arguments.what in ("top", "boundary"):
        boundary(arguments.inputs[0], arguments.inputs[1], arguments.output, arguments.what == "boundary")
    else:
        netlist(arguments.inputs[0], arguments.output)


if __name__ == "__main__":
    main()
