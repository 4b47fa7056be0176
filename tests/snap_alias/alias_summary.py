#!/usr/bin/env python3
# ============================================================================
# alias_summary.py    SRAM word pair results of the bench runs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

RAMS = 4

HEADER = re.compile(r"^run (\S+), seed (-?\d+), core_clk period")
PROBE = re.compile(r"^ALIAS \S*g_ram\[(\d)\]\S* reads (\d+) partner_written (\d+) untouched (\d+) mismatches (\d+)$")
MISMATCH = re.compile(r"^ALIAS MISMATCH ")


def read_log(path):
    header = None
    verdict = None
    probes = {}
    mismatch_lines = []
    for line in path.read_text(errors="replace").splitlines():
        if (match := HEADER.match(line)):
            header = (match.group(1), int(match.group(2)))
        elif (match := PROBE.match(line)):
            probes[int(match.group(1))] = [int(match.group(k)) for k in range(2, 6)]
        elif MISMATCH.match(line):
            mismatch_lines.append(line)
        elif line == "BENCH PASS" or line.startswith("BENCH FAIL"):
            verdict = line
    return header, verdict, probes, mismatch_lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", action="append", required=True, help="RUN=LOG, once for each run")
    parser.add_argument("--ram", type=int, default=3, help="SRAM whose reads must be seen")
    args = parser.parse_args()

    failures = []
    totals = {ram: [0, 0, 0, 0] for ram in range(RAMS)}
    print(f"ALIAS {'run':<14} {'seed':>4}  {'SRAM':>4}  {'reads':>5}  {'partner':>7}  {'untouched':>9}  "
          f"{'mismatches':>10}  bench")

    for entry in args.log:
        name, _, log = entry.partition("=")
        path = Path(log)
        if not path.is_file():
            failures.append(f"{name}: missing log {path}")
            continue
        header, verdict, probes, mismatch_lines = read_log(path)

        # Run identity and verdict
        if header is None or header[0] != name:
            failures.append(f"{name}: log is of run {header[0] if header else 'none'}")
        if verdict != "BENCH PASS":
            failures.append(f"{name}: {verdict or 'run did not reach its end'}")
        if sorted(probes) != list(range(RAMS)):
            failures.append(f"{name}: probe lines for SRAMs {sorted(probes)}, expected 0 to {RAMS - 1}")
        for line in mismatch_lines[:5]:
            print(line)

        # Counts of each SRAM
        seed = header[1] if header else -1
        for ram in sorted(probes):
            counts = probes[ram]
            totals[ram] = [total + count for total, count in zip(totals[ram], counts)]
            print(f"ALIAS {name:<14} {seed:>4}  {ram:>4}  {counts[0]:>5}  {counts[1]:>7}  {counts[2]:>9}  "
                  f"{counts[3]:>10}  {'PASS' if verdict == 'BENCH PASS' else 'FAIL'}")
            if counts[3]:
                failures.append(f"{name}: {counts[3]} mismatches at SRAM {ram}")

    for ram in range(RAMS):
        reads, partner, untouched, mismatches = totals[ram]
        print(f"ALIAS total SRAM {ram}: {reads} reads, {partner} after a write to the word 32 away, "
              f"{untouched} of an untouched word, {mismatches} mismatches")

    # The aliased SRAM must be read, and read after its list has wrapped
    if totals[args.ram][0] == 0:
        failures.append(f"no reads of SRAM {args.ram}")
    elif totals[args.ram][1] == 0:
        failures.append(f"no read of SRAM {args.ram} after a write to the word 32 away")

    for text in failures:
        print(f"ALIAS FAIL {text}")
    print("ALIAS FAIL" if failures else "ALIAS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
