# ============================================================================
# liberty_areas.py    Cell areas and netlist cell counts
# ============================================================================

import gzip
import re
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def netlist_cells(path, known):
    counts = Counter()
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) in known:
            counts[match.group(1)] += 1
    return counts


# Scan twins of the plain flops
def scan_twin(cell):
    match = re.match(r"DFF(H|L)QNx([123])_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        return None
    edge, drive, vt = match.groups()
    return f"SDF{edge}x{drive}_ASAP7_75t_{vt}"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    return match.group(1) if match else None
