#!/usr/bin/env python3
# ============================================================================
# floorplan_lane.py    Lane outline, held at release 1.0's, and its utilization
# ============================================================================

import argparse
import json
import math
import sys
from pathlib import Path

from liberty_areas import netlist_cells, read_areas, scan_twin

# ============================================================================
# Grid
# ============================================================================

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# The eight lanes abut the top's south edge at one pitch, so the width is a
# multiple of the site width and of the M4 to M5 track pitch (0.048 um)
WIDTH_GRID = 0.432
MARGIN = 1.08

# ============================================================================
# Top die around the lanes
# ============================================================================

# The lane row fills the width at which the top's north strip, at the height
# of its upright SRAM column, is 53% full. The top's own cell area is that of
# its synthesis at N_INTERP = 3.
LANES = 8
TOP_CELL_AREA = 4401.3   # um2, top's own cells
SRAM_AREA = 6224.4       # um2, four fakeram7_64x256
STRIP_HEIGHT = 49.14     # SRAM column in whole rows
STRIP_TARGET = 0.53
CHANNEL = 0.432          # nothing crosses the lane band, so one grid step
END = 0.432              # lane row end, each side
TOP_MARGIN = 0.54        # top core to die on the west, east and north sides

# From release 1.1 on the outline is held at that of release 1.0 (run L15),
# since the top's die, the lane row and the lane pins rest on it. The height
# is no longer taken from the synthesized area: the script gives the
# utilization that the held outline makes and stops when it leaves the
# window around the target that check_floorplan.py holds.
FROZEN_DIE_UM = (50.544, 61.02)
UTILIZATION_WINDOW = 0.01


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_near(value, step):
    return round(value / step) * step


def lane_width_for_strip():
    """Lane die width at which the lane row spans the 53% strip."""
    strip_width = (TOP_CELL_AREA + SRAM_AREA) / (STRIP_TARGET * STRIP_HEIGHT)
    width = (strip_width - (LANES - 1) * CHANNEL - 2 * END) / LANES
    return width, strip_width


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.58)
    parser.add_argument("--mk", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    for path in [args.netlist, *args.lib]:
        if not Path(path).is_file():
            sys.exit(f"floorplan_lane: missing input {path}")

    # Cell area after the scan swap
    areas = read_areas(args.lib)
    counts = netlist_cells(args.netlist, areas)
    if not counts:
        sys.exit(f"floorplan_lane: no library cells in {args.netlist}")
    cell_area = 0.0
    flops = 0
    for cell, count in counts.items():
        twin = scan_twin(cell)
        if twin:
            flops += count
            cell_area += count * areas[twin]
        else:
            cell_area += count * areas[cell]

    # Width from the strip, on the lane pitch grid
    core_area = cell_area / args.utilization
    exact_width, strip_width = lane_width_for_strip()
    die_width = round(snap_near(exact_width, WIDTH_GRID), 4)

    # The height that the utilization target would ask for, in whole rows,
    # is reported beside the held outline
    core_width = die_width - 2 * MARGIN
    height_for_target = round(snap_up(core_area / core_width, ROW_HEIGHT) + 2 * MARGIN, 4)
    if abs(die_width - FROZEN_DIE_UM[0]) > 1e-6:
        sys.exit(f"floorplan_lane: the strip asks for a die width of {die_width:.3f} um, "
                 f"not the held {FROZEN_DIE_UM[0]:.3f} um")
    die_height = FROZEN_DIE_UM[1]
    core_height = round(die_height - 2 * MARGIN, 4)
    rows = core_height / ROW_HEIGHT
    if abs(rows - round(rows)) > 1e-6:
        sys.exit(f"floorplan_lane: a core height of {core_height} um is not a whole number of rows")
    utilization = cell_area / (core_width * core_height)
    if abs(utilization - args.utilization) > UTILIZATION_WINDOW:
        sys.exit(f"floorplan_lane: {cell_area:.1f} um2 of cells fill the held outline to "
                 f"{100 * utilization:.2f}%, outside {100 * args.utilization:.0f}% "
                 f"+/- {100 * UTILIZATION_WINDOW:.0f}%")
    top_core_width = LANES * die_width + (LANES - 1) * CHANNEL + 2 * END
    top_width = top_core_width + 2 * TOP_MARGIN
    top_height = die_height + STRIP_HEIGHT + TOP_MARGIN

    figures = {
        "cells": sum(counts.values()),
        "scan_flops": flops,
        "cell_area_um2": round(cell_area, 3),
        "die_um": [die_width, die_height],
        "die_height_for_target_um": height_for_target,
        "core_um": [round(core_width, 3), round(core_height, 3)],
        "margin_um": MARGIN,
        "utilization_pct": round(100 * utilization, 2),
        "target_pct": round(100 * args.utilization, 2),
        "width_for_strip_um": round(exact_width, 3),
        "strip_width_um": round(strip_width, 3),
        "top_die_um": [round(top_width, 2), round(top_height, 2)],
        "top_aspect": round(top_width / top_height, 3),
    }
    Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")

    die = f"0 0 {die_width:.3f} {die_height:.3f}"
    core = f"{MARGIN:.3f} {MARGIN:.3f} {die_width - MARGIN:.3f} {die_height - MARGIN:.3f}"
    Path(args.mk).write_text(
        "# Generated by scripts/floorplan_lane.py\n"
        f"export DIE_AREA  = {die}\n"
        f"export CORE_AREA = {core}\n"
    )
    print(f"floorplan_lane: {figures['cells']} cells, {cell_area:.1f} um2 with scan flops, "
          f"die {die_width:.3f} x {die_height:.2f} um (width {exact_width:.2f} for a {STRIP_TARGET:.0%} strip, "
          f"top about {top_width:.1f} x {top_height:.1f} um), utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
