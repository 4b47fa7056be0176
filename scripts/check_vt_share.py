#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py    Threshold-voltage mix of placed cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VT_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                    "supply0", "supply1", "tri", "logic"}


class InputError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_def(path):
    text = path.read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise InputError(f"{path}: no DESIGN or COMPONENTS section")
    declared = int(section.group(1))

    components = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"^- (\S+) (\S+)(.*)$", statement)
        if not match:
            raise InputError(f"{path}: unparsed component: {statement[:80]}")
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \(", match.group(3)) is not None
        components.append((match.group(1), match.group(2), placed))

    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, header says {declared}")
    return design.group(1), components


def read_verilog(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(#;].*?\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise InputError(f"{path}: expected one module, found {len(modules)}")

    body = re.search(r"\bmodule\b.*?\);(.*)\bendmodule\b", text, re.S).group(1)
    components = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        first = statement.split(" ", 1)[0]
        if first in VERILOG_KEYWORDS:
            continue
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if not match:
            raise InputError(f"{path}: unparsed statement: {statement[:80]}")
        components.append((match.group(2), match.group(1), True))
    return modules[0], components


# ============================================================================
# Counting
# ============================================================================

def count(components):
    all_cells = Counter()
    logic_cells = Counter()
    blocks = Counter()
    unplaced = 0
    for _, master, placed in components:
        vt = VT_PATTERN.search(master)
        if not placed:
            unplaced += 1
            continue
        if vt is None:
            blocks[master] += 1
            continue
        all_cells[vt.group(1)] += 1
        if not PHYSICAL_PATTERN.match(master):
            logic_cells[vt.group(1)] += 1
    return all_cells, logic_cells, blocks, unplaced


def shares(counter):
    total = sum(counter.values())
    return total, {vt: (100.0 * counter[vt] / total if total else 0.0) for vt in VT_NAMES}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FILE",
                        help="placed DEF or netlist of one level")
    parser.add_argument("--slvt-max", type=float, default=28.0, help="percent of cells")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        lines.append(text)
        print(text)

    try:
        levels = {}
        for item in args.level:
            name, _, file_name = item.partition("=")
            path = Path(file_name)
            if not name or not file_name or not path.is_file():
                raise InputError(f"missing input {item}")
            reader = read_def if path.suffix == ".def" else read_verilog
            design, components = reader(path)
            levels[name] = (design, path, count(components))
    except (InputError, OSError) as error:
        print(f"check_vt_share: FAIL {error}")
        return 1

    # Per level
    say(f"{'Level':<8} {'Design':<10} {'Cells':>8} {'RVT %':>7} {'LVT %':>7} {'SLVT %':>7}  Counted")
    totals = {}
    for name, (design, path, (all_cells, logic_cells, blocks, unplaced)) in levels.items():
        totals[design] = (all_cells, logic_cells, blocks)
        for label, counter in (("all placed", all_cells), ("logic only", logic_cells)):
            total, share = shares(counter)
            say(f"{name:<8} {design:<10} {total:>8} {share['R']:>7.2f} {share['L']:>7.2f} "
                f"{share['SL']:>7.2f}  {label}")
            if total == 0:
                failures.append(f"{name}: no placed standard cells in {path}")
            elif share["SL"] > args.slvt_max:
                failures.append(f"{name}: SLVT {share['SL']:.2f} % of {label} cells "
                                f"> {args.slvt_max:.0f} %")
        if unplaced:
            failures.append(f"{name}: {unplaced} unplaced components in {path}")
        for master, number in sorted(blocks.items()):
            say(f"{name:<8} {'':<10} {number:>8} block {master}")

    # Whole design, each hardened block counted once per instance
    for design, (all_cells, logic_cells, blocks) in totals.items():
        inside = [master for master in blocks if master in totals]
        if not inside:
            continue
        whole_all = Counter(all_cells)
        whole_logic = Counter(logic_cells)
        for master in inside:
            whole_all.update({vt: n * blocks[master] for vt, n in totals[master][0].items()})
            whole_logic.update({vt: n * blocks[master] for vt, n in totals[master][1].items()})
        for label, counter in (("all placed", whole_all), ("logic only", whole_logic)):
            total, share = shares(counter)
            say(f"{'whole':<8} {design:<10} {total:>8} {share['R']:>7.2f} {share['L']:>7.2f} "
                f"{share['SL']:>7.2f}  {label}, with {', '.join(inside)}")
            if share["SL"] > args.slvt_max:
                failures.append(f"whole {design}: SLVT {share['SL']:.2f} % of {label} cells "
                                f"> {args.slvt_max:.0f} %")

    for failure in failures:
        say(f"check_vt_share: FAIL {failure}")
    if not failures:
        say(f"check_vt_share: PASS SLVT at most {args.slvt_max:.0f} % at every level")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
