#!/usr/bin/env python3
# ============================================================================
# cell_models.py    Simulation models of standard cells from Liberty
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

# Output delay of flops and latches in ns, none by default. An event-driven
# simulator needs one longer than the clock tree's zero-delay events, or the
# data races the clock along a scan chain.
CLOCK_TO_OUTPUT = ""


class LibertyError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def groups(text, kind):
    """(name, body) of every group of one kind at the next level"""
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index)
            if brace < 0:
                raise LibertyError(f"unclosed {kind} group {match.group(1)}")
            if 0 <= opening < brace:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        found.append((match.group(1).strip().strip('"'), text[match.end():index - 1]))
    return found


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def top_level(body):
    """The body with every nested group removed"""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


# ============================================================================
# Expressions
# ============================================================================

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!*+&|^()']))")


def expression(text, names):
    """Liberty Boolean function to Verilog"""
    out = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f"unparsed function: {text}")
        name, constant, operator = match.groups()
        if name:
            if name not in names:
                raise LibertyError(f"unknown pin {name} in {text}")
            out.append(name)
        elif constant:
            out.append("1'b" + constant)
        elif operator == "'":
            raise LibertyError(f"postfix complement in {text}")
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(operator, operator))
        position = match.end()
    return " ".join(out).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def edge(text, names):
    text = text.strip()
    if re.fullmatch(r"!\s*[A-Za-z_]\w*", text):
        return "negedge", text.lstrip("!").strip()
    if text in names:
        return "posedge", text
    raise LibertyError(f"unsupported clock or control {text}")


# ============================================================================
# Models
# ============================================================================

def model(name, body):
    delay = f"#{CLOCK_TO_OUTPUT} " if CLOCK_TO_OUTPUT else ""
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(top_level(pin_body), "direction")
        pins[pin] = (direction, attribute(top_level(pin_body), "function"),
                     attribute(top_level(pin_body), "state_function"))
    ports = [pin for pin, (direction, _, _) in pins.items() if direction in ("input", "output")]
    inputs = [pin for pin in ports if pins[pin][0] == "input"]
    outputs = [pin for pin in ports if pins[pin][0] == "output"]
    known = set(inputs)

    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    flops = groups(body, "ff")
    latches = groups(body, "latch")
    gate = attribute(top_level(body), "clock_gating_integrated_cell")

    if flops:
        (names, flop), = flops
        state, inverse = [part.strip() for part in names.split(",")]
        known |= {state, inverse}
        kind, clock = edge(attribute(flop, "clocked_on"), known)
        next_state = expression(attribute(flop, "next_state"), known)
        controls = []
        for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
            text = attribute(flop, control)
            if text:
                controls.append((edge(text, known), value))
        sensitivity = " or ".join([f"{kind} {clock}"] + [f"{k} {pin}" for (k, pin), _ in controls])
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({sensitivity}) begin")
        keyword = "if"
        for (control_kind, pin), value in controls:
            active = "!" if control_kind == "negedge" else ""
            lines.append(f"    {keyword} ({active}{pin}) {state} <= {delay}{value};")
            keyword = "else if"
        if controls:
            lines.append(f"    else {state} <= {delay}{next_state};")
        else:
            lines.append(f"    {state} <= {delay}{next_state};")
        lines.append("  end")
    elif latches:
        (names, latch), = latches
        state, inverse = [part.strip() for part in names.split(",")]
        known |= {state, inverse}
        enable = expression(attribute(latch, "enable"), known)
        data = expression(attribute(latch, "data_in"), known)
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @* if ({enable}) {state} <= {delay}{data};")
    elif gate == "latch_posedge_precontrol":
        clock = next(pin for pin in inputs if pin in ("CLK", "CK"))
        enables = [pin for pin in inputs if pin != clock]
        lines.append("  reg IQ;")
        lines.append(f"  always @* if (!{clock}) IQ <= {delay}{' | '.join(enables)};")
        known.add("IQ")
    elif gate:
        raise LibertyError(f"{name}: unsupported clock gate {gate}")

    for pin in outputs:
        function = pins[pin][1] or pins[pin][2]
        if function is None:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, known)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--delay", default="", help="ns")
    parser.add_argument("--netlist", type=Path, action="append", default=[],
                        help="netlist whose cells must all have a model")
    args = parser.parse_args()

    global CLOCK_TO_OUTPUT
    CLOCK_TO_OUTPUT = args.delay

    models = {}
    try:
        for lib in args.lib:
            if not lib.is_file():
                raise LibertyError(f"missing input {lib}")
            for name, body in groups(open_text(lib), "cell"):
                if name not in models:
                    models[name] = model(name, body)
    except LibertyError as error:
        print(f"cell_models: FAIL {error}")
        return 1
    if not models:
        print("cell_models: FAIL no cells")
        return 1

    # Physical cells have no Liberty view and get an empty module
    for netlist in args.netlist:
        if not netlist.is_file():
            print(f"cell_models: FAIL missing input {netlist}")
            return 1
        used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
        for cell in sorted(used - set(models)):
            if not re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                print(f"cell_models: FAIL {netlist} uses {cell}, which no Liberty file describes")
                return 1
            models[cell] = f"module {cell};\nendmodule"

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(models.values()) + "\n")
    print(f"cell_models: {len(models)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
