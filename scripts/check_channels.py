#!/usr/bin/env python3
# ============================================================================
# check_channels.py    Lane row, channel widths and SRAM pin edges
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Outward normal of a macro edge after each DEF orientation
ROTATE = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGE_NORMAL = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}
NORMAL_EDGE = {normal: edge for edge, normal in EDGE_NORMAL.items()}
SOUTH_PORT_PREFIXES = ("lane_", "trim_")


class InputError(Exception):
    pass


# ============================================================================
# LEF
# ============================================================================

def read_lef(path):
    macros = {}
    macro = None
    pin = None
    use = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = {"size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise InputError(f"{path}:{number}: unparsed SIZE")
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin, use, layer = words[1], "SIGNAL", None
            macro["pins"][pin] = {"use": use, "rects": [], "shapes": []}
        elif words[0] == "LAYER" and pin is not None:
            layer = words[1]
        elif words[0] == "USE" and pin is not None:
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "RECT" and pin is not None:
            if len(words) != 5:
                raise InputError(f"{path}:{number}: unparsed RECT")
            macro["pins"][pin]["rects"].append(tuple(float(value) for value in words[1:]))
            macro["pins"][pin]["shapes"].append((layer, *(float(value) for value in words[1:])))
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) == 2 and words[1] in macros:
            macro = None
    return macros


def pin_edges(macro, names):
    width, height = macro["size"]
    edges = {}
    for name in names:
        rects = macro["pins"][name]["rects"]
        if not rects:
            raise InputError(f"pin {name} has no shape")
        x0 = min(rect[0] for rect in rects)
        y0 = min(rect[1] for rect in rects)
        x1 = max(rect[2] for rect in rects)
        y1 = max(rect[3] for rect in rects)
        distance = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edges[name] = min(distance, key=distance.get)
    return edges


# ============================================================================
# DEF
# ============================================================================

def read_def(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise InputError(f"{path}: no UNITS, rectangular DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)
    if not rows:
        raise InputError(f"{path}: no ROW statements")
    lowest_row = min(int(y) for _, y in rows) / scale

    # Top ports: layer and shape of each, placed upright
    ports = {}
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for statement in (pins.group(1).split(";") if pins else []):
        statement = " ".join(statement.split())
        name = re.match(r"^- (\S+)", statement)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not name:
            continue
        if not shape or not place or place.group(3) != "N":
            ports[name.group(1)] = None
            continue
        x, y = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        ports[name.group(1)] = (shape.group(1), (x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)

    # Nets that join a top port: the instance pins on each
    port_nets = {}
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for statement in (nets.group(1).split(";") if nets else []):
        statement = " ".join(statement.split())
        members = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        named = [pin for kind, pin in members if kind == "PIN"]
        if named:
            port_nets[named[0]] = [(kind, pin) for kind, pin in members if kind != "PIN"]

    components = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"^- (\S+) (\S+)(.*)$", statement)
        if not match:
            raise InputError(f"{path}: unparsed component: {statement[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        components[match.group(1)] = (match.group(2), location)
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: {len(components)} components read, header says {section.group(1)}")
    return die_box, lowest_row, components, ports, port_nets


def footprint(size, location):
    x, y, orient = location
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def lane_macro_shapes(macro, pin):
    found = macro["pins"].get(pin)
    return found["shapes"] if found else []


def facing(edge, orient):
    return NORMAL_EDGE[ROTATE[orient](*EDGE_NORMAL[edge])]


# ============================================================================
# Checks
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="placed top DEF")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="lane and SRAM LEF")
    parser.add_argument("--lane", default="orr_lane", help="lane master")
    parser.add_argument("--sram", default="fakeram7_64x256", help="SRAM master")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--channel-max", type=float, default=12.0, help="um")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        lines.append(text)
        print(text)

    try:
        for path in [args.def_file] + args.lef:
            if not path.is_file():
                raise InputError(f"missing input {path}")
        macros = {}
        for path in args.lef:
            macros.update(read_lef(path))
        for master in (args.lane, args.sram):
            if master not in macros or macros[master]["size"] is None:
                raise InputError(f"no LEF MACRO with SIZE for {master}")
        die, lowest_row, components, ports, port_nets = read_def(args.def_file)
    except (InputError, OSError, ValueError) as error:
        print(f"check_channels: FAIL {error}")
        return 1

    # ------------------------------------------------------------------------
    # Lanes
    # ------------------------------------------------------------------------

    lanes = {name: location for name, (master, location) in components.items() if master == args.lane}
    expected = [f"u_lane{k}" for k in range(args.lanes)]
    if sorted(lanes) != sorted(expected):
        failures.append(f"lane instances {sorted(lanes)}, expected {expected}")
    unplaced = [name for name, location in lanes.items() if location is None]
    if unplaced or not lanes:
        failures.append(f"unplaced lanes {unplaced}" if unplaced else "no lanes")
        lanes = {}
    else:
        lanes = {name: location for name, location in lanes.items() if location[2] in ROTATE}

    boxes = {name: footprint(macros[args.lane]["size"], location) for name, location in lanes.items()}
    by_x = sorted(boxes, key=lambda name: boxes[name][0])

    say(f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, lowest row at y = {lowest_row:.3f} um")
    say("")
    say(f"{'Lane':<9} {'x um':>9} {'y um':>8} {'Orient':>6} {'South gap um':>13}")
    for name in by_x:
        box = boxes[name]
        say(f"{name:<9} {box[0]:>9.3f} {box[1]:>8.3f} {lanes[name][2]:>6} {box[1] - die[1]:>13.3f}")

    if by_x and by_x != [name for name in expected if name in boxes]:
        failures.append(f"lanes from west to east are {by_x}, not in lane order")
    orientations = {location[2] for location in lanes.values()}
    if len(orientations) > 1:
        failures.append(f"lanes in {len(orientations)} orientations {sorted(orientations)}")

    # A lane abuts the south edge when its outline starts on the die edge
    for name in by_x:
        if boxes[name][1] > die[1] + 1e-6:
            failures.append(f"{name} south edge at y = {boxes[name][1]:.3f} um, "
                            f"{boxes[name][1] - die[1]:.3f} um above the die edge")

    # Each south port lies on the lane pin that its net joins, on the same
    # layer, with nothing else on the net
    on_pin = 0
    for port in sorted(name for name in ports if name.startswith("lane")):
        members = port_nets.get(port, [])
        shape = ports[port]
        if shape is None or len(members) != 1 or members[0][0] not in lanes:
            failures.append(f"port {port} does not go straight to one lane pin ({members})")
            continue
        instance, pin = members[0]
        x, y, _ = lanes[instance]
        touching = [
            lef for lef in lane_macro_shapes(macros[args.lane], pin)
            if lef[0] == shape[0] and x + lef[1] <= shape[3] and shape[1] <= x + lef[3]
            and y + lef[2] <= shape[4] and shape[2] <= y + lef[4]]
        if not touching:
            failures.append(f"port {port} ({shape[0]}) does not touch {instance}/{pin}")
        else:
            on_pin += 1
    say(f"South ports on their lane pins: {on_pin}")

    # Lane ports toward the sub-ADCs face south in the placed orientation
    lane_macro = macros[args.lane]
    south_pins = [name for name in lane_macro["pins"] if name.startswith(SOUTH_PORT_PREFIXES)]
    if not south_pins:
        failures.append(f"{args.lane} LEF has no lane_ or trim_ pins")
    try:
        edges = pin_edges(lane_macro, south_pins)
    except InputError as error:
        failures.append(str(error))
        edges = {}
    for orient in sorted(orientations):
        wrong = [pin for pin, edge in edges.items() if facing(edge, orient) != "south"]
        if wrong:
            failures.append(f"{len(wrong)} sub-ADC pins do not face south in orientation {orient} "
                            f"(first {wrong[0]})")

    # ------------------------------------------------------------------------
    # Channels
    # ------------------------------------------------------------------------

    say("")
    say(f"{'Channel':<19} {'Width um':>9}")
    for west, east in zip(by_x, by_x[1:]):
        width = boxes[east][0] - boxes[west][2]
        overlap = min(boxes[west][3], boxes[east][3]) - max(boxes[west][1], boxes[east][1])
        say(f"{west + '-' + east:<19} {width:>9.3f}")
        if width <= 0:
            failures.append(f"{west} and {east} overlap")
        elif width > args.channel_max + 1e-6:
            failures.append(f"channel {west}-{east} is {width:.3f} um wide (limit {args.channel_max:g} um)")
        if overlap <= 0:
            failures.append(f"{west} and {east} are not side by side")

    # ------------------------------------------------------------------------
    # SRAMs
    # ------------------------------------------------------------------------

    sram_macro = macros[args.sram]
    signal_pins = [name for name, pin in sram_macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    try:
        sram_edges = set(pin_edges(sram_macro, signal_pins).values()) if signal_pins else set()
    except InputError as error:
        failures.append(f"{args.sram}: {error}")
        sram_edges = set()
    if len(sram_edges) != 1:
        failures.append(f"{args.sram} signal pins on edges {sorted(sram_edges)}, expected one")
    lane_top = max((box[3] for box in boxes.values()), default=0.0)
    centre = (die[0] + die[2]) / 2

    # Pin edges face away from the die centre, west for an SRAM west of it and
    # east for one east of it, because facing the centre overflowed global routing
    srams = {name: location for name, (master, location) in components.items() if master == args.sram}
    if not srams:
        failures.append(f"no {args.sram} instances")
    say("")
    say(f"Die centre at x = {centre:.3f} um")
    say(f"{'SRAM':<32} {'x um':>9} {'y um':>8} {'Orient':>6} {'Side':>6} {'Pin edge':>9}")
    for name in sorted(srams):
        location = srams[name]
        if location is None or location[2] not in ROTATE:
            failures.append(f"{name} is not placed")
            continue
        box = footprint(sram_macro["size"], location)
        middle = (box[0] + box[2]) / 2
        side = "west" if middle < centre - 1e-6 else "east" if middle > centre + 1e-6 else "centre"
        face = facing(next(iter(sram_edges)), location[2]) if len(sram_edges) == 1 else "?"
        say(f"{name:<32} {box[0]:>9.3f} {box[1]:>8.3f} {location[2]:>6} {side:>6} {face:>9}")
        if side == "centre":
            failures.append(f"{name} is centred on the die centre, so no edge faces away from it")
        elif face != side:
            failures.append(f"{name} lies {side} of the die centre and its pin edge faces {face}, not {side}")
        if box[1] < lane_top:
            failures.append(f"{name} is not above the lanes")

    say("")
    for failure in failures:
        say(f"check_channels: FAIL {failure}")
    if not failures:
        say(f"check_channels: PASS {len(boxes)} lanes in order, channels at most {args.channel_max:g} um, "
            f"{len(srams)} SRAMs with pin edges away from the die centre")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
