#!/usr/bin/env python3
import pathlib
import re
import sys

output = pathlib.Path(sys.argv[1])
kit_dir = pathlib.Path(sys.argv[2])
sources = [pathlib.Path(name) for name in sys.argv[3:]]

wanted = set()
for source in sources:
    wanted.update(re.findall(r"\b(\w+)_ASAP7_75t_SL\b", source.read_text()))

modules = {}
for model in sorted(kit_dir.glob("asap7sc7p5t_*_RVT_TT_*.v")):
    text = model.read_text()
    for match in re.finditer(r"module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)endmodule", text, re.S):
        name, ports, body = match.groups()
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for port in names.split(","):
                directions[port.strip()] = direction
        modules[name] = [(port.strip(), directions[port.strip()]) for port in ports.split(",")]

lines = []
for name in sorted(wanted):
    if name not in modules:
        sys.exit(f"no kit model for {name}_ASAP7_75t_R")
    ports = modules[name]
    lines.append(f"module {name}_ASAP7_75t_SL ({', '.join(port for port, _ in ports)});")
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {name}_ASAP7_75t_R u_cell ({connections});")
    lines.append("endmodule")
    lines.append("")

output.write_text("\n".join(lines))
