#!/usr/bin/env python3
# ============================================================================
# top_check_floorplan.py    Placed top against its floorplan and scan targets
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

import check_floorplan

LANE_MASTER = "orr_lane"
SRAM_MASTER = "fakeram7_64x256"
MAX_CHANNEL = 12.0
SRAM_HALO = 0.54
SOUTH_GAP = 3.0
PIN_EDGE_EAST = "FN"          # mirrored (MY): the west pin edge of the SRAM faces east
PIN_EDGE_WEST = "N"
REPEATERS = ("BUF", "INV", "HB", "TAPCELL")


# ============================================================================
# Inputs
# ============================================================================

def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        return re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M).group(1)

    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section("COMPONENTS")):
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)

    pins = {}
    for block in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", block)
        if name and place and "USE SIGNAL" in block:
            pins[name.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units, layer.group(1))

    nets = {}
    for block in section("NETS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if name:
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)
    return die, components, pins, nets


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        self.failures += not ok


# ============================================================================
# Checks
# ============================================================================

def lane_order(components, nets):
    """Lane index by the port that drives its forwarded clock."""
    order = {}
    for net, terminals in nets.items():
        found = re.fullmatch(r"lane_clk(\d+)", net)
        if not found:
            continue
        for instance, pin in terminals:
            if pin == "lane_clk" and components.get(instance.replace("\\", ""), ("",))[0] == LANE_MASTER:
                order[int(found.group(1))] = instance.replace("\\", "")
    return order


def check_macros(report, die, components, nets, plan):
    lane_width, lane_height = plan["lane"]["width"], plan["lane"]["height"]
    order = lane_order(components, nets)
    report.check(sorted(order) == list(range(8)), f"eight lanes, found by their lane_clk ports: {sorted(order)}")
    lanes = [components[order[index]] for index in sorted(order)]
    report.check(all(lane[3] == "N" for lane in lanes), "every lane in the same orientation (N)")
    xs = [lane[1] for lane in lanes]
    report.check(xs == sorted(xs), "lanes west to east in lane order 0 to 7")
    gap = max(lane[2] for lane in lanes) - die[1]
    report.check(gap <= SOUTH_GAP and len({lane[2] for lane in lanes}) == 1,
                 f"lanes on one row {gap:.2f} um from the south edge (at most {SOUTH_GAP})")
    channels = [round(xs[index + 1] - xs[index] - lane_width, 3) for index in range(len(xs) - 1)]
    report.check(channels and max(channels) <= MAX_CHANNEL, f"channels {min(channels)} to {max(channels)} um (at most {MAX_CHANNEL})")

    srams = sorted((name, place) for name, place in components.items() if place[0] == SRAM_MASTER)
    report.check(len(srams) == 4, f"four SRAMs, found {len(srams)}")
    lane_top = max(lane[2] for lane in lanes) + lane_height
    sram_width = plan["sram"]["width"]
    die_centre = (die[0] + die[2]) / 2
    for index, (name, (_, x, y, orient)) in enumerate(srams):
        pair = (xs[2 * index] + xs[2 * index + 1] + lane_width) / 2
        centre = x + sram_width / 2
        facing = PIN_EDGE_WEST if centre < die_centre else PIN_EDGE_EAST
        report.check(orient == facing, f"{name} {orient}, pin edge away from the die centre ({facing})")
        report.check(abs(centre - pair) <= 1.0, f"{name} centre {centre:.2f} um over lanes {2 * index} and {2 * index + 1} ({pair:.2f})")
        report.check(y - lane_top >= SRAM_HALO, f"{name} {y - lane_top:.2f} um above the lanes (at least {SRAM_HALO})")
    return xs, lane_width, lane_height, lane_top


def check_pins(report, die, pins, xs, lane_width):
    south, north, west, wrong = 0, 0, 0, []
    for name, (x, y, layer) in pins.items():
        lane = re.match(r"lane_clk(\d+)$|lane(\d+)_", name)
        sample = re.match(r"out_sample\[(\d+)\]", name)
        overrange = re.match(r"out_overrange\[(\d+)\]", name)
        if lane:
            index = int(lane.group(1) or lane.group(2))
            ok = y <= die[1] + 0.1 and xs[index] <= x <= xs[index] + lane_width
            south += 1
        elif sample or overrange:
            index = (int(sample.group(1)) // 12 if sample else int(overrange.group(1))) // 2
            ok = y >= die[3] - 0.1 and xs[index] <= x <= xs[index] + lane_width
            north += 1
        elif name.startswith("out_"):
            ok = y >= die[3] - 0.1
            north += 1
        else:
            ok = x <= die[0] + 0.1
            west += 1
        if not ok:
            wrong.append(name)
    report.check(not wrong, f"ports on their edges, lane ports under their lane, output bus in lane order "
                            f"({south} south, {north} north, {west} west){': ' + ', '.join(wrong[:5]) if wrong else ''}")


def check_cells(report, die, components, sizes, xs, lane_width, lane_height, lane_top, plan, config):
    band = (lane_top - lane_height, lane_top)
    in_channels = [name for name, (master, x, y, _) in components.items()
                   if master not in (LANE_MASTER, SRAM_MASTER) and band[0] <= y < band[1]
                   and not master.startswith(REPEATERS)]
    report.check(not in_channels, f"channels and ends hold repeaters and taps only"
                                  f"{': ' + ', '.join(in_channels[:5]) if in_channels else ''}")

    centre = (die[0] + die[2]) / 2
    freeze = [x for name, (master, x, y, _) in components.items() if name.startswith("u_freeze.")]
    report.check(freeze and all(abs(x - centre) <= 5.0 for x in freeze),
                 f"freeze register within 5 um of the die centre x = {centre:.1f} um")

    core_x0, core_x1, core_y1 = plan["core"]["x0"], plan["core"]["x1"], plan["core"]["y1"]
    strip = (core_x1 - core_x0) * (core_y1 - lane_top)
    own = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values()
              if master in sizes and master not in (LANE_MASTER, SRAM_MASTER) and not master.startswith("TAPCELL"))
    srams = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values() if master == SRAM_MASTER)
    target = plan["strip"]["target"] * 100
    placed = 100 * (own + srams) / strip
    synthesized = 100 * plan["strip"]["utilization"]
    report.check(abs(synthesized - target) <= 1.0, f"strip utilization {synthesized:.1f} % from synthesis within 1 % of {target:.0f} %")
    density = float(config.get("PLACE_DENSITY", "1")) * 100
    report.check(placed <= density, f"strip utilization {placed:.1f} % placed under the placement density {density:.0f} %")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.check(3.5 <= aspect <= 4.5, f"die aspect {aspect:.2f}:1 (about 4:1, 3.5 to 4.5)")
    report.check(config.get("MAX_ROUTING_LAYER") == "M7", f"signal routing up to {config.get('MAX_ROUTING_LAYER')} (M7)")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed top to its floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan_top.json of scripts/floorplan_top.py")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and SRAM LEFs, for the areas")
    parser.add_argument("--chain-clocks", nargs="+", required=True, help="clock domains in chain order")
    parser.add_argument("--chain-count", type=int, required=True)
    parser.add_argument("--chain-first-bit", type=int, required=True)
    parser.add_argument("--max-length", type=int, default=1300)
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--lockup-prefix", default="DLL")
    parser.add_argument("--lockup-distance", type=float, default=5.0)
    parser.add_argument("--first-stages", default="*u_sync*.meta*")
    args = parser.parse_args()

    die, components, pins, nets = read_def(args.def_file)
    sizes = lef_sizes(args.lef)
    plan = json.loads(Path(args.floorplan).read_text())
    config = read_config(args.config)

    report = Report()
    xs, lane_width, lane_height, lane_top = check_macros(report, die, components, nets, plan)
    check_pins(report, die, pins, xs, lane_width)
    check_cells(report, die, components, sizes, xs, lane_width, lane_height, lane_top, plan, config)

    # Scan chains, as in the lane, on the names and units of the DEF
    units, _, def_components, _, def_nets, _ = check_floorplan.read_def(args.def_file)
    check_floorplan.check_chains(report, args, units, def_components, def_nets)
    print(f"top_check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
