#!/usr/bin/env python3
# ============================================================================
# restart_summary.py    Restart run results of one seed
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

MARKER_PERIOD = 128
ALIGN_DELAY = 32

HEADER = re.compile(r"^run (\S+), seed (-?\d+), core_clk period")
RESTART = re.compile(r"^restart +(\d+): first valid stream (\d+), deskew ([0-7 ]+), drift")
LATENCY = re.compile(r"^buffer latency less deskew: .*\(span +([0-9.]+) cycles\)$")
ERROR = re.compile(r"^ERROR [0-9.]+ ns: (.*)$")

# Bench messages of a word lost or read twice, and of a missed alignment
SLIP = re.compile(r"output slip|output not continuous|STATUS|latency varies")
ALIGNMENT = re.compile(r"first valid output|DESKEW|did not rise")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--restarts", type=int, default=10)
    args = parser.parse_args()

    if not args.log.is_file():
        print(f"RESTART seed {args.seed}: FAIL missing log {args.log}")
        return 1

    header = None
    restarts = {}
    errors = []
    span = None
    verdict = None
    for line in args.log.read_text(errors="replace").splitlines():
        if (match := HEADER.match(line)):
            header = (match.group(1), int(match.group(2)))
        elif (match := RESTART.match(line)):
            restarts[int(match.group(1))] = int(match.group(2))
        elif (match := LATENCY.match(line)):
            span = float(match.group(1))
        elif (match := ERROR.match(line)):
            errors.append(match.group(1))
        elif line == "BENCH PASS" or line.startswith("BENCH FAIL"):
            verdict = line

    # Alignment: every first valid output 32 cycles after a marker
    aligned = sum(1 for stream in restarts.values() if (stream - ALIGN_DELAY) % MARKER_PERIOD == 0)
    alignment_errors = [text for text in errors if ALIGNMENT.search(text)]
    slips = [text for text in errors if SLIP.search(text)]

    failures = []
    if header is None:
        failures.append("no run header")
    elif header != ("restart", args.seed):
        failures.append(f"log is of run {header[0]} seed {header[1]}")
    if verdict is None:
        failures.append("run did not reach its end")
    elif verdict != "BENCH PASS":
        failures.append(verdict)
    if sorted(restarts) != list(range(1, args.restarts + 1)):
        failures.append(f"{len(restarts)} of {args.restarts} restarts completed")
    if span is None:
        failures.append("no latency line")
    if slips:
        failures.append(f"{len(slips)} slip messages")
    if aligned != args.restarts or alignment_errors:
        failures.append(f"alignment missed ({len(alignment_errors)} messages)")
    for text in errors[:5]:
        print(f"RESTART seed {args.seed}: {text}")

    span_text = f"{span:.3f}" if span is not None else "none"
    print(f"RESTART seed {args.seed}: {len(restarts)} restarts, {len(slips)} slips, "
          f"marker aligned in {aligned} of {args.restarts}, {len(errors)} errors, "
          f"latency span {span_text} cycles, {'FAIL' if failures else 'PASS'}")
    for failure in failures:
        print(f"RESTART seed {args.seed}: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
