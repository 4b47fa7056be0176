#!/usr/bin/env python3
# ============================================================================
# top_bumps.py    Supply bump array and M9 feed points
# ============================================================================

import argparse
import json
import re
from pathlib import Path

NETS = ("VDD", "VSS")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_straps(path, layer):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {net: [] for net in NETS}
    for block in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name or name.group(1) not in straps:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps[name.group(1)].append((int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units,
                                          int(width) / units))
    return die, straps


# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

def bump_array(die, pitch, pad):
    """Checkerboard of VDD and VSS bumps on one pitch, as many as fit with their pads, centred on the die."""
    width, height = die[2] - die[0], die[3] - die[1]
    columns = max(1, int((width - pad) // pitch) + 1)
    rows = max(1, int((height - pad) // pitch) + 1)
    x0 = die[0] + (width - (columns - 1) * pitch) / 2
    y0 = die[1] + (height - (rows - 1) * pitch) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = NETS[(row + column) % 2]
            bumps.append((net, round(x0 + column * pitch, 3), round(y0 + row * pitch, 3)))
    return bumps


def feed_points(bumps, straps, pad):
    """Points on the bump's own M9 straps under its pad."""
    points = {net: [] for net in NETS}
    for net, x, y in bumps:
        for x0, y0, x1, y1, _ in straps[net]:
            if x0 == x1 and abs(x0 - x) <= pad / 2 and y0 <= y <= y1:
                points[net].append((round(x0, 3), y))
    return points


def main():
    parser = argparse.ArgumentParser(description="Place the supply bumps of orr_top and list their feed points.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch in um (neighbours alternate nets)")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    bumps = bump_array(die, args.pitch, args.pad)
    points = feed_points(bumps, straps, args.pad)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for net in NETS:
        volts = args.voltage if net == "VDD" else 0.0
        lines = [f"{x}, {y}, 0.1, {volts}" for x, y in points[net]]
        (out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
    toml = ["[power]"]
    for net in NETS:
        entries = ", ".join(f'["{args.layer}", {x}, {y}]' for x, y in points[net])
        toml.append(f"sources.{net} = [{entries}]")
    (out / "sources.toml").write_text("\n".join(toml) + "\n")
    (out / "bumps.json").write_text(json.dumps({"pitch": args.pitch, "pad": args.pad, "die": die,
                                                "bumps": bumps, "points": points}, indent=1) + "\n")
    per_net = {net: sum(1 for bump in bumps if bump[0] == net) for net in NETS}
    print(f"pitch {args.pitch} um: {len(bumps)} bumps ({per_net['VDD']} VDD, {per_net['VSS']} VSS), "
          f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points on {args.layer}")


if __name__ == "__main__":
    main()
