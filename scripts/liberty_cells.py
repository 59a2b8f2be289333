import gzip
import os
import re
from pathlib import Path

VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

TOKEN = re.compile(r'''
    (?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<name>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;)
  | (?P<complex>\w+\s*\((?:"(?:[^"\\]|\\.)*"|[^)])*\)\s*;)
  | (?P<other>\S)
''', re.X | re.S)


class CellError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = [word.strip().strip('"') for word in args.split(",")]
        self.attributes = {}
        self.children = []

    def get(self, name, default=None):
        value = self.attributes.get(name, default)
        return value.strip('"') if isinstance(value, str) else value

    def all(self, kind):
        return [child for child in self.children if child.kind == kind]


def library_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CellError("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    if not folder.is_dir():
        raise CellError(f"no Liberty folder {folder}")
    return folder


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def parse_block(text, start):
    stack = []
    root = None
    for match in TOKEN.finditer(text, start):
        if match.group("open"):
            group = Group(match.group("group"), match.group("args"))
            if stack:
                stack[-1].children.append(group)
            else:
                root = group
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                return root
        elif match.group("attribute") and stack:
            stack[-1].attributes[match.group("name")] = match.group("value")
    raise CellError("Liberty cell block is not closed")


# LIBERTY EXPRESSIONS
# Precedence from low to high: + |, then * & and juxtaposition, then ^, then ! and '.
def expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'()*&+|^01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return "(~" + unary() + ")"
        value = atom()
        while peek() == "'":
            take()
            value = "(~" + value + ")"
        return value

    def atom():
        token = take() if peek() is not None else None
        if token == "(":
            value = either()
            if take() != ")":
                raise CellError(f"unbalanced expression {text!r}")
            return value
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CellError(f"cannot read expression {text!r}")
        return token

    result = either()
    if position != len(tokens):
        raise CellError(f"cannot read expression {text!r}")
    return result


# MODULE TEXT
def module_text(cell):
    pins = [pin for pin in cell.all("pin") if pin.get("direction") in ("input", "output", "inout")]
    lines = [f"module {cell.args[0]} ({', '.join(pin.args[0] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin.get('direction')} {pin.args[0]};")

    for flop in cell.all("ff"):
        state, inverse = flop.args[0], flop.args[1]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire next_{state} = {expression(flop.get('next_state'))};")
        clock = flop.get("clocked_on")
        events = [f"posedge ({expression(clock)})"]
        body = f"{state} <= next_{state};"
        clear = flop.get("clear")
        preset = flop.get("preset")
        if clear:
            lines.append(f"  wire clear_{state} = {expression(clear)};")
            events.append(f"posedge clear_{state}")
        if preset:
            lines.append(f"  wire preset_{state} = {expression(preset)};")
            events.append(f"posedge preset_{state}")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(flop.get("clear_preset_var1", "X"), "1'bx")
            body = (f"if (clear_{state} && preset_{state}) {state} <= {both}; "
                    f"else if (clear_{state}) {state} <= 1'b0; "
                    f"else if (preset_{state}) {state} <= 1'b1; else {body}")
        elif clear:
            body = f"if (clear_{state}) {state} <= 1'b0; else {body}"
        elif preset:
            body = f"if (preset_{state}) {state} <= 1'b1; else {body}"
        lines.append(f"  always @({' or '.join(events)}) {body}")

    for latch in cell.all("latch"):
        state, inverse = latch.args[0], latch.args[1]
        if latch.get("clear") or latch.get("preset"):
            raise CellError(f"{cell.args[0]}: latch with clear or preset is not modelled")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @* if ({expression(latch.get('enable'))}) {state} <= {expression(latch.get('data_in'))};")

    gating = cell.get("clock_gating_integrated_cell")
    if gating:
        if not gating.startswith("latch_posedge"):
            raise CellError(f"{cell.args[0]}: clock gate kind {gating} is not modelled")
        clock = [pin.args[0] for pin in pins if pin.get("clock_gate_clock_pin") == "true"]
        enables = [pin.args[0] for pin in pins
                   if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true"]
        internal = [pin.args[0] for pin in cell.all("pin") if pin.get("direction") == "internal"]
        if len(clock) != 1 or not enables or len(internal) != 1:
            raise CellError(f"{cell.args[0]}: clock gate pins not found")
        # The enable latch is transparent while the clock is low, as the state table gives.
        lines.append(f"  reg {internal[0]};")
        lines.append(f"  always @* if (!{clock[0]}) {internal[0]} = {' | '.join(enables)};")
    elif cell.all("statetable"):
        raise CellError(f"{cell.args[0]}: state table outside a clock gate is not modelled")

    for pin in pins:
        if pin.get("direction") != "output":
            continue
        function = pin.get("function") or pin.get("state_function")
        if function is None:
            raise CellError(f"{cell.args[0]}: output {pin.args[0]} has no function")
        lines.append(f"  assign {pin.args[0]} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(names, path):
    """Write a model of each named kit cell to path. Cells without Liberty fail."""
    folder = library_folder()
    texts = {}
    wanted = {}
    for name in sorted(set(names)):
        match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", name)
        if not match:
            raise CellError(f"{name} is not an ASAP7 standard cell name")
        wanted.setdefault(VT_OF_SUFFIX[match.group(1)], []).append(name)

    modules = []
    for vt, cells in wanted.items():
        files = sorted(folder.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"))
        if not files:
            raise CellError(f"no typical {vt} Liberty in {folder}")
        places = {}
        for library in files:
            texts[library] = read_text(library)
            for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", texts[library]):
                places.setdefault(found.group(1), (library, found.start()))
        for name in cells:
            if name not in places:
                raise CellError(f"{name} is in no {vt} Liberty file")
            library, start = places[name]
            modules.append(module_text(parse_block(texts[library], start)))
    Path(path).write_text("`timescale 1ns/1ps\n" + "".join(modules))
