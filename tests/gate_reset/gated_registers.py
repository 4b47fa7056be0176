# ============================================================================
# gated_registers.py    List the registers behind every clock gate
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

RESET_NAME = re.compile(r"(^|_)h?(rst|reset)(n|_n)?(_|$)", re.IGNORECASE)
DRIVER_PREFIX = "$driver$"
CONSTANTS = ("0", "1")


def fail(text):
    sys.exit(f"gated_registers: {text}")


# ============================================================================
# Elaboration
# ============================================================================

def elaborate(args):
    os.makedirs(args.work, exist_ok=True)
    json_file = os.path.join(args.work, "design.json")
    script = os.path.join(args.work, "elaborate.ys")
    with open(script, "w") as out:
        for lib in args.liberty:
            out.write(f"read_liberty -lib {os.path.abspath(lib)}\n")
        sources = " ".join(os.path.abspath(name) for name in args.files)
        # Unpacked arrays stay registers, so every element keeps its own name
        out.write(f"read_slang --no-implicit-memories --top {args.top} {sources}\n")
        out.write(f"hierarchy -top {args.top}\n")
        out.write("proc\n")
        out.write("opt_clean\n")
        out.write(f"write_json {json_file}\n")
    log = os.path.join(args.work, "elaborate.log")
    with open(log, "w") as out:
        status = subprocess.run([args.yosys, "-q", "-s", script], stdout=out, stderr=subprocess.STDOUT,
                                cwd=args.work).returncode
    if status != 0:
        fail(f"elaboration failed, see {log}")
    with open(json_file) as data:
        design = json.load(data)
    if args.top not in design["modules"]:
        fail(f"no module {args.top} after elaboration")
    return design["modules"][args.top]


# ============================================================================
# Netlist tables
# ============================================================================

class Netlist:
    def __init__(self, module, work):
        self.cells = module["cells"]
        self.work = work
        self.aliases = {}
        self.nets = module["netnames"]
        for name, net in self.nets.items():
            if net["hide_name"]:
                continue
            for position, bit in enumerate(net["bits"]):
                self.aliases.setdefault(bit, []).append((name, position))
        self.drivers = {}
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        self.drivers[bit] = (name, pin, index)

    def source_file(self, cell):
        source = cell["attributes"].get("src", "")
        path = source.split(":")[0]
        if not path:
            return ""
        return os.path.realpath(os.path.join(self.work, path))

    def bit_name(self, bit, scope):
        """SV name of one net bit, from the alias closest to scope."""
        best = None
        for name, position in self.aliases.get(bit, []):
            width = len(self.nets[name]["bits"])
            prefix = name.rsplit(".", 1)[0] if "." in name else ""
            depth = len(prefix) if scope.startswith(prefix) else -1
            key = (width == 1, depth, -len(name))
            if best is None or key > best[0]:
                text = name if width == 1 else f"{name}[{self.nets[name].get('offset', 0) + position}]"
                best = (key, text, name)
        return best


# ============================================================================
# Gates
# ============================================================================

def find_gates(netlist, gate_file, output_port):
    gates = {}
    for name, cell in netlist.cells.items():
        if netlist.source_file(cell) != gate_file:
            continue
        path = cell["attributes"].get("hdlname", "").split()
        if len(path) < 2:
            fail(f"clock gate cell {name} has no instance path")
        wrapper = ".".join(path[:-1])
        output = netlist.nets.get(f"{wrapper}.{output_port}")
        if output is None or len(output["bits"]) != 1:
            fail(f"clock gate {wrapper} has no one-bit port {output_port}")
        gates[output["bits"][0]] = wrapper
    return gates


# ============================================================================
# Reset of one register bit
# ============================================================================

def reset_of(netlist, bit):
    """(reset bit, active level, value) of a register input, or None."""
    driver = netlist.drivers.get(bit)
    if driver is None:
        return None
    cell = netlist.cells[driver[0]]
    if cell["type"] != "$mux" or driver[1] != "Y":
        return None
    index = driver[2]
    low_arm = cell["connections"]["A"][index]
    high_arm = cell["connections"]["B"][index]
    select = cell["connections"]["S"][0]
    if low_arm in CONSTANTS and high_arm not in CONSTANTS:
        active, value = 0, int(low_arm)
    elif high_arm in CONSTANTS and low_arm not in CONSTANTS:
        active, value = 1, int(high_arm)
    else:
        return None

    # One inverter between the reset net and the select flips the level
    select_driver = netlist.drivers.get(select)
    if select_driver is not None:
        inverter = netlist.cells[select_driver[0]]
        if inverter["type"] in ("$not", "$logic_not") and len(inverter["connections"]["A"]) == 1:
            select = inverter["connections"]["A"][0]
            active = 1 - active
    if isinstance(select, str):
        return None
    if not any(RESET_NAME.search(name.rsplit(".", 1)[-1]) for name, _ in netlist.aliases.get(select, [])):
        return None
    return select, active, value


def register_name(netlist, cell_name, cell):
    if cell_name.startswith(DRIVER_PREFIX):
        return cell_name[len(DRIVER_PREFIX):]
    bits = cell["connections"]["Q"]
    for name, net in netlist.nets.items():
        if not net["hide_name"] and net["bits"] == bits:
            return name
    fail(f"register cell {cell_name} has no name of its own")


# ============================================================================
# Registers behind the gates
# ============================================================================

def gated_registers(netlist, gates):
    registers = []
    for name, cell in sorted(netlist.cells.items()):
        if "CLK" not in cell["connections"]:
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gates:
            continue
        if cell["type"] not in ("$dff", "$adff"):
            fail(f"register {name} behind gate {gates[clock]} is a {cell['type']}, which is not read")
        register = {
            "name": register_name(netlist, name, cell),
            "gate": gates[clock],
            "width": len(cell["connections"]["Q"]),
            "mask": 0,
            "value": 0,
            "reset": None,
            "active": None,
        }
        if cell["type"] == "$adff":
            level = int(cell["parameters"]["ARST_POLARITY"], 2)
            values = cell["parameters"]["ARST_VALUE"][::-1]
            bits = [(cell["connections"]["ARST"][0], level, int(values[i])) for i in range(register["width"])]
        else:
            bits = [reset_of(netlist, bit) for bit in cell["connections"]["D"]]
        for index, found in enumerate(bits):
            if found is None:
                continue
            select, active, value = found
            if register["reset"] is None:
                register["reset"], register["active"] = select, active
            elif (register["reset"], register["active"]) != (select, active):
                fail(f"register {register['name']} has bits on two different resets")
            register["mask"] |= 1 << index
            register["value"] |= value << index
        registers.append(register)
    return registers


# ============================================================================
# Outputs
# ============================================================================

def sv_literal(width, value):
    return f"{width}'h{value:x}"


def write_include(path, scope, gates, registers, netlist, generator):
    reset_gates = sorted({register["gate"] for register in registers if register["mask"]})
    checked = [register for register in registers if register["mask"]]
    lines = [
        "// ============================================================================",
        f"// {os.path.basename(path)}    Registers behind clock gates, generated",
        "// ============================================================================",
        "",
        f"// Written by {generator} from the RTL at each run; not edited by hand",
        "",
        f"localparam int GATE_COUNT       = {len(set(gates.values()))};",
        f"localparam int RESET_GATE_COUNT = {len(reset_gates)};",
        f"localparam int REGISTER_COUNT   = {len(checked)};",
        f"localparam int UNRESET_BITS     = {sum(r['width'] - bin(r['mask']).count('1') for r in registers)};",
        "",
    ]

    # Enables of the gates in front of reset registers
    lines.append(f"wire [{max(len(reset_gates), 1) - 1}:0] reset_gate_enable;")
    lines.append(f"string reset_gate_name [{max(len(reset_gates), 1)}];")
    if not reset_gates:
        lines.append("assign reset_gate_enable = 1'b0;")
    for index, gate in enumerate(reset_gates):
        lines.append(f"assign reset_gate_enable[{index}] = {scope}.{gate}.enable;")
    lines.append("initial begin")
    for index, gate in enumerate(reset_gates):
        lines.append(f"  reset_gate_name[{index}] = \"{gate}\";")
    lines.append("end")
    lines.append("")

    # One probe a register
    count = max(len(checked), 1)
    for output in ("member", "checked", "wrong", "away", "blocked", "busy"):
        lines.append(f"wire [{count - 1}:0] probe_{output};")
    if not checked:
        for output in ("member", "checked", "wrong", "away", "blocked", "busy"):
            lines.append(f"assign probe_{output} = 1'b0;")
    lines.append(f"string register_name [{count}];")
    lines.append("")
    for index, register in enumerate(checked):
        reset_name = netlist.bit_name(register["reset"], register["name"])
        if reset_name is None:
            fail(f"reset of {register['name']} has no name")
        width = register["width"]
        lines += [
            "gate_reset_probe #(",
            f"  .WIDTH  ({width}),",
            f"  .MASK   ({sv_literal(width, register['mask'])}),",
            f"  .VALUE  ({sv_literal(width, register['value'])}),",
            f"  .ACTIVE (1'b{register['active']}),",
            f"  .NAME   (\"{register['name']}\"),",
            f"  .GATE   (\"{register['gate']}\")",
            f") u_probe_{index} (",
            f"  .clk     ({scope}.{register['gate']}.clk),",
            f"  .enable  ({scope}.{register['gate']}.enable),",
            f"  .rst     ({scope}.{reset_name[1]}),",
            f"  .value   ({scope}.{register['name']}),",
            "  .window  (window),",
            "  .domain  (domain),",
            f"  .member  (probe_member[{index}]),",
            f"  .checked (probe_checked[{index}]),",
            f"  .wrong   (probe_wrong[{index}]),",
            f"  .away    (probe_away[{index}]),",
            f"  .blocked (probe_blocked[{index}]),",
            f"  .busy    (probe_busy[{index}])",
            ");",
            "",
        ]
    lines.append("initial begin")
    for index, register in enumerate(checked):
        lines.append(f"  register_name[{index}] = \"{register['name']}\";")
    lines.append("end")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_list(path, registers):
    with open(path, "w") as out:
        out.write("register\tgate\twidth\treset bits\treset value\n")
        for register in registers:
            bits = bin(register["mask"]).count("1")
            value = f"0x{register['value']:x}" if bits else "-"
            out.write(f"{register['name']}\t{register['gate']}\t{register['width']}\t{bits}\t{value}\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="List the registers behind every clock gate.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gate-module", default="orr_clk_gate")
    parser.add_argument("--gate-output", default="gclk")
    parser.add_argument("--scope", default="dut")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--work", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    gate_files = []
    for name in args.files:
        with open(name) as source:
            if re.search(rf"^\s*module\s+{args.gate_module}\b", source.read(), re.M):
                gate_files.append(os.path.realpath(name))
    if len(gate_files) != 1:
        fail(f"module {args.gate_module} is declared in {len(gate_files)} of the files")

    args.work = os.path.abspath(args.work)
    netlist = Netlist(elaborate(args), args.work)
    gates = find_gates(netlist, gate_files[0], args.gate_output)
    registers = gated_registers(netlist, gates)

    # A check with nothing to check must fail
    if not gates:
        fail(f"no instance of {args.gate_module} in {args.top}")
    if not registers:
        fail("no register behind any clock gate")
    idle = sorted(set(gates.values()) - {register["gate"] for register in registers})
    if idle:
        fail(f"gates without registers: {', '.join(idle)}")

    write_include(args.include, args.scope, gates, registers, netlist, "tests/gate_reset/gated_registers.py")
    write_list(args.list, registers)
    reset_registers = sum(1 for register in registers if register["mask"])
    print(f"gated_registers: {len(set(gates.values()))} gates, {len(registers)} registers, "
          f"{reset_registers} of them with a reset")


if __name__ == "__main__":
    main()
