#!/usr/bin/env python3
# ============================================================================
# merge_lane_views.py    Lane Liberty with functional and shift arcs
# ============================================================================

# The functional view times the ports against core_clk and lane_clk, the
# shift view against scan_clk. Each mode holds the other mode's clocks at a
# constant, so one view with both sets of arcs times either mode.

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TEMPLATE = re.compile(r'^\s*lu_table_template\((\w+)\)\s*\{\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
TABLE_USE = re.compile(r'\((template_\d+)\)')


class InputError(Exception):
    pass


def block_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise InputError(f"group opened on line {start + 1} is not closed")


def read_view(path):
    """Lines of a view, and the line spans of its table templates and pins."""
    lines = Path(path).read_text().splitlines()
    templates, pins = {}, {}
    index = 0
    while index < len(lines):
        for pattern, groups in ((TEMPLATE, templates), (PIN, pins)):
            found = pattern.match(lines[index])
            if found:
                end = block_end(lines, index)
                groups[found.group(1)] = (index, end)
                index = end
                break
        index += 1
    if not pins:
        raise InputError(f"{path}: no pin groups")
    return lines, templates, pins


def timing_groups(lines, start, end, clock, name):
    """Timing groups between start and end whose related pin is clock. The
    clock pin's own insertion groups have no related pin."""
    groups = []
    index = start + 1
    while index < end:
        if TIMING.match(lines[index]):
            close = block_end(lines, index)
            body = lines[index:close + 1]
            related = [RELATED.match(line).group(1) for line in body if RELATED.match(line)]
            if not related and name != clock:
                raise InputError(f"timing group on line {index + 1} has no related_pin")
            if (related[0] if related else name) == clock:
                groups.append(body)
            index = close + 1
        else:
            index += 1
    return groups


def merge(func_path, shift_path, clock):
    func_lines, func_templates, func_pins = read_view(func_path)
    shift_lines, shift_templates, shift_pins = read_view(shift_path)

    # Shift templates under names of their own
    added_templates = []
    for name, (start, end) in shift_templates.items():
        body = shift_lines[start:end + 1]
        body[0] = body[0].replace(f"({name})", f"(shift_{name})")
        added_templates.extend(body)

    inserts = {}
    moved = 0
    for name, (start, end) in shift_pins.items():
        groups = timing_groups(shift_lines, start, end, clock, name)
        if not groups:
            continue
        if name not in func_pins:
            raise InputError(f"pin {name} of the shift view is not in the functional view")
        text = []
        for group in groups:
            text.extend(TABLE_USE.sub(lambda m: f"(shift_{m.group(1)})", line) for line in group)
        inserts[name] = text
        moved += len(groups)
    if clock not in inserts:
        raise InputError(f"the shift view has no {clock} arcs")

    out = []
    last_template = max(end for _, end in func_templates.values())
    pin_ends = {end: name for name, (_, end) in func_pins.items()}
    pin_starts = {start: name for name, (start, _) in func_pins.items()}
    for index, line in enumerate(func_lines):
        if index in pin_ends and pin_ends[index] in inserts:
            out.extend(inserts[pin_ends[index]])
        out.append(line)
        if index in pin_starts and pin_starts[index] == clock:
            out.append(line[:len(line) - len(line.lstrip())] + "  clock : true;")
        if index == last_template:
            out.extend(added_templates)
    return out, moved, len(inserts)


def main():
    parser = argparse.ArgumentParser(description="Merge the lane's shift arcs into its functional view.")
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--clock", default="scan_clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines, moved, pins = merge(args.func, args.shift, args.clock)
    except (InputError, OSError) as error:
        sys.exit(f"merge_lane_views: {error}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"merge_lane_views: {moved} {args.clock} arcs on {pins} pins added to {args.func}")


if __name__ == "__main__":
    main()
