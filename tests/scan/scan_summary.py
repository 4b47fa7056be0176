#!/usr/bin/env python3
# ============================================================================
# scan_summary.py    Scan chain lengths against the scan flops
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) inverted ([01]) checked (\d+)(?: wrong (\d+))? (PASS|FAIL)$")
SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_(?:R|L|SL)\s", re.M)


def read_log(path, chains):
    if not path.is_file():
        raise ValueError(f"missing input {path}")
    lengths = {}
    verdicts = {}
    passed = False
    for line in path.read_text().splitlines():
        if not line.startswith("SCAN "):
            continue
        match = CHAIN_LINE.match(line)
        if match:
            chain = int(match.group(1))
            lengths[chain] = int(match.group(2))
            verdicts[chain] = match.group(6)
        elif line == f"SCAN PASS {chains} chains":
            passed = True
        elif not line.startswith("SCAN FAIL"):
            raise ValueError(f"{path}: unparsed line: {line}")
    return lengths, verdicts, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains at the ports")
    parser.add_argument("--own", required=True, help="chains of this level's own flops, such as 16,17")
    parser.add_argument("--block-log", type=Path, help="log of the block's own run")
    parser.add_argument("--block-chains", type=int, default=0, help="chains of one block")
    args = parser.parse_args()

    failures = []
    try:
        lengths, verdicts, passed = read_log(args.log, args.chains)
        if not args.netlist.is_file():
            raise ValueError(f"missing input {args.netlist}")
        flops = len(SCAN_FLOP.findall(args.netlist.read_text()))
        block = None
        if args.block_log:
            block, _, _ = read_log(args.block_log, args.block_chains)
    except ValueError as error:
        print(f"scan_summary: FAIL {error}")
        return 1

    for chain in range(args.chains):
        if chain not in lengths:
            failures.append(f"no result for chain {chain}")
        elif verdicts[chain] != "PASS":
            failures.append(f"chain {chain} failed")
    if not passed:
        failures.append("the simulation did not pass")

    # Every scan flop of the level must sit on one of its own chains
    own = [int(chain) for chain in args.own.split(",")]
    total = sum(lengths.get(chain, 0) for chain in own)
    print(f"{args.netlist.name}: chains {args.own} hold {total} flops, the netlist has {flops} scan flops")
    if total != flops:
        failures.append(f"own chains hold {total} flops, netlist has {flops} scan flops")

    # Chains through the blocks keep the block's own lengths
    if block is not None:
        for chain in range(args.chains):
            if chain in own:
                continue
            inner = chain % args.block_chains
            if inner not in block or lengths.get(chain) != block[inner]:
                failures.append(f"chain {chain} is {lengths.get(chain)} long, block chain {inner} "
                                f"is {block.get(inner)}")

    for failure in failures:
        print(f"scan_summary: FAIL {failure}")
    if not failures:
        print(f"scan_summary: PASS {args.chains} chains")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
