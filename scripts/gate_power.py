#!/usr/bin/env python3
# ============================================================================
# gate_power.py    Power of each clock gate's flops, before and after
# ============================================================================

"""Power of the flops behind each clock gate of a routed netlist, from the
instance power tables of two sign-off runs (power/instances.tsv).

Each gate's flops are found by tracing its GCLK net through the clock
buffers and inverters of the routed netlist to register clock pins. Flops
are matched between the runs by register name, without the suffix that
synthesis appends ($_DFF_P_ and the like), since a gated register can map
to another flop type. A memory that the gated RTL declares packed is
matched bit for bit, NAME[i] against the earlier run's NAME[i / W][i % W],
where W is the width of the earlier run's widest row of NAME. A flop that
the earlier run does not have (a register bit that synthesis had removed
there) counts at zero before, and is listed, only with --allow-new. The
script fails on a missing input, a gate without flops, a flop that has no
power row in either run, or an unread row.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SUFFIX = re.compile(r"\$_\w+_$")
CLOCK_CELL = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
GATE_CELL = re.compile(r"^ICGx\w+_ASAP7")


def fail(message):
    sys.exit(f"gate_power: FAIL {message}")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat Verilog netlist."""
    text = path.read_text()
    body = text[text.index(";") + 1:]
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        cells[name] = (cell, {pin: net.strip() for pin, net in PIN.findall(pins)})
    return cells


def read_power(path):
    """{instance: total watts} of a sign-off power/instances.tsv."""
    power = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[0] != "instance":
        fail(f"{path}: no header row")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields")
        try:
            power[fields[0]] = float(fields[5])
        except ValueError:
            fail(f"{path}:{number}: total '{fields[5]}' is not a number")
    return power


def register(name):
    return SUFFIX.sub("", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=Path, help="routed netlist with the gates")
    parser.add_argument("--before", required=True, type=Path, help="power/instances.tsv of the earlier run")
    parser.add_argument("--after", required=True, type=Path, help="power/instances.tsv of the gated run")
    parser.add_argument("--before-label", required=True)
    parser.add_argument("--after-label", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--allow-new", action="store_true", help="count flops new in the later run at zero before")
    args = parser.parse_args()
    arrays = {}

    def earlier(name):
        """Register name of the earlier run for a flop of the gated run."""
        base = register(name)
        match = re.fullmatch(r"(.*)\[(\d+)\]", base)
        if match and base not in before and match.group(1) in arrays:
            index, width = int(match.group(2)), arrays[match.group(1)]
            return f"{match.group(1)}[{index // width}][{index % width}]"
        return base
    for path in (args.netlist, args.before, args.after):
        if not path.is_file():
            fail(f"missing input {path}")

    cells = read_netlist(args.netlist)
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK"):
                loads[net].append((name, cell, pin))

    gates = sorted(name for name, (cell, _) in cells.items() if GATE_CELL.match(cell))
    if not gates:
        fail(f"{args.netlist}: no clock gate")
    before = {register(name): value for name, value in read_power(args.before).items()}

    # Packed memories of the gated RTL that the earlier run has as rows of
    # a two-level array: the row width is the earlier run's widest row
    for name in before:
        match = re.fullmatch(r"(.*)\[(\d+)\]\[(\d+)\]", name)
        if match:
            arrays[match.group(1)] = max(arrays.get(match.group(1), 0), int(match.group(3)) + 1)
    after = {register(name): value for name, value in read_power(args.after).items()}

    rows = []
    for gate in gates:
        flops = []
        nets = [cells[gate][1].get("GCLK")]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, cell, pin in loads[net]:
                if pin == "CLK" and not GATE_CELL.match(cell):
                    flops.append(name)
                elif pin == "A" and CLOCK_CELL.match(cell):
                    nets.append(cells[name][1].get("Y"))
        if not flops:
            fail(f"{gate}: no flop behind the gate")
        missing = [flop for flop in flops if register(flop) not in after]
        new = [flop for flop in flops if earlier(flop) not in before]
        if new and not args.allow_new:
            missing += new
        if missing:
            fail(f"{gate}: {len(missing)} flops without a power row, first {missing[0]}")
        power_before = sum(before.get(earlier(flop), 0.0) for flop in flops)
        power_after = sum(after[register(flop)] for flop in flops)
        gate_power = after.get(register(gate), 0.0)
        rows.append((gate, len(flops), len(new), power_before, power_after, gate_power))

    b, a = args.before_label, args.after_label
    lines = [
        f".. Generated by scripts/gate_power.py from the sign-off power tables of {b} and {a}",
        "",
        f"Power of the flops behind each clock gate, {b} (no gate) and {a} (gated), in uW",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Gate",
        "     - Flops",
        f"     - New in {a}",
        f"     - Flops {b}",
        f"     - Flops {a}",
        f"     - Gate {a}",
        "     - Saved",
    ]
    total = [0, 0.0, 0.0, 0.0]
    new_total = 0
    for gate, count, new, power_before, power_after, gate_power in rows:
        saved = power_before - power_after - gate_power
        new_total += new
        lines += [f"   * - ``{gate}``", f"     - {count}", f"     - {new}", f"     - {1e6 * power_before:.1f}",
                  f"     - {1e6 * power_after:.1f}", f"     - {1e6 * gate_power:.1f}", f"     - {1e6 * saved:.1f}"]
        total = [total[0] + count, total[1] + power_before, total[2] + power_after, total[3] + gate_power]
    saved = total[1] - total[2] - total[3]
    lines += ["   * - all gates", f"     - {total[0]}", f"     - {new_total}", f"     - {1e6 * total[1]:.1f}", f"     - {1e6 * total[2]:.1f}",
              f"     - {1e6 * total[3]:.1f}", f"     - {1e6 * saved:.1f}"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"gate_power: {len(rows)} gates, {total[0]} flops ({new_total} new), {1e3 * total[1]:.3f} mW in {b}, "
          f"{1e3 * total[2]:.3f} mW in {a} plus {1e3 * total[3]:.3f} mW in the gates")


if __name__ == "__main__":
    main()
