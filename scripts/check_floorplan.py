#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed lane against its floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from liberty_areas import read_areas

SOUTH_PORTS = {"lane_clk", "lane_rst_n", "lane_data", "lane_marker", "trim_code"}
SIGNAL_PIN_LAYERS = {"M3"}
SUPPLY_PIN_LAYERS = {"M5"}
SUPPLY_LAYERS = {"M1", "M2", "M5"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
CLOCK_PATH_INPUTS = {"BUF": "A", "INV": "A", "HB": "A", "ICG": "CLK"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


# ============================================================================
# Inputs
# ============================================================================

def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def statements(section):
    return [item.strip() for item in section.split(";") if item.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for item in statements(section("COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
        if match:
            name, master, x, y = match.groups()
            components[name] = (master, int(x), int(y))
        else:
            name, master = item.split()[1:3]
            components[name] = (master, None, None)

    pins = {}
    for item in statements(section("PINS")):
        name = item.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "xy": (int(place.group(1)), int(place.group(2))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for item in statements(section("NETS")):
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)

    # Wires of the grid; via landings on the layers between are left out
    special_layers = set(re.findall(
        r"(?:NEW|ROUTED|FIXED)\s+(M\d+)\s+\d+\s+\+\s+SHAPE\s+(?:STRIPE|FOLLOWPIN|RING)\s+\([^)]*\)\s+\(",
        section("SPECIALNETS")))
    return units, die, components, pins, nets, special_layers


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port.replace("\\", ""))


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            self.failures += 1


def check_floorplan(report, args, config, floorplan, units, die, components, pins, special_layers, areas):
    target = floorplan["target_pct"]
    report.check(abs(floorplan["utilization_pct"] - target) <= 1.0,
                 f"floorplan utilization {floorplan['utilization_pct']:.1f}% within 1% of {target:.0f}%")

    margin = floorplan["margin_um"] * units
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    cell_area = 0.0
    outside = []
    unplaced = []
    missing = set()
    for name, (master, x, y) in components.items():
        if x is None:
            unplaced.append(name)
            continue
        if not (core[0] <= x < core[2] and core[1] <= y < core[3]):
            outside.append(name)
        if master.startswith(PHYSICAL):
            continue
        if master not in areas:
            missing.add(master)
            continue
        cell_area += areas[master]
    report.check(not missing, f"every cell has a library area ({len(missing)} missing)")
    report.check(not unplaced, f"every cell is placed ({len(unplaced)} unplaced)")
    report.check(not outside, f"no cell in the {floorplan['margin_um']} um keep-out at the die edge "
                 f"({len(outside)} inside it)")

    placed_pct = 100 * cell_area / core_area
    density = 100 * float(config.get("PLACE_DENSITY", "1"))
    report.check(placed_pct <= density,
                 f"placed utilization {placed_pct:.1f}% under the placement density {density:.0f}%")

    low = config.get("MIN_ROUTING_LAYER")
    high = config.get("MAX_ROUTING_LAYER")
    report.check(low == "M2" and high == "M5", f"signal routing layers {low} to {high} are M2 to M5")
    report.check(special_layers <= SUPPLY_LAYERS,
                 f"supply grid on {sorted(special_layers)} within {sorted(SUPPLY_LAYERS)}")

    wrong_side = []
    wrong_layer = []
    for name, pin in pins.items():
        if pin["xy"] is None:
            wrong_side.append(name)
            continue
        x, y = pin["xy"]
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] not in SUPPLY_PIN_LAYERS:
                wrong_layer.append(name)
            continue
        if pin["layer"] not in SIGNAL_PIN_LAYERS:
            wrong_layer.append(name)
        side = "south" if base_name(name) in SOUTH_PORTS else "north"
        edge_y = die[1] if side == "south" else die[3]
        if abs(y - edge_y) > units or not (die[0] < x < die[2]):
            wrong_side.append(name)
    supply = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    report.check(bool(supply), f"supply pins present ({len(supply)})")
    report.check(not wrong_side, f"every signal pin on its edge ({', '.join(wrong_side[:5]) or 'none wrong'})")
    report.check(not wrong_layer, f"pin layers as planned ({', '.join(wrong_layer[:5]) or 'none wrong'})")


def check_chains(report, args, units, components, nets):
    by_pin = {}
    inst_pins = defaultdict(list)
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            by_pin[(inst, pin)] = net
            inst_pins[inst].append((pin, net))
            if inst == "PIN" or pin in OUTPUT_PINS:
                if not (inst == "PIN" and net.startswith("scan_out")):
                    drivers.setdefault(net, (inst, pin))
    loads = defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN" and pin not in OUTPUT_PINS:
                loads[net].append((inst, pin))

    # SI pins and ports that NET reaches, also through repair buffers and a
    # lockup latch, which is returned too
    def chain_reach(net):
        found = []
        latch = None
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                for inst, pin in loads[current]:
                    master = components[inst][0]
                    if pin == "SI":
                        found.append(inst)
                    elif master.startswith(args.lockup_prefix) and pin == "D":
                        latch = inst
                        following.append(by_pin.get((inst, "Q")))
                    elif master.startswith(("BUF", "INV", "HB")):
                        following.append(by_pin.get((inst, "Y")))
                for inst, pin in nets.get(current, []):
                    if inst == "PIN" and pin.startswith("scan_out"):
                        found.append(pin)
            frontier = [item for item in following if item]
        return found, latch

    clocks = args.chain_clocks

    # Functional clock port that reaches a flop's clock pin
    def domain(inst):
        found = set()
        frontier = [by_pin.get((inst, "CLK"))]
        for _ in range(12):
            following = []
            for net in frontier:
                if net is None:
                    continue
                driver = drivers.get(net)
                if driver is None:
                    continue
                cell, pin = driver
                if cell == "PIN":
                    if pin in clocks:
                        found.add(pin)
                    continue
                master = components[cell][0]
                inputs = [value for key, value in CLOCK_PATH_INPUTS.items() if master.startswith(key)]
                if inputs:
                    following.append(by_pin.get((cell, inputs[0])))
                else:
                    for other_pin, other_net in inst_pins[cell]:
                        if other_pin not in OUTPUT_PINS:
                            source = drivers.get(other_net)
                            if source and source[0] == "PIN" and source[1] in clocks:
                                found.add(source[1])
            frontier = following
        return found

    # Each chain from scan_in to scan_out, through repair buffers and lockup
    # latches, with the domain of every flop
    first = args.chain_first_bit
    on_chain = {}
    lengths = []
    for index in range(first, first + args.chain_count):
        net = by_pin.get(("PIN", f"scan_in[{index}]"))
        order = []
        latches = {}
        ends_at_port = False
        while net is not None:
            reached, latch = chain_reach(net)
            flops = [item for item in reached if not item.startswith("scan_out")]
            if len(flops) != 1 or flops[0] in on_chain or flops[0] in order:
                ends_at_port = not flops and reached == [f"scan_out[{index}]"]
                break
            if latch:
                latches[len(order)] = latch
            order.append(flops[0])
            net = by_pin.get((flops[0], "QN"))
        report.check(bool(order) and ends_at_port,
                     f"chain {index} runs from scan_in[{index}] to scan_out[{index}] through {len(order)} flops")
        if not order:
            continue
        lengths.append(len(order))
        for flop in order:
            on_chain[flop] = index
        domains = []
        for flop in order:
            found = domain(flop)
            domains.append(sorted(found)[0] if len(found) == 1 else "none")
        changes = [position for position in range(1, len(order)) if domains[position] != domains[position - 1]]
        runs = [domains[0]] + [domains[position] for position in changes]
        report.check("none" not in domains and len(changes) <= 1 and runs == [clock for clock in clocks if clock in runs],
                     f"chain {index} passes {' then '.join(runs)}, in the domain order {' '.join(clocks)}, "
                     f"changing at most once")
        report.check(sorted(latches) == changes,
                     f"chain {index} has a lockup latch exactly where its domain changes "
                     f"(latches before flops {sorted(latches)}, changes at {changes})")
        for position, latch in latches.items():
            before = order[position - 1] if position else None
            _, lx, ly = components[latch]
            if before is None or lx is None:
                report.check(False, f"chain {index} latch {latch} follows a placed flop")
                continue
            _, fx, fy = components[before]
            distance = (abs(lx - fx) + abs(ly - fy)) / units
            same_clock = by_pin.get((latch, "CLK")) == by_pin.get((before, "CLK"))
            report.check(components[latch][0].startswith(args.lockup_prefix) and same_clock
                         and distance <= args.lockup_distance,
                         f"chain {index} latch {latch} ({components[latch][0]}) on the clock net of "
                         f"{before.replace(chr(92), '')}, {distance:.2f} um from it (at most {args.lockup_distance})")
        last = order[-1].replace("\\", "")
        report.check(not fnmatch.fnmatchcase(last, args.first_stages),
                     f"chain {index} ends at {last}, not a synchronizer's first stage")

    # Balance
    if lengths:
        mean = sum(lengths) / len(lengths)
        spread = max(abs(length - mean) / mean for length in lengths)
        report.check(max(lengths) <= args.max_length,
                     f"longest chain {max(lengths)} flops, at most {args.max_length}")
        report.check(spread <= args.balance,
                     f"every chain within {100 * args.balance:.0f}% of the mean {mean:.1f} "
                     f"(lengths {lengths}, worst {100 * spread:.1f}%)")

    scan_flops = [name for name, (master, _, _) in components.items() if master.startswith("SDF")]
    off_chain = [name for name in scan_flops if name not in on_chain]
    plain = [name for name, (master, _, _) in components.items()
             if master.startswith("DFF") and not master.startswith("DFFASR")]
    report.check(not off_chain, f"every scan flop is on a chain ({len(off_chain)} of {len(scan_flops)} off)")
    report.check(not plain, f"every flop with a scan twin is swapped ({len(plain)} plain)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist-libs", required=True)
    parser.add_argument("--chain-clocks", nargs="+", default=["lane_clk", "core_clk"])
    parser.add_argument("--chain-count", type=int, default=2)
    parser.add_argument("--chain-first-bit", type=int, default=0)
    parser.add_argument("--max-length", type=int, default=1300)
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--lockup-prefix", default="DLL")
    parser.add_argument("--lockup-distance", type=float, default=5.0)
    parser.add_argument("--first-stages", default="*u_sync*.meta*")
    args = parser.parse_args()

    libs = args.netlist_libs.split()
    for path in [args.def_file, args.floorplan, args.config, *libs]:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: missing input {path}")

    config = read_config(args.config)
    floorplan = json.loads(Path(args.floorplan).read_text())
    units, die, components, pins, nets, special_layers = read_def(args.def_file)
    areas = read_areas(libs)

    report = Report()
    check_floorplan(report, args, config, floorplan, units, die, components, pins, special_layers, areas)
    check_chains(report, args, units, components, nets)
    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
