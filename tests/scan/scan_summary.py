#!/usr/bin/env python3
# ============================================================================
# scan_summary.py    Shifted chains against the netlist and layout
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAIN_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) inverted ([01]) checked (\d+)(?: wrong (\d+))? (PASS|FAIL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
SCAN_FLOPS = ("SDF",)


class InputError(Exception):
    pass


def plain(name):
    return name.strip().replace("\\", "")


def port_bits(text):
    """Bits of a comma list and ranges, such as 0,1 or 16-22"""
    bits = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        bits += range(int(first), int(last or first) + 1)
    return bits


# ============================================================================
# Simulation log
# ============================================================================

def read_log(path, chains):
    if not path.is_file():
        raise InputError(f"missing input {path}")
    lengths = {}
    inverted = {}
    verdicts = {}
    passed = False
    for line in path.read_text().splitlines():
        if not line.startswith("SCAN "):
            continue
        match = CHAIN_LINE.match(line)
        if match:
            chain = int(match.group(1))
            lengths[chain] = int(match.group(2))
            inverted[chain] = int(match.group(3))
            verdicts[chain] = match.group(6)
        elif line == f"SCAN PASS {chains} chains":
            passed = True
        elif not line.startswith("SCAN FAIL"):
            raise InputError(f"{path}: unparsed line: {line}")
    return lengths, inverted, verdicts, passed


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path, module):
        if not path.is_file():
            raise InputError(f"missing input {path}")
        text = path.read_text()
        match = re.search(rf"^module\s+{module}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
        if not match:
            raise InputError(f"{path} has no module {module}")
        body = match.group(1)

        # Nets joined by assign statements share one name
        self.alias = {}
        for left, right in ASSIGN.findall(body):
            self.alias[self.net(left)] = self.net(right)

        self.masters = {}
        self.pins = {}
        self.connections = defaultdict(list)
        self.instance_pins = defaultdict(list)
        for master, name, ports in INSTANCE.findall(body):
            name = plain(name)
            self.masters[name] = master
            for pin, value in CONNECTION.findall(ports):
                if value.startswith("{"):
                    nets = value.strip("{}").split(",")
                    bits = [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]
                else:
                    bits = [(pin, value)]
                for pin_bit, net in bits:
                    net = self.net(net)
                    self.pins[(name, pin_bit)] = net
                    self.connections[net].append((name, pin_bit))
                    self.instance_pins[name].append(pin_bit)
        self.drivers = {}
        for (name, pin), net in self.pins.items():
            if pin in OUTPUT_PINS:
                self.drivers[net] = (name, pin)

    def net(self, name):
        name = plain(name)
        while name in self.alias:
            name = self.alias[name]
        return name

    def kind(self, name):
        return self.masters.get(name, "")


# ============================================================================
# Chains
# ============================================================================

class Chain:
    def __init__(self):
        self.items = []
        self.inverted = 0
        self.end = None
        self.error = None

    def flops(self):
        return [item[1] for item in self.items if item[0] == "flop"]

    def latches(self):
        """(latch, flop before it) of each lockup latch"""
        found = []
        for index, item in enumerate(self.items):
            if item[0] == "latch":
                before = [entry[1] for entry in self.items[:index] if entry[0] == "flop"]
                found.append((item[1], before[-1] if before else None))
        return found

    def blocks(self):
        return [(item[1], item[2]) for item in self.items if item[0] == "block"]


def reach(netlist, net, block, lockup_prefix, outputs):
    """Scan inputs, block chain inputs and ports that NET reaches through
    buffers, inverters and lockup latches, each with its inversion and the
    latch on its way. Repair trees across the top can be a dozen cells deep."""
    targets = []
    frontier = [(net, 0, None)]
    seen = set()
    for _ in range(64):
        following = []
        for current, inverted, latch in frontier:
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                targets.append(("port", outputs[current], inverted, latch))
            for name, pin in netlist.connections.get(current, []):
                master = netlist.kind(name)
                if master.startswith(SCAN_FLOPS) and pin == "SI":
                    targets.append(("flop", name, inverted, latch))
                elif master == block and pin.startswith("scan_in["):
                    targets.append(("block", (name, int(pin[8:-1])), inverted, latch))
                elif master.startswith(lockup_prefix) and pin == "D":
                    following.append((netlist.pins.get((name, "Q")), inverted, name))
                elif master.startswith(BUFFERS) and pin == "A":
                    following.append((netlist.pins.get((name, "Y")), inverted, latch))
                elif master.startswith(INVERTERS) and pin == "A":
                    following.append((netlist.pins.get((name, "Y")), inverted ^ 1, latch))
        frontier = [item for item in following if item[0]]
    return targets


def trace(netlist, bit, block, lockup_prefix, outputs):
    chain = Chain()
    net = netlist.net(f"scan_in[{bit}]")
    visited = set()
    while True:
        targets = reach(netlist, net, block, lockup_prefix, outputs)
        if len(targets) != 1:
            names = ", ".join(str(target[1]) for target in targets[:4]) or "nothing"
            chain.error = f"net {net} after {len(chain.flops())} flops reaches {names}"
            return chain
        kind, target, inverted, latch = targets[0]
        chain.inverted ^= inverted
        if latch:
            chain.items.append(("latch", latch))
        if kind == "port":
            chain.end = target
            return chain
        if kind == "block":
            chain.items.append(("block", *target))
            net = netlist.pins.get((target[0], f"scan_out[{target[1]}]"))
            if net is None:
                chain.error = f"{target[0]} scan_out[{target[1]}] is open"
                return chain
            continue
        if target in visited:
            chain.error = f"chain returns to {target}"
            return chain
        visited.add(target)
        chain.items.append(("flop", target))
        if (target, "QN") in netlist.pins:
            net = netlist.pins[(target, "QN")]
            chain.inverted ^= 1
        else:
            net = netlist.pins.get((target, "Q"))
        if net is None:
            chain.error = f"{target} has no output net"
            return chain


def domains(netlist, clocks):
    """Functional clock of a flop, traced back from its clock pin through the
    tree's buffers, gates and the mode muxes"""
    cache = {}
    ports = {netlist.net(clock): clock for clock in clocks}

    def of_net(start):
        if start in cache:
            return cache[start]
        found = set()
        frontier = [start]
        seen = set()
        for _ in range(40):
            following = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                if net in ports:
                    found.add(ports[net])
                    continue
                driver = netlist.drivers.get(net)
                if driver is None:
                    continue
                name = driver[0]
                master = netlist.kind(name)
                if master.startswith(BUFFERS + INVERTERS):
                    following.append(netlist.pins.get((name, "A")))
                elif master.startswith("ICG"):
                    following.append(netlist.pins.get((name, "CLK")))
                else:
                    following += [netlist.pins[(name, pin)] for pin in netlist.instance_pins[name]
                                  if pin not in OUTPUT_PINS]
            frontier = following
        cache[start] = found
        return found

    return lambda flop: of_net(netlist.pins.get((flop, "CLK")))


# ============================================================================
# Layout
# ============================================================================

def read_def(path):
    """Placed origin of every component and the pins of every net"""
    if not path.is_file():
        raise InputError(f"missing input {path}")
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise InputError(f"{path} has no {name} section")
        return match.group(1)

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section("COMPONENTS"), re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            components[plain(name)] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
        else:
            components[plain(name)] = (master, None, None)

    # Connections stand before the first option of a net, its wires after it
    pins = {}
    drivers = {}
    for statement in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        net = plain(match.group(1))
        for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0]):
            name = plain(name)
            pins[(name, pin)] = net
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return components, pins, drivers


def clock_sources(layout, flop):
    """Clock nets from FLOP's clock pin back through buffers and inverters"""
    components, pins, drivers = layout
    found = []
    net = pins.get((flop, "CLK"))
    while net is not None and net not in found:
        found.append(net)
        driver = drivers.get(net)
        if driver is None or not components[driver][0].startswith(BUFFERS + INVERTERS):
            break
        net = pins.get((driver, "A"))
    return found


# ============================================================================
# Checks
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="layout of the netlist")
    parser.add_argument("--chains", type=int, required=True, help="chains at the ports")
    parser.add_argument("--own", required=True, help="port bits of this level's own chains, such as 16-22")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock domains in chain order")
    parser.add_argument("--block", help="module of the hardened blocks")
    parser.add_argument("--block-log", type=Path, help="log of the block's own run")
    parser.add_argument("--block-chains", type=int, default=0, help="chains of one block")
    parser.add_argument("--max-length", type=int, default=1300)
    parser.add_argument("--balance", type=float, default=0.10)
    parser.add_argument("--lockup-prefix", default="DLL")
    parser.add_argument("--lockup-distance", type=float, default=5.0, help="um")
    parser.add_argument("--first-stages", default="*u_sync*.meta*")
    args = parser.parse_args()

    failures = []
    try:
        lengths, inverted, verdicts, passed = read_log(args.log, args.chains)
        netlist = Netlist(args.netlist, args.module)
        layout = read_def(args.def_file)
        block_lengths, block_inverted = {}, {}
        if args.block_log:
            block_lengths, block_inverted, _, _ = read_log(args.block_log, args.block_chains)
    except InputError as error:
        print(f"scan_summary: FAIL {error}")
        return 1

    # Shift results
    for chain in range(args.chains):
        if chain not in lengths:
            failures.append(f"no result for chain {chain}")
        elif verdicts[chain] != "PASS":
            failures.append(f"chain {chain} failed to shift")
    if not passed:
        failures.append("the simulation did not pass")

    # Each chain in the netlist, from its scan_in bit to its scan_out bit
    own = port_bits(args.own)
    domain_of = domains(netlist, args.clocks)
    components = layout[0]
    on_chain = set()
    own_lengths = []
    blocks_seen = []
    outputs = {netlist.net(f"scan_out[{bit}]"): bit for bit in range(args.chains)}
    for bit in range(args.chains):
        chain = trace(netlist, bit, args.block, args.lockup_prefix, outputs)
        measured = lengths.get(bit)
        if chain.error or chain.end != bit:
            print(f"chain {bit:2d}  broken: {chain.error or f'ends at scan_out[{chain.end}]'}")
            failures.append(f"chain {bit} does not run from scan_in[{bit}] to scan_out[{bit}]")
            continue
        flops = chain.flops()
        on_chain.update(flops)

        # Chains through a block keep the block's own length and polarity
        if bit not in own:
            blocks = chain.blocks()
            blocks_seen += blocks
            expected = len(flops) + sum(block_lengths.get(inner, 0) for _, inner in blocks)
            polarity = chain.inverted
            for _, inner in blocks:
                polarity ^= block_inverted.get(inner, 0)
            route = " then ".join(f"{name} chain {inner}" for name, inner in blocks) or "no block"
            print(f"chain {bit:2d}  {route}, {len(flops)} own flops: {expected} expected, shifted {measured}, "
                  f"inverted {inverted.get(bit)} (expected {polarity})")
            if len(blocks) != 1 or flops or any(inner not in block_lengths for _, inner in blocks):
                failures.append(f"chain {bit} passes {route} and {len(flops)} own flops, not one block chain alone")
            if measured != expected or inverted.get(bit) != polarity:
                failures.append(f"chain {bit} shifted {measured} inverted {inverted.get(bit)}, "
                                f"the netlist gives {expected} inverted {polarity}")
            continue

        # Own chains: domains in order, changing once at most and only at a latch
        own_lengths.append(len(flops))
        clocks = []
        for flop in flops:
            found = domain_of(flop)
            clocks.append(sorted(found)[0] if len(found) == 1 else "unknown")
        latches = chain.latches()
        latch_at = [flops.index(before) + 1 for _, before in latches if before]
        changes = [index for index in range(1, len(flops)) if clocks[index] != clocks[index - 1]]
        runs = []
        for index, clock in enumerate(clocks):
            if index in latch_at:
                runs.append([latches[latch_at.index(index)][0], None])
            if runs and runs[-1][0] == clock:
                runs[-1][1] += 1
            else:
                runs.append([clock, 1])
        segments = ", ".join(name if count is None else f"{name} {count}" for name, count in runs)
        last = flops[-1] if flops else "nothing"
        print(f"chain {bit:2d}  {len(flops)} flops ({segments}), shifted {measured}, "
              f"inverted {inverted.get(bit)} (expected {chain.inverted}), ends at {last}")
        if measured != len(flops) or inverted.get(bit) != chain.inverted:
            failures.append(f"chain {bit} shifted {measured} inverted {inverted.get(bit)}, "
                            f"the netlist gives {len(flops)} inverted {chain.inverted}")
        order = [clocks[0]] + [clocks[index] for index in changes] if flops else []
        if "unknown" in clocks or order != [clock for clock in args.clocks if clock in order]:
            failures.append(f"chain {bit} passes {' then '.join(order)}, not in the order {' '.join(args.clocks)}")
        if len(changes) > 1 or latch_at != changes or len(latch_at) != len(latches):
            failures.append(f"chain {bit} changes clock domain before flops {changes}, "
                            f"its lockup latches stand before flops {latch_at}")
        ends = [last] + [before for _, before in latches if before]
        for end in ends:
            if fnmatch.fnmatchcase(end, args.first_stages):
                failures.append(f"chain {bit} or its first domain ends at {end}, a synchronizer's first stage")

        # Each latch beside the flop before it, on that flop's clock
        for latch, before in latches:
            master = netlist.kind(latch)
            placed = components.get(latch, (None, None, None))
            if before is None or before not in components or placed[1] is None:
                print(f"latch {latch} ({master}) on chain {bit}: not placed after a flop in {args.def_file.name}")
                failures.append(f"latch {latch} is not placed after a flop")
                continue
            distance = abs(placed[1] - components[before][1]) + abs(placed[2] - components[before][2])
            latch_clock = clock_sources(layout, latch)
            flop_clock = clock_sources(layout, before)
            if latch_clock and latch_clock[0] == flop_clock[0]:
                relation = f"on its clock net {latch_clock[0]}"
            else:
                common = [net for net in latch_clock if net in flop_clock]
                relation = f"on the buffer tree of net {common[0]}" if common else "on another clock"
            print(f"latch {latch} ({master}) after {before}: {relation}, {distance:.2f} um away")
            if not master.startswith(args.lockup_prefix) or placed[0] != master:
                failures.append(f"latch {latch} is {master} in the netlist and {placed[0]} in the layout")
            if relation == "on another clock":
                failures.append(f"latch {latch} is not clocked from the net of {before}")
            if distance > args.lockup_distance:
                failures.append(f"latch {latch} is {distance:.2f} um from {before} (at most {args.lockup_distance})")

    # Every block chain is passed once
    block_instances = sorted(name for name, master in netlist.masters.items() if master == args.block)
    expected_blocks = {(name, inner) for name in block_instances for inner in range(args.block_chains)}
    if sorted(blocks_seen) != sorted(expected_blocks):
        failures.append(f"the chains pass {len(blocks_seen)} block chains, the netlist has {len(expected_blocks)}")

    # Every scan flop of the level on one of its own chains
    scan_flops = {name for name, master in netlist.masters.items() if master.startswith(SCAN_FLOPS)}
    print(f"{args.netlist.name}: chains {args.own} hold {len(on_chain)} flops, "
          f"the netlist has {len(scan_flops)} scan flops")
    if on_chain != scan_flops:
        failures.append(f"{len(scan_flops - on_chain)} scan flops on no chain, "
                        f"{len(on_chain - scan_flops)} chain flops that are no scan flops")

    # Balance of the level's own chains
    if own_lengths:
        mean = sum(own_lengths) / len(own_lengths)
        spread = max(abs(length - mean) / mean for length in own_lengths)
        print(f"{args.netlist.name}: longest chain {max(own_lengths)} flops (at most {args.max_length}), "
              f"mean {mean:.1f}, worst {100 * spread:.1f}% from it (at most {100 * args.balance:.0f}%)")
        if max(own_lengths) > args.max_length:
            failures.append(f"longest chain {max(own_lengths)} flops, more than {args.max_length}")
        if spread > args.balance:
            failures.append(f"a chain is {100 * spread:.1f}% from the mean {mean:.1f}")
    else:
        failures.append("no own chain traced")

    for failure in failures:
        print(f"scan_summary: FAIL {failure}")
    if not failures:
        print(f"scan_summary: PASS {args.chains} chains")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
