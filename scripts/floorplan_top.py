#!/usr/bin/env python3
# ============================================================================
# floorplan_top.py    Top floorplan, die held at release 1.0's
# ============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_GRID_X = 0.432          # common multiple of the site and the M5 track pitch
LANES = 8
SRAMS = 4
LANE_MASTER = "orr_lane"
SRAM_MASTER = "fakeram7_64x256"

# From release 1.1 on the die is held at that of release 1.0 (run T22): the
# strip keeps its height, and the utilization that the held strip makes is
# reported. The script stops when it leaves the window around the target
# that top_check_floorplan.py holds.
FROZEN_STRIP_HEIGHT = 49.41
UTILIZATION_WINDOW = 0.01

# M4 tracks, along which the router reaches the SRAM's M4 pins
M4_OFFSET, M4_PITCH = 0.012, 0.048


# ----------------------------------------------------------------------------
# LEF and netlist reading
# ----------------------------------------------------------------------------

def lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    return sizes, classes


def pin_centre(path, macro, pin):
    inside, found = False, False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["PIN", pin]:
            found = True
        elif found and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            return (x0 + x1) / 2, (y0 + y1) / 2
    raise SystemExit(f"floorplan_top: no pin {pin} on {macro} in {path}")


def onto_track(value, offset, pitch):
    return round((offset - value) % pitch, 4)


def netlist_cells(path, sizes):
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        found = instance.match(line)
        if found and found.group(1) in sizes:
            counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


# ----------------------------------------------------------------------------
# Grid helpers
# ----------------------------------------------------------------------------

def up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 4)


def near(value, step):
    return round(round(value / step) * step, 4)


# ----------------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------------

def derive(args):
    sizes, classes = lef_sizes([args.lane_lef, args.sram_lef, *args.cell_lef])
    lane_width, lane_height = sizes[LANE_MASTER]
    sram_width, sram_height = sizes[SRAM_MASTER]


    counts = netlist_cells(args.netlist, sizes)
    own = {name: count for name, count in counts.items() if classes.get(name) == "CORE"}
    cell_count = sum(own.values())
    cell_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in own.items())
    sram_count = counts.get(SRAM_MASTER, 0)
    sram_area = sram_count * sram_width * sram_height

    # Lane row along the south edge
    margin_x = up(args.core_margin, SITE_WIDTH * 10)
    margin_y = up(args.core_margin, ROW_HEIGHT)
    margin_south = up(args.south_margin, ROW_HEIGHT)
    end = up(args.channel / 2, MACRO_GRID_X)
    pitch = up(lane_width + args.channel, MACRO_GRID_X)
    lane_x = [up(margin_x + end, MACRO_GRID_X) + index * pitch for index in range(LANES)]
    lane_x = [round(x, 4) for x in lane_x]
    lane_y = round(margin_south + up(args.south_rows, ROW_HEIGHT), 4)
    channels = [round(lane_x[index + 1] - lane_x[index] - lane_width, 4) for index in range(LANES - 1)]
    core_width = up(lane_x[-1] + lane_width + end - margin_x, MACRO_GRID_X)
    die_width = round(core_width + 2 * margin_x, 4)

    # North strip: held at release 1.0's height, which covers the SRAM
    # column; the height that the utilization target alone would ask for
    # is reported beside it
    strip_bottom = lane_y + lane_height
    column = args.under_rows + sram_height + args.north_rows
    by_utilization = (cell_area + sram_area) / (args.strip_utilization * core_width)
    if column > FROZEN_STRIP_HEIGHT:
        sys.exit(f"floorplan_top: the SRAM column needs {column:.3f} um, over the held strip of {FROZEN_STRIP_HEIGHT} um")
    strip_height = FROZEN_STRIP_HEIGHT
    core_height = up(lane_y - margin_south + lane_height + strip_height, ROW_HEIGHT)
    strip_height = round(core_height - (lane_y - margin_south) - lane_height, 4)
    die_height = round(core_height + margin_south + margin_y, 4)
    utilization = (cell_area + sram_area) / (core_width * strip_height)
    if abs(utilization - args.strip_utilization) > UTILIZATION_WINDOW:
        sys.exit(f"floorplan_top: {cell_area + sram_area:.1f} um2 fill the held strip to {100 * utilization:.2f}%, "
                 f"outside {100 * args.strip_utilization:.0f}% +/- {100 * UTILIZATION_WINDOW:.0f}%")

    # Lane width at which the strip, at its SRAM height, would meet the target
    wanted_width = (cell_area + sram_area) / (args.strip_utilization * strip_height)
    wanted_lane = (wanted_width - (LANES - 1) * (pitch - lane_width) - 2 * (lane_x[0] - margin_x)) / LANES

    # SRAM j centred over lanes 2j and 2j+1, upright, with its pin edge away
    # from the die centre: the west pair as drawn (R0, pins west), the east
    # pair mirrored (MY, pins east), so each gap between SRAMs holds one pin
    # edge and the centre keeps the interpolators. Turned by 90 degrees the
    # M4 pins would lie along a horizontal edge, where the router finds no
    # access. The origin is raised a few nm so that the pins sit on M4
    # tracks. Two rows under each SRAM, between the halos, hold the freeze
    # register and the core_clk tree's nodes over the lane pairs.
    _, pin_y = pin_centre(args.sram_lef, SRAM_MASTER, "clk")
    sram_y = up(strip_bottom + args.under_rows, ROW_HEIGHT)
    sram_y = round(sram_y + onto_track(sram_y + pin_y, M4_OFFSET, M4_PITCH), 4)
    srams, orients = [], []
    for index in range(SRAMS):
        centre = (lane_x[2 * index] + lane_x[2 * index + 1] + lane_width) / 2
        srams.append((near(centre - sram_width / 2, MACRO_GRID_X), sram_y))
        orients.append("R0" if index < SRAMS // 2 else "MY")

    return {
        "lane": {"master": LANE_MASTER, "width": lane_width, "height": lane_height,
                 "origins": [(x, lane_y) for x in lane_x], "channels": channels, "end": end},
        "sram": {"master": SRAM_MASTER, "count": sram_count, "width": sram_width, "height": sram_height,
                 "orientations": orients, "origins": srams, "area": round(sram_area, 2)},
        "top": {"cells": cell_count, "cell_area": round(cell_area, 2)},
        "die": {"width": die_width, "height": die_height, "aspect": round(die_width / die_height, 3)},
        "core": {"x0": margin_x, "y0": margin_south, "x1": round(margin_x + core_width, 4),
                 "y1": round(margin_south + core_height, 4)},
        "strip": {"y0": round(strip_bottom, 4), "height": strip_height, "width": core_width,
                  "column": round(column, 3), "by_utilization": round(by_utilization, 3),
                  "target": args.strip_utilization, "utilization": round(utilization, 4),
                  "lane_width_for_target": round(wanted_lane, 2)},
        "under_rows": round(sram_y - strip_bottom, 4),
        "south_rows": round(lane_y - margin_south, 4),
    }


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def make_fragment(plan):
    core, die = plan["core"], plan["die"]
    return (
        "# ============================================================================\n"
        "# floorplan_top.mk    Die and core of orr_top\n"
        "# ============================================================================\n"
        f"export DIE_AREA  = 0 0 {die['width']} {die['height']}\n"
        f"export CORE_AREA = {core['x0']} {core['y0']} {core['x1']} {core['y1']}\n"
    )


def tcl_list(points):
    return " ".join(f"{{{x} {y}}}" for x, y in points)


def placement_tcl(plan):
    lane, sram = plan["lane"], plan["sram"]
    return f"""# ============================================================================
# floorplan_top.tcl    Lane and SRAM places of orr_top
# ============================================================================

namespace eval ::floorplan {{
    variable lane_master  {lane['master']}
    variable lane_origins {{{tcl_list(lane['origins'])}}}
    variable sram_master  {sram['master']}
    variable sram_orients {{{' '.join(sram['orientations'])}}}
    variable sram_origins {{{tcl_list(sram['origins'])}}}
    variable strip_y0     {plan['strip']['y0']}
    variable core         {{{plan['core']['x0']} {plan['core']['y0']} {plan['core']['x1']} {plan['core']['y1']}}}
}}

proc ::floorplan::instances {{master}} {{
    set found {{}}
    foreach inst [[ord::get_db_block] getInsts] {{
        if {{[[$inst getMaster] getName] eq $master}} {{
            lappend found $inst
        }}
    }}
    return $found
}}

# Lane index from the top port that drives the lane's forwarded clock pin
proc ::floorplan::lane_index {{inst}} {{
    set net [[$inst findITerm lane_clk] getNet]
    foreach bterm [$net getBTerms] {{
        if {{[regexp {{^lane_clk(\\d+)$}} [$bterm getName] -> index]}} {{
            return $index
        }}
    }}
    error "no lane_clk port drives [$inst getName]"
}}

proc ::floorplan::lanes {{}} {{
    variable lane_master
    set found {{}}
    foreach inst [instances $lane_master] {{
        dict set found [lane_index $inst] $inst
    }}
    return $found
}}

# SRAM index from the order of the instance names (u_ram0 to u_ram3)
proc ::floorplan::srams {{}} {{
    variable sram_master
    set named {{}}
    foreach inst [instances $sram_master] {{
        lappend named [list [$inst getName] $inst]
    }}
    set found {{}}
    set index 0
    foreach pair [lsort -dictionary -index 0 $named] {{
        dict set found $index [lindex $pair 1]
        incr index
    }}
    return $found
}}

proc ::floorplan::place_macros {{}} {{
    variable lane_origins
    variable sram_origins
    variable sram_orients
    set lanes [lanes]
    if {{[dict size $lanes] != [llength $lane_origins]}} {{
        error "found [dict size $lanes] lanes, the floorplan has [llength $lane_origins]"
    }}
    dict for {{index inst}} $lanes {{
        place_macro -macro_name [$inst getName] -location [lindex $lane_origins $index] -orientation R0 -exact
    }}
    set srams [srams]
    if {{[dict size $srams] != [llength $sram_origins]}} {{
        error "found [dict size $srams] SRAMs, the floorplan has [llength $sram_origins]"
    }}
    dict for {{index inst}} $srams {{
        place_macro -macro_name [$inst getName] -location [lindex $sram_origins $index] \\
            -orientation [lindex $sram_orients $index] -exact
    }}
}}
"""


def report(plan):
    lane, sram, top, die, strip = plan["lane"], plan["sram"], plan["top"], plan["die"], plan["strip"]
    rows = [
        ("Top cells (own)", f"{top['cells']}"),
        ("Top cell area", f"{top['cell_area']:.1f} um2"),
        ("SRAM area", f"{sram['count']} x {sram['width']} x {sram['height']} um = {sram['area']:.1f} um2"),
        ("Lane outline", f"{lane['width']} x {lane['height']} um"),
        ("Channels", f"{min(lane['channels'])} to {max(lane['channels'])} um, ends {lane['end']} um"),
        ("Die", f"{die['width']} x {die['height']} um, aspect {die['aspect']}:1"),
        ("Strip", f"{strip['width']} x {strip['height']} um from y = {strip['y0']} um"),
        ("Strip by SRAM column", f"{strip['column']} um"),
        ("Strip by utilization", f"{strip['by_utilization']} um at {strip['target']:.0%}"),
        ("Strip utilization", f"{strip['utilization']:.1%}"),
        ("Lane width for target", f"{strip['lane_width_for_target']} um"),
        ("Rows under the SRAMs", f"{plan['under_rows']} um"),
        ("Rows under the lanes", f"{plan['south_rows']} um"),
    ]
    width = max(len(name) for name, _ in rows)
    return "\n".join(f"{name:<{width}}  {value}" for name, value in rows) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Derive the floorplan of orr_top.")
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--strip-utilization", type=float, default=0.53)
    parser.add_argument("--channel", type=float, default=0.432)
    parser.add_argument("--under-rows", type=float, default=1.89)
    parser.add_argument("--north-rows", type=float, default=0.54)
    parser.add_argument("--south-rows", type=float, default=0.0)
    parser.add_argument("--core-margin", type=float, default=0.54)
    parser.add_argument("--south-margin", type=float, default=0.0)
    args = parser.parse_args()

    plan = derive(args)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan_top.mk").write_text(make_fragment(plan))
    (out / "floorplan_top.tcl").write_text(placement_tcl(plan))
    (out / "floorplan_top.json").write_text(json.dumps(plan, indent=2) + "\n")
    (out / "floorplan_top.txt").write_text(report(plan))
    print(report(plan), end="")


if __name__ == "__main__":
    main()
