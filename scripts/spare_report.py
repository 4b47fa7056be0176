#!/usr/bin/env python3
# ============================================================================
# spare_report.py    Spare cells of each level: count, area, leakage
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_(\w+?)_([a-z]+\d*)_(\d+)$")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP_MASTER = re.compile(r"^(SDF|DFF)")
TIE_MASTER = re.compile(r"^TIE")


class InputError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_liberty(paths):
    """Area and mean leakage (nW over the listed states) of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as library:
            text = library.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1?\s*(\w+)"?', text)
        scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}.get(unit.group(1) if unit else "", None)
        if scale is None:
            raise InputError(f"{path}: no leakage_power_unit")
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
            states = defaultdict(float)
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body):
                value = re.search(r"value\s*:\s*([\d.eE+-]+)", group.group(1))
                when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
                if value:
                    states[when.group(1) if when else ""] += float(value.group(1))
            total = re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)", body)
            if states:
                leakage = sum(states.values()) / len(states)
            else:
                leakage = float(total.group(1)) if total else 0.0
            cells[name] = (float(area.group(1)) if area else 0.0, leakage * scale)
    if not cells:
        raise InputError("no cell in the Liberty files")
    return cells


def read_components(path):
    """Name, master and placement status of each component of a DEF."""
    text = path.read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unparsed component: {' '.join(words)[:80]}")
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        components.append((words[1].replace("\\", ""), words[2], status))
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: {len(components)} components read, header says {section.group(1)}")
    return components


# ============================================================================
# Counting
# ============================================================================

def count_level(name, path, cells, failures):
    logic = 0
    spares = []
    for instance, master, status in read_components(path):
        if PHYSICAL_MASTER.match(master) or master not in cells:
            continue
        logic += 1
        match = SPARE_NAME.match(instance)
        if instance.startswith("spare_"):
            if not match:
                failures.append(f"{name}: spare {instance} has no cluster and kind in its name")
                continue
            spares.append((match.group(1), match.group(2), master, status))
    if not spares:
        failures.append(f"{name}: no spare cells in {path}")
    for cluster, kind, master, status in spares:
        if FLOP_MASTER.match(master):
            if status not in ("PLACED", "FIXED"):
                failures.append(f"{name}: spare flop of {cluster} is {status}")
        elif status != "FIXED":
            failures.append(f"{name}: spare {kind} of {cluster} is {status}, not FIXED")
    return logic, spares


def summary(spares, cells):
    flops = sum(1 for _, _, master, _ in spares if FLOP_MASTER.match(master))
    ties = sum(1 for _, _, master, _ in spares if TIE_MASTER.match(master))
    area = sum(cells[master][0] for _, _, master, _ in spares)
    leakage = sum(cells[master][1] for _, _, master, _ in spares)
    return flops, len(spares) - flops - ties, ties, area, leakage


def main():
    parser = argparse.ArgumentParser(description="Count, area and leakage of the spare cells of each level")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF")
    parser.add_argument("--lib", action="append", required=True, type=Path, help="Liberty of one corner")
    parser.add_argument("--corner", default="TT", help="name of the Liberty files' corner, for the report")
    parser.add_argument("--max-pct", type=float, default=2.0, help="spares as percent of a level's cells")
    parser.add_argument("--clusters", action="store_true", help="list the cells of each cluster")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        lines.append(text)
        print(text)

    try:
        cells = read_liberty(args.lib)
        levels = []
        for item in args.level:
            name, _, file_name = item.partition("=")
            path = Path(file_name)
            if not name or not path.is_file():
                raise InputError(f"missing input {item}")
            levels.append((name, *count_level(name, path, cells, failures)))
    except (InputError, OSError) as error:
        print(f"spare_report: FAIL {error}")
        return 1

    # Levels
    say(f"{'Level':<6} {'Cells':>7} {'Spares':>7} {'Share %':>8} {'Flops':>6} {'Gates':>6} {'Ties':>5} "
        f"{'Area um2':>9} {'Leakage nW ' + args.corner:>15}")
    for name, logic, spares in levels:
        if not spares:
            continue
        flops, gates, ties, area, leakage = summary(spares, cells)
        share = 100.0 * len(spares) / logic
        say(f"{name:<6} {logic:>7} {len(spares):>7} {share:>8.2f} {flops:>6} {gates:>6} {ties:>5} "
            f"{area:>9.2f} {leakage:>15.1f}")
        if share > args.max_pct:
            failures.append(f"{name}: spares are {share:.2f} % of the cells, over {args.max_pct:g} %")

    # Clusters
    if args.clusters:
        for name, _, spares in levels:
            if not spares:
                continue
            clusters = defaultdict(list)
            for spare in spares:
                clusters[spare[0]].append(spare)
            say("")
            say(f"{'Level':<6} {'Cluster':<12} {'Flops':>6} {'Gates':>6} {'Ties':>5} {'Area um2':>9}  Gates by kind")
            for cluster, members in sorted(clusters.items()):
                flops, gates, ties, area, _ = summary(members, cells)
                kinds = Counter(kind for _, kind, master, _ in members
                                if not FLOP_MASTER.match(master) and not TIE_MASTER.match(master))
                listing = " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
                say(f"{name:<6} {cluster:<12} {flops:>6} {gates:>6} {ties:>5} {area:>9.2f}  {listing}")

    for failure in failures:
        say(f"spare_report: FAIL {failure}")
    if not failures:
        say(f"spare_report: PASS spares at every level, at most {args.max_pct:g} % of its cells, gates and ties fixed")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
