#!/usr/bin/env python3
# ============================================================================
# buffer_classes.py    Buffer and hold cell classes of a routed level
# ============================================================================

import argparse
import collections
import os
import re
import sys
import textwrap

# ============================================================================
# Cell and name classes
# ============================================================================

PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL")
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER_MASTER = re.compile(r"^(BUF|HB[1-4])")
INVERTER_MASTER = re.compile(r"^INV")
SEQUENTIAL_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
SRAM_MASTER = re.compile(r"^fakeram")
LANE_MASTER = "orr_lane"

# Names that synthesis gives and the flow never does
SYNTHESIS_NAME = re.compile(r"^_\d+_$|[.$]")

# Inverters of rebuilt logic carry this prefix; they are logic, not buffering
REBUILT_LOGIC = re.compile(r"^remap\d+$")

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|delaybuf|clkgate_enable\d|"
                         r"(core_clk|scan_clk)_(trunk|centre|lanes|half|pair|pad|return)|"
                         r"sram_clock_buffer_|capture_clock_buffer)")
PORT_NAMES = re.compile(r"^(input\d+$|output\d+$|.*_port_buffer$)")
SCAN_NAMES = re.compile(r"^scan_(in|out)_\d+_buffer$")

# Spare cells, kept for metal-only changes, are neither logic nor buffering
SPARE_NAMES = re.compile(r"^spare_")

# Cause by instance name, in order of match
CAUSE_NAMES = [
    ("setup", re.compile(r"^(rebuffer|split)\d")),
    ("slew and load", re.compile(r"^load_slew")),
    ("wire length", re.compile(r"^(max_length|wire)\d")),
    ("hold", re.compile(r"^hold\d")),
    ("clock tree", CLOCK_NAMES),
    ("port buffers", PORT_NAMES),
    ("scan", SCAN_NAMES),
]

HOLD_ENDPOINTS = ["SRAM inputs", "lane pins", "output ports", "register data pins", "register scan inputs",
                  "register other pins", "no endpoint"]
CAUSES = (["placement slew, load and fanout", "setup", "slew and load", "wire length"]
          + ["hold, " + kind for kind in HOLD_ENDPOINTS]
          + ["clock tree", "port buffers", "scan", "synthesis", "unclassified"])

# Stage databases and steps, in flow order
STAGE_KEYS = ["floorplan", "global_place", "place_resize", "place_timing", "cts", "grt", "route", "eco", "other"]
STEPS = ["synthesis", "floorplan", "port buffering", "scan stitching", "global placement",
         "placement repair_design", "placement repair_timing", "clock tree", "post-CTS repair",
         "global-route repair", "routed repair", "routed ECO", "other"]

SPAN_BINS = [(10.0, "< 10 um"), (50.0, "10-50 um"), (100.0, "50-100 um"), (200.0, "100-200 um"),
             (float("inf"), "> 200 um")]
NO_SPAN = "no driver or load"

NET_ENDS = ["clock tree", "from lane pins", "from ports", "from SRAMs", "to lane pins", "to output ports",
            "to SRAMs", "within one unit", "between units", "no driver or load"]

FAMILIES = ["BUF", "HB1", "HB2", "HB3", "HB4", "INV"]


class InputError(Exception):
    pass


def family(master):
    for name in FAMILIES:
        if master.startswith(name):
            return name
    return "other"


# ============================================================================
# Readers
# ============================================================================

def read_lefs(paths):
    """Masters with their size, class and pins (direction, centre of first shape)."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO "):
                    master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "INPUT", "centre": None}
                    master["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "RECT" and pin is not None and pin["centre"] is None:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    pin["centre"] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) == 2 and pin is not None and words[1] in master["pins"]:
                    pin = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


def read_netlist(path):
    """Instance names and cells of a flat gate-level netlist."""
    instances = {}
    declaration = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    ended = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("endmodule"):
                ended = True
            match = declaration.match(line)
            if match and match.group(1) not in keywords:
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not ended:
        raise InputError(f"{path}: no endmodule, the netlist is cut short")
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def def_name(token):
    return token.replace("\\", "")


def read_components(path):
    """Instance names and masters of a DEF, checked against its own count."""
    names = {}
    expected = None
    ended = False
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS "):
                expected = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                ended = True
                break
            elif expected is not None:
                words = line.split()
                if words and words[0] == "-":
                    names[def_name(words[1])] = words[2]
    if expected is None or not ended or len(names) != expected:
        raise InputError(f"{path}: COMPONENTS incomplete ({len(names)} read, {expected} declared)")
    return names


def read_design(path):
    """Components with placement, ports and net connections of a DEF."""
    design = {"units": 1000.0, "components": {}, "ports": {}, "nets": {}}
    counts = {}
    section = None
    current = None
    collecting = False
    port = None
    ended = False
    with open(path) as text:
        for line in text:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    counts[section] = int(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                    ended = True
                continue
            if line.startswith("END " + section):
                section = None
                collecting = False
                continue
            if section == "COMPONENTS":
                words = line.split()
                if words and words[0] == "-":
                    current = def_name(words[1])
                    design["components"][current] = (words[2], None)
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and current in design["components"]:
                        placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                        design["components"][current] = (design["components"][current][0], placed)
            elif section == "PINS":
                words = line.split()
                if words and words[0] == "-":
                    port = {"direction": "INPUT", "location": None}
                    design["ports"][def_name(words[1])] = port
                for index, word in enumerate(words):
                    if word == "DIRECTION":
                        port["direction"] = words[index + 1]
                    elif word in ("PLACED", "FIXED", "COVER"):
                        port["location"] = (int(words[index + 2]), int(words[index + 3]))
            else:
                words = line.split()
                if not words:
                    continue
                if words[0] == "-":
                    current = []
                    design["nets"][def_name(words[1])] = current
                    words = words[2:]
                    collecting = True
                elif not collecting:
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word in ("+", ";"):
                        collecting = False
                        break
                    if word == "(" and index + 3 < len(words):
                        current.append((def_name(words[index + 1]), def_name(words[index + 2])))
                        index += 4
                        continue
                    index += 1
    for section, name in (("COMPONENTS", "components"), ("PINS", "ports"), ("NETS", "nets")):
        if counts.get(section) != len(design[name]):
            raise InputError(f"{path}: {section} incomplete ({len(design[name])} read, "
                             f"{counts.get(section)} declared)")
    if not ended:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    return design


# ============================================================================
# Connectivity
# ============================================================================

class Layout:
    def __init__(self, design, masters):
        self.units = design["units"]
        self.cells = {}
        self.ports = design["ports"]
        for name, (master, placed) in design["components"].items():
            if master not in masters:
                raise InputError(f"instance {name}: master {master} is in no LEF file")
            self.cells[name] = (master, placed)
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for net, connections in design["nets"].items():
            drivers = []
            loads = []
            for inst, pin in connections:
                if inst == "PIN":
                    direction = self.ports.get(pin, {}).get("direction", "INPUT")
                    (drivers if direction == "INPUT" else loads).append(("PIN", pin))
                    continue
                if inst not in self.cells:
                    raise InputError(f"net {net}: instance {inst} is not a component")
                pins = masters[self.cells[inst][0]]["pins"]
                if pin not in pins:
                    raise InputError(f"net {net}: {inst} ({self.cells[inst][0]}) has no pin {pin}")
                self.pin_net[(inst, pin)] = net
                if pins[pin]["direction"] == "OUTPUT":
                    drivers.append((inst, pin))
                else:
                    loads.append((inst, pin))
            self.driver[net] = drivers[0] if drivers else None
            self.loads[net] = loads

    def master(self, inst):
        return self.cells[inst][0]

    def location(self, terminal):
        """Pin location in um: port, macro pin, or the centre of a standard cell."""
        inst, pin = terminal
        if inst == "PIN":
            location = self.ports[pin]["location"]
            return None if location is None else (location[0] / self.units, location[1] / self.units)
        master, placed = self.cells[inst]
        if placed is None:
            return None
        info = self.masters[master]
        width, height = info["size"]
        x, y, orient = placed[0] / self.units, placed[1] / self.units, placed[2]
        centre = info["pins"][pin]["centre"] if info["class"].startswith("BLOCK") else None
        px, py = centre if centre else (width / 2, height / 2)
        offset = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py),
                  "FS": (px, height - py), "W": (height - py, px), "E": (py, width - px),
                  "FW": (py, px), "FE": (height - py, width - px)}[orient]
        return (x + offset[0], y + offset[1])


# ============================================================================
# Classification
# ============================================================================

def unit_of_name(name, level):
    if "." in name:
        return name.split(".")[0]
    if "$" in name:
        return f"orr_{level}"
    return None


def majority(units):
    counts = collections.Counter(unit for unit in units if unit)
    if not counts:
        return None
    best = max(counts.values())
    return sorted(unit for unit, count in counts.items() if count == best)[0]


def share(units):
    """The unit of more than half of the units given, else several units."""
    counts = collections.Counter(unit for unit in units if unit)
    if not counts:
        return None
    unit, count = counts.most_common(1)[0]
    return unit if 2 * count > sum(counts.values()) else "several units"


def span_bin(span):
    if span is None:
        return NO_SPAN
    for limit, label in SPAN_BINS:
        if span < limit:
            return label
    return SPAN_BINS[-1][1]


class Accounting:
    def __init__(self, args):
        self.level = args.level
        self.masters = read_lefs(args.lef)
        self.netlist = read_netlist(args.netlist)
        self.stages = []
        for entry in args.stage:
            key, _, path = entry.partition("=")
            if key not in STAGE_KEYS or not path:
                raise InputError(f"--stage {entry}: give KEY=DEF with KEY one of {', '.join(STAGE_KEYS)}")
            self.stages.append((key, path, read_components(path)))
        self.final_path = args.final
        self.final_step = args.final_step
        self.layout = Layout(read_design(args.final), self.masters)
        self.errors = []

    # ------------------------------------------------------------------------
    # Counted cells
    # ------------------------------------------------------------------------

    def is_physical(self, master):
        info = self.masters[master]
        return bool(PHYSICAL_MASTER.match(master)) or any(kind in info["class"] for kind in PHYSICAL_CLASSES)

    def select(self):
        self.logic = 0
        self.macros = 0
        self.spares = 0
        self.rebuilt_inverters = 0
        self.counted = {}
        for name, (master, _) in self.layout.cells.items():
            if self.is_physical(master):
                continue
            if self.masters[master]["class"].startswith("BLOCK"):
                self.macros += 1
                continue
            if SPARE_NAMES.match(name):
                self.spares += 1
                continue
            self.logic += 1
            if BUFFER_MASTER.match(master):
                self.counted[name] = family(master)
            elif INVERTER_MASTER.match(master) and name not in self.netlist:
                if REBUILT_LOGIC.match(name):
                    self.rebuilt_inverters += 1
                else:
                    self.counted[name] = "INV"
            if name not in self.netlist and SYNTHESIS_NAME.search(name) and not self.copied(name):
                self.errors.append(f"{name} ({master}) has a synthesis name but is not in the synthesized netlist")

    def copied(self, name):
        """A cell that the flow made beside a synthesized one is named after it (tie cells)."""
        match = re.match(r"^(.*)_\d+$", name)
        return bool(match) and match.group(1) in self.netlist

    # ------------------------------------------------------------------------
    # Step
    # ------------------------------------------------------------------------

    def stage_of(self, name):
        """Stage from which the cell stays in the layout: its last absence decides."""
        key = "synthesis" if name in self.netlist else None
        for stage, _, names in self.stages:
            if name in names:
                key = key or stage
            else:
                key = None
        return key or self.final_step

    def step(self, name, stage):
        if stage == "synthesis":
            return "synthesis"
        if PORT_NAMES.match(name) and stage in ("global_place", "cts"):
            return "port buffering"
        if SCAN_NAMES.match(name):
            return "scan stitching"
        if CLOCK_NAMES.match(name) and stage == "cts":
            return "clock tree"
        return {"floorplan": "floorplan", "global_place": "global placement",
                "place_resize": "placement repair_design",
                "place_timing": "placement repair_timing", "cts": "post-CTS repair",
                "grt": "global-route repair", "route": "routed repair", "eco": "routed ECO"}.get(stage, "other")

    # ------------------------------------------------------------------------
    # Trees of buffered nets
    # ------------------------------------------------------------------------

    def transparent(self, inst):
        return inst in self.counted

    def output_net(self, inst):
        return self.layout.pin_net.get((inst, "Y"))

    def input_net(self, inst):
        return self.layout.pin_net.get((inst, "A"))

    def root_net(self, inst):
        net = self.input_net(inst)
        seen = {inst}
        while net is not None:
            driver = self.layout.driver.get(net)
            if driver is None or driver[0] == "PIN" or not self.transparent(driver[0]) or driver[0] in seen:
                return net
            seen.add(driver[0])
            net = self.input_net(driver[0])
        return None

    def leaves(self, net):
        """Cells of the tree below a net and the pins at its ends."""
        members = []
        ends = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.layout.loads.get(current, []):
                if load[0] != "PIN" and self.transparent(load[0]) and load[1] == "A":
                    members.append(load[0])
                    below = self.output_net(load[0])
                    if below is not None:
                        stack.append(below)
                else:
                    ends.append(load)
        return members, ends

    def build_trees(self):
        self.tree_of = {}
        self.trees = {}
        for inst in self.counted:
            root = self.root_net(inst)
            self.tree_of[inst] = root
            if root is not None and root not in self.trees:
                members, ends = self.leaves(root)
                self.trees[root] = {"members": members, "ends": ends, "driver": self.layout.driver.get(root)}
        for root, tree in self.trees.items():
            points = [self.layout.location(end) for end in tree["ends"]]
            if tree["driver"] is not None:
                points.append(self.layout.location(tree["driver"]))
            points = [point for point in points if point is not None]
            if tree["driver"] is None or not tree["ends"] or len(points) < 2:
                tree["span"] = None
            else:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                tree["span"] = max(xs) - min(xs) + max(ys) - min(ys)

    # ------------------------------------------------------------------------
    # Units
    # ------------------------------------------------------------------------

    def pseudo_unit(self, terminal):
        inst = terminal[0]
        if inst == "PIN":
            return "ports"
        if self.layout.master(inst) == LANE_MASTER:
            return "lanes"
        return None

    def assign_units(self):
        """Unit of every logic cell: its name, else the units of its loads, else of its drivers."""
        self.unit = {}
        successors = collections.defaultdict(set)
        predecessors = collections.defaultdict(set)
        for net, driver in self.layout.driver.items():
            if driver is None or driver[0] == "PIN" or self.transparent(driver[0]):
                continue
            if net in self.trees:
                ends = self.trees[net]["ends"]
            else:
                ends = self.layout.loads.get(net, [])
            for end in ends:
                if end[0] != "PIN":
                    successors[driver[0]].add(end[0])
                    predecessors[end[0]].add(driver[0])
        for inst in self.layout.cells:
            if self.transparent(inst) or self.is_physical(self.layout.master(inst)):
                continue
            unit = self.pseudo_unit((inst, None)) or unit_of_name(inst, self.level)
            if unit:
                self.unit[inst] = unit
        for neighbours in (successors, predecessors):
            pending = [inst for inst in neighbours if inst not in self.unit and not self.transparent(inst)]
            while pending:
                found = {}
                for inst in pending:
                    unit = majority(self.unit.get(other) for other in neighbours[inst]
                                    if self.unit.get(other) not in (None, "lanes"))
                    if unit:
                        found[inst] = unit
                if not found:
                    break
                self.unit.update(found)
                pending = [inst for inst in pending if inst not in found]

    def end_unit(self, terminal):
        return self.pseudo_unit(terminal) or self.unit.get(terminal[0])

    def tree_unit(self, inst, cause):
        root = self.tree_of[inst]
        if root is None:
            return "unclassified"
        if cause == "clock tree":
            net = self.output_net(inst)
            ends = self.leaves(net)[1] if net is not None else []
            return share(self.end_unit(end) for end in ends) or "unclassified"
        return self.net_unit(root)

    def net_unit(self, root):
        """The driver's own unit, else the unit of more than half of the loads."""
        tree = self.trees[root]
        driver = tree["driver"]
        if driver is not None and driver[0] != "PIN":
            unit = unit_of_name(driver[0], self.level)
            if unit:
                return unit
        unit = share(self.end_unit(end) for end in tree["ends"]
                     if self.end_unit(end) not in (None, "lanes", "ports"))
        if unit:
            return unit
        if driver is not None and self.unit.get(driver[0]) not in (None, "lanes", "ports"):
            return self.unit[driver[0]]
        if tree["ends"] or driver is not None:
            return "lane pins and ports"
        return "unclassified"

    def driver_cell(self, root):
        driver = self.trees[root]["driver"] if root is not None else None
        if driver is None:
            return "no driver"
        if driver[0] == "PIN":
            return "input port"
        return self.layout.master(driver[0]).split("_ASAP7")[0]

    def net_ends(self, root, cause):
        """Where the buffered net runs: to or from lanes, ports or SRAMs, else between units."""
        if cause == "clock tree":
            return "clock tree"
        if root is None:
            return "no driver or load"
        tree = self.trees[root]
        driver = tree["driver"]
        ends = tree["ends"]
        if driver is None or not ends:
            return "no driver or load"
        masters = [self.layout.master(end[0]) if end[0] != "PIN" else "PIN" for end in ends]
        source = self.layout.master(driver[0]) if driver[0] != "PIN" else "PIN"
        if source == LANE_MASTER:
            return "from lane pins"
        if source == "PIN":
            return "from ports"
        if SRAM_MASTER.match(source):
            return "from SRAMs"
        if LANE_MASTER in masters:
            return "to lane pins"
        if "PIN" in masters:
            return "to output ports"
        if any(SRAM_MASTER.match(master) for master in masters):
            return "to SRAMs"
        units = {self.unit.get(driver[0])} | {self.unit.get(end[0]) for end in ends}
        return "within one unit" if len(units) == 1 else "between units"

    # ------------------------------------------------------------------------
    # Cause
    # ------------------------------------------------------------------------

    def endpoint_class(self, terminal):
        inst, pin = terminal
        if inst == "PIN":
            return "output ports"
        master = self.layout.master(inst)
        if SRAM_MASTER.match(master):
            return "SRAM inputs"
        if master == LANE_MASTER:
            return "lane pins"
        if SEQUENTIAL_MASTER.match(master):
            if pin == "D":
                return "register data pins"
            if pin == "SI":
                return "register scan inputs"
            return "register other pins"
        return None

    def hold_endpoint(self, inst):
        """Nearest endpoints of a hold cell's own fanout, through logic if need be.

        A net that reaches several classes at the same depth is put in the first
        of HOLD_ENDPOINTS, because a hold cell in front of an SRAM or lane pin
        is sized for that pin's requirement.
        """
        net = self.output_net(inst)
        if net is None:
            return "no endpoint"
        frontier = self.leaves(net)[1]
        visited = set()
        while frontier and len(visited) < 5000:
            classes = {self.endpoint_class(terminal) for terminal in frontier} - {None}
            if classes:
                return min(classes, key=HOLD_ENDPOINTS.index)
            following = []
            for cell, _ in frontier:
                if cell == "PIN" or cell in visited:
                    continue
                visited.add(cell)
                for output in self.output_pins(cell):
                    below = self.layout.pin_net.get((cell, output))
                    if below is not None:
                        following.extend(self.leaves(below)[1])
            frontier = following
        return "no endpoint"

    def output_pins(self, inst):
        pins = self.masters[self.layout.master(inst)]["pins"]
        return [pin for pin, info in pins.items() if info["direction"] == "OUTPUT"]

    def cause(self, name, step):
        if step == "synthesis":
            return "synthesis"
        for cause, pattern in CAUSE_NAMES:
            if pattern.match(name):
                if cause == "setup" and step == "global placement":
                    return "placement slew, load and fanout"
                if cause == "hold":
                    return "hold, " + self.hold_endpoint(name)
                return cause
        return "unclassified"

    # ------------------------------------------------------------------------
    # All cells
    # ------------------------------------------------------------------------

    def classify(self):
        self.select()
        self.build_trees()
        self.assign_units()
        self.rows = []
        for name, kind in sorted(self.counted.items()):
            stage = self.stage_of(name)
            step = self.step(name, stage)
            cause = self.cause(name, step)
            root = self.tree_of[name]
            span = self.trees[root]["span"] if root is not None else None
            self.rows.append({"name": name, "family": kind, "master": self.layout.master(name), "step": step,
                              "cause": cause, "unit": self.tree_unit(name, cause), "span": span_bin(span),
                              "root": root, "prefix": name_prefix(name, step),
                              "ends": self.net_ends(root, cause), "driver": self.driver_cell(root)})


def name_prefix(name, step):
    if step == "synthesis":
        return "synthesis names"
    if CLOCK_NAMES.match(name):
        return "clock tree names"
    if SCAN_NAMES.match(name):
        return "scan chain buffers"
    if name.endswith("_port_buffer"):
        return "port_buffer"
    match = re.match(r"^([A-Za-z_]+?)_?\d+$", name)
    return match.group(1) if match else "other names"


# ============================================================================
# Net classes
# ============================================================================

NET_CLASSES = ["reset nets", "lane input pins", "nets over the lanes", "others"]
RESET_PORT = re.compile(r"(rst_n|resetn)$")
RESET_REGISTER = re.compile(r"(^|[._])(rst|reset)")
TEST_MODE_PORT = "test_mode"
SINGLE_INPUT = re.compile(r"^(BUF|HB[1-4]|INV)")

# Wire this close to a lane edge is taken as access to the lane's edge pins,
# whose shapes reach 0.038 um into the outline, and not as wire over the lane
LANE_EDGE_UM = 0.1


def read_wires(path):
    """Routed wire of every net of a DEF: segments and vias as (layer, x0, y0, x1, y1)."""
    wires = {}
    section = False
    net = None
    piece = None
    with open(path) as text:
        for line in text:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words and words[0] == "-":
                net = def_name(words[1])
                wires[net] = []
                piece = None
                words = words[2:]
            index = 0
            while index < len(words):
                word = words[index]
                step = 1
                if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(words):
                    piece = {"layer": words[index + 1], "last": None}
                    step = 2
                elif word in ("+", ";"):
                    piece = None
                elif piece is None:
                    pass
                elif word == "(":
                    last = piece["last"]
                    x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                    y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                    if last is not None:
                        wires[net].append((piece["layer"], last[0], last[1], x, y))
                    piece["last"] = (x, y)
                    step = words.index(")", index) + 1 - index
                elif word in ("RECT", "VIRTUAL"):
                    step = words.index(")", index) + 1 - index
                elif word in ("MASK", "STYLE", "TAPERRULE"):
                    step = 2
                elif word != "TAPER" and piece["last"] is not None:
                    point = piece["last"]
                    wires[net].append((word, point[0], point[1], point[0], point[1]))
                index += step
    return wires


class NetClasses:
    """Reset nets, lane input pins and wire over the lanes of a routed level."""

    def __init__(self, accounting):
        self.accounting = accounting
        self.layout = accounting.layout
        self.lanes = self.lane_boxes()
        self.reset = self.reset_nets()
        self.over = set()
        self.over_layers = collections.Counter()
        self.wired = 0
        self.unwired = 0
        if self.lanes:
            self.find_over_lanes(read_wires(accounting.final_path))

    # ------------------------------------------------------------------------
    # Lane outlines
    # ------------------------------------------------------------------------

    def lane_boxes(self):
        layout = self.layout
        boxes = []
        for name, (master, placed) in sorted(layout.cells.items()):
            if master != LANE_MASTER:
                continue
            if placed is None:
                raise InputError(f"{self.accounting.final_path}: lane {name} is not placed")
            width, height = layout.masters[master]["size"]
            if placed[2] in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = placed[0] / layout.units, placed[1] / layout.units
            boxes.append((x + LANE_EDGE_UM, y + LANE_EDGE_UM, x + width - LANE_EDGE_UM, y + height - LANE_EDGE_UM))
        if self.accounting.level == "top" and not boxes:
            raise InputError(f"{self.accounting.final_path}: no {LANE_MASTER} instance, so lane input pins "
                             "and nets over the lanes cannot be found")
        return boxes

    def over_lane(self, x0, y0, x1, y1):
        low_x, high_x = sorted((x0, x1))
        low_y, high_y = sorted((y0, y1))
        return any(low_x <= box[2] and high_x >= box[0] and low_y <= box[3] and high_y >= box[1]
                   for box in self.lanes)

    def find_over_lanes(self, wires):
        """Nets with routed wire inside a lane outline."""

        # Fail without wire rather than take the box around each net's pins. The
        # lanes reach the die's south edge and every top pin lies on or beyond
        # their outlines, so no such box lies over a lane and the class would read zero.
        if not any(wires.values()):
            raise InputError(f"{self.accounting.final_path}: no routed wire in NETS, so nets over the lanes "
                             "cannot be found")
        units = self.layout.units
        for net, driver in self.layout.driver.items():
            segments = wires.get(net)
            if not segments:
                if len(self.layout.loads.get(net, [])) + (driver is not None) > 1:
                    self.unwired += 1
                continue
            self.wired += 1
            inside = [(layer, (x0, y0) != (x1, y1)) for layer, x0, y0, x1, y1 in segments
                      if self.over_lane(x0 / units, y0 / units, x1 / units, y1 / units)]
            if inside:
                self.over.add(net)
                self.over_layers.update({layer for layer, wire in inside if wire})

    # ------------------------------------------------------------------------
    # Reset nets
    # ------------------------------------------------------------------------

    def forward(self, nets, passes):
        """Nets reached from the given nets through the combinational cells that pass them."""
        layout = self.layout
        masters = self.accounting.masters
        reached = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for inst, pin in layout.loads.get(net, []):
                if inst == "PIN":
                    continue
                master = layout.master(inst)
                if masters[master]["class"].startswith("BLOCK") or SEQUENTIAL_MASTER.match(master):
                    continue
                if passes(inst, pin, master):
                    for output in self.accounting.output_pins(inst):
                        below = layout.pin_net.get((inst, output))
                        if below is not None:
                            stack.append(below)
        return reached

    def reset_nets(self):
        """Nets from a reset port or reset register through buffers, inverters and test-mode gates."""
        layout = self.layout
        masters = self.accounting.masters
        test_ports = [net for net, driver in layout.driver.items() if driver == ("PIN", TEST_MODE_PORT)]
        test_mode = self.forward(test_ports, lambda inst, pin, master: SINGLE_INPUT.match(master))

        # A gate whose other inputs all come from test_mode passes the reset in functional mode
        def passes(inst, pin, master):
            if SINGLE_INPUT.match(master):
                return True
            others = [layout.pin_net.get((inst, name)) for name, info in masters[master]["pins"].items()
                      if info["direction"] == "INPUT" and name != pin]
            return bool(others) and all(net in test_mode for net in others)

        sources = []
        for net, driver in layout.driver.items():
            if driver is None:
                continue
            if driver[0] == "PIN":
                if RESET_PORT.search(driver[1]):
                    sources.append(net)
                continue
            register = driver[0].split("$")[0]
            if SEQUENTIAL_MASTER.match(layout.master(driver[0])) and RESET_REGISTER.search(register):
                sources.append(net)
        if not sources:
            raise InputError(f"{self.accounting.final_path}: no reset port or reset register drives a net")
        return self.forward(sources, passes)

    # ------------------------------------------------------------------------
    # Classes of cells and nets
    # ------------------------------------------------------------------------

    def lane_input(self, terminal):
        inst, pin = terminal
        if inst == "PIN" or self.layout.master(inst) != LANE_MASTER:
            return False
        return self.layout.masters[LANE_MASTER]["pins"][pin]["direction"] == "INPUT"

    def cell_class(self, inst):
        """Class of a counted cell: its tree's reset, then its own fanout, then its wires."""
        accounting = self.accounting
        root = accounting.tree_of[inst]
        net = accounting.output_net(inst)
        if root is None or net is None:
            return "others"
        if root in self.reset:
            return "reset nets"
        members, ends = accounting.leaves(net)
        if any(self.lane_input(end) for end in ends):
            return "lane input pins"
        stretches = [accounting.input_net(inst), net] + [accounting.output_net(member) for member in members]
        if any(stretch in self.over for stretch in stretches):
            return "nets over the lanes"
        return "others"

    def net_class(self, net, ends, stretches):
        if net in self.reset:
            return "reset nets"
        if any(self.lane_input(end) for end in ends):
            return "lane input pins"
        if any(stretch in self.over for stretch in stretches):
            return "nets over the lanes"
        return "others"

    def net_table(self):
        """Nets of each class, a buffered net counted once with the cells on it."""
        accounting = self.accounting
        nets = collections.Counter()
        buffered = collections.Counter()
        cells = collections.Counter()
        for net, driver in self.layout.driver.items():
            if driver is not None and driver[0] != "PIN" and accounting.transparent(driver[0]):
                continue
            tree = accounting.trees.get(net)
            if tree is None:
                ends, stretches, members = self.layout.loads.get(net, []), [net], []
            else:
                ends = tree["ends"]
                members = tree["members"]
                stretches = [net] + [accounting.output_net(member) for member in members]
            kind = self.net_class(net, ends, stretches)
            if driver is not None and ends:
                nets[kind] += 1
            if members:
                buffered[kind] += 1
                cells[kind] += len(members)
        cells["others"] += sum(1 for inst in accounting.counted if accounting.tree_of[inst] is None)
        return nets, buffered, cells


def classify_nets(accounting):
    net_classes = NetClasses(accounting)
    for row in accounting.rows:
        row["net class"] = net_classes.cell_class(row["name"])
    return net_classes


# ============================================================================
# Tables
# ============================================================================

def fmt(value):
    return f"{value:,}" if isinstance(value, int) else str(value)


def rst_table(header, rows):
    cells = [[str(item) for item in header]] + [[fmt(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = [all(re.match(r"^[-\d,.]+$", row[column]) for row in cells[1:] if row[column])
               for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        parts = [text.rjust(widths[column]) if numeric[column] else text.ljust(widths[column])
                 for column, text in enumerate(row)]
        lines.append("  ".join(parts).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


class Report:
    def __init__(self, accounting):
        self.accounting = accounting
        self.rows = accounting.rows
        self.total = len(self.rows)
        self.failures = []
        self.sections = []

    def check(self, title, counts):
        total = sum(counts)
        if total != self.total:
            self.failures.append(f"table '{title}' sums to {total}, not {self.total}")

    def cross(self, title, intro, row_key, row_order, column_key, column_order, limit=None):
        table = collections.defaultdict(collections.Counter)
        for row in self.rows:
            table[row[row_key]][row[column_key]] += 1
        if row_order:
            rows_seen = list(row_order) + sorted(key for key in table if key not in row_order)
        else:
            rows_seen = sorted(table, key=lambda key: (-sum(table[key].values()), key))
        if limit and len(rows_seen) > limit:
            rest = collections.Counter()
            for key in rows_seen[limit:]:
                rest.update(table.pop(key))
            other = f"{len(rows_seen) - limit} other {row_key}s"
            table[other] = rest
            rows_seen = rows_seen[:limit] + [other]
        columns = [key for key in column_order if any(table[row][key] for row in table)]
        columns += sorted({key for row in table for key in table[row]} - set(columns))
        body = []
        for key in rows_seen:
            counts = [table[key][column] for column in columns]
            body.append([key] + counts + [sum(counts)])
        self.check(title, [row[-1] for row in body])
        totals = [sum(table[key][column] for key in table) for column in columns]
        body.append(["total"] + totals + [sum(totals)])
        self.sections.append((title, intro, rst_table([row_key] + columns + ["all"], body)))

    def largest(self, count):
        classes = collections.Counter((row["cause"], row["unit"], row["span"]) for row in self.rows)
        self.check("classes", list(classes.values()))
        body = [[cause, unit, span, number] for (cause, unit, span), number in classes.most_common(count)]
        rest = self.total - sum(row[-1] for row in body)
        body.append([f"{len(classes) - len(body)} other classes", "", "", rest])
        body.append(["total", "", "", self.total])
        return rst_table(["cause", "unit", "span", "cells"], body)

    def top_trees(self, count, cause=None):
        layout = self.accounting.layout
        per_tree = collections.defaultdict(list)
        for row in self.rows:
            if cause is None or row["cause"] == cause:
                per_tree[row["root"]].append(row)
        body = []
        ranked = sorted(((len(rows), root) for root, rows in per_tree.items() if root is not None),
                        key=lambda item: (-item[0], item[1]))
        for number, root in ranked[:count]:
            tree = self.accounting.trees[root]
            driver = tree["driver"]
            if driver is None:
                source = "none"
            elif driver[0] == "PIN":
                source = f"port {driver[1]}"
            else:
                source = f"{driver[0]} ({layout.master(driver[0]).split('_ASAP7')[0]})"
            span = "-" if tree["span"] is None else f"{tree['span']:.0f}"
            row = [root, source, len(tree["ends"]), span, self.accounting.net_unit(root), number]
            if cause is None:
                causes = collections.Counter("hold" if item["cause"].startswith("hold") else item["cause"]
                                         for item in per_tree[root])
                row.append(", ".join(f"{name} {value}" for name, value in causes.most_common()))
            body.append(row)
        if not body:
            return f"No net has {cause} cells."
        header = ["net", "driver", "fanout", "span um", "unit", "cells"] + (["causes"] if cause is None else [])
        return rst_table(header, body)


def paragraph(line):
    """Sentences wrapped to the page; tables, rules and literal lines as they are."""
    if len(line) <= 100 or "\n" in line or line.startswith((" ", "=", "..")):
        return line
    return textwrap.fill(line, 100)


def write_report(accounting, args):
    report = Report(accounting)
    rows = accounting.rows
    families = collections.Counter(row["family"] for row in rows)
    report.check("families", list(families.values()))
    level = accounting.level
    name = os.path.basename(args.out)
    project = os.getcwd()

    def relative(path):
        return os.path.relpath(os.path.abspath(path), project)

    text = []
    rule = ".. " + "=" * 75
    text += [rule, f".. {name}    Buffer and hold cell classes of orr_{level}", rule, ""]
    text += [f".. Generated by scripts/buffer_classes.py through `{args.command}`. Do not edit.", ""]
    title = f"orr_{level}: buffers and hold cells of the routed layout"
    text += ["=" * len(title), title, "=" * len(title), ""]

    text += ["1. Inputs", "=========", ""]
    text += ["Cells are read from the final layout and attributed to the first stage database from which "
             "they stay in the layout. The databases read are listed below. Those that the flow keeps "
             "without a DEF were written out as DEF by the router.", ""]
    inputs = [["synthesized netlist", relative(args.netlist)]]
    origins = dict(entry.partition("=")[::2] for entry in args.origin)
    inputs += [[key, relative(origins[key]) if key in origins else relative(path)]
               for key, path, _ in accounting.stages]
    inputs += [[f"final layout (new cells: {accounting.final_step})", relative(accounting.final_path)]]
    text += [rst_table(["database", "file"], inputs), ""]

    text += ["2. Totals", "=========", ""]
    text += ["Counted cells are every BUF and HB1 to HB4 cell, and every inverter that repair added "
             "under a buffering name (rebuffer), which are not always in pairs. Inverters of rebuilt "
             "logic (remap) and synthesized inverters are logic and are not counted. Routed logic "
             "cells leave out fill, tap, decap and other physical-only cells, the macros and the spare "
             "cells (spare_*), which are counted apart.", ""]
    summary = [["routed logic cells", accounting.logic], ["macros (not counted)", accounting.macros],
               ["spare cells (not counted)", accounting.spares],
               ["inverters of rebuilt logic (not counted)", accounting.rebuilt_inverters]]
    summary += [[f"{kind} cells", families.get(kind, 0)] for kind in FAMILIES]
    summary += [["buffers and hold cells (BUF, HB)", report.total - families.get("INV", 0)],
                ["counted cells, total", report.total]]
    text += [rst_table(["figure", "cells"], summary), ""]

    text += ["The next table gives the BUF and HB cells of each stage database by their master there, "
             "and how many of them the final layout keeps. It follows the databases and is not a "
             "partition of the total, and its last row is the total of buffers and hold cells.", "",
             stage_presence(report), ""]

    sections = [
        ("step", "3. By step", "The step that made each cell, by family.", "step", STEPS, "family", FAMILIES),
        ("cause", "4. By cause", "The cause of each cell, by family. The cause follows the instance "
         "name that the repair gives (rebuffer and split for setup, load_slew, max_length and wire, "
         "hold), the clock tree's and the flow scripts' own names, and synthesis. Rebuffer cells that "
         "timing-driven global placement keeps come from its repair_design passes, which buffer for "
         "slew, load and fanout limits, so they are a cause of their own. A hold cell is classed by the "
         "nearest endpoints of its own fanout, through logic where it drives logic, and by the first "
         "class in the table where it reaches several.", "cause", CAUSES, "family", FAMILIES),
        ("cause and step", "5. Cause by step", "Each cause split by the step that made it.",
         "cause", CAUSES, "step", STEPS),
        ("instance name", "6. By instance name", "The same cells by the prefix of their instance name, "
         "as counted for release 1.0.", "prefix", None, "family", FAMILIES),
        ("unit", "7. By unit", "A cell takes the unit named in the instance name of its buffered net's "
         "driver, where the hierarchy is kept (registers and macros). A net driven by logic, a port or "
         "a lane pin takes the unit of more than half of its loads, and is put under several units "
         "where no unit holds that many. Logic cells without a unit name take the unit of most of their "
         "loads, else of their drivers. Clock tree cells take the unit of more than half of their own "
         "sinks.",
         "unit", None, "cause", CAUSES),
        ("span", "8. By span", "The span is the half perimeter of the box around the driver and every "
         "load of the buffered net, through all of its buffers.", "span",
         [label for _, label in SPAN_BINS] + [NO_SPAN], "cause", CAUSES),
        ("net ends", "9. By the ends of the net", "Where the buffered net runs, taken in the order of the "
         "rows: nets from or to lane pins, ports and SRAMs, then nets within one unit or between units "
         "by the units of the driver and loads.", "ends", NET_ENDS, "cause", CAUSES),
        ("driver", "10. By driver cell", "The cell that drives the buffered net, without its threshold "
         "flavour, for the 15 cells that drive the most.", "driver", None, "cause", CAUSES, 15),
    ]
    for title_key, heading, intro, row_key, row_order, column_key, column_order, *limit in sections:
        report.cross(title_key, intro, row_key, row_order, column_key, column_order, *limit)
        _, _, table = report.sections[-1]
        text += [heading, "=" * len(heading), "", intro, "", table, ""]

    heading = "11. Largest classes"
    text += [heading, "=" * len(heading), "",
             "The classes of cause, unit and span with the most cells.", "", report.largest(15), ""]

    heading = "12. Nets with the most cells"
    text += [heading, "=" * len(heading), "",
             "Buffered nets by the number of counted cells on them, with the driver, the loads "
             "(fanout) at the ends of the net and its span.", "", report.top_trees(10), ""]

    heading = "13. Nets with the most cells of one cause"
    text += [heading, "=" * len(heading), ""]
    for cause in ("placement slew, load and fanout", "setup", "slew and load", "wire length"):
        text += [f"The nets with the most cells of the cause {cause}.", "", report.top_trees(10, cause), ""]

    text += net_class_section(report, accounting.net_classes, "14. By net class")

    unclassified = [row["name"] for row in rows
                    if "unclassified" in (row["cause"], row["unit"]) or row["step"] == "other"]
    heading = "15. Unclassified cells"
    text += [heading, "=" * len(heading), ""]
    if unclassified:
        text += [f"{len(unclassified)} cells have no cause, unit or step of their own and are counted "
                 "in the rows named unclassified or other:", ""]
        text += ["::", ""] + ["    " + name for name in unclassified[:200]] + [""]
    else:
        text += ["Every cell has a step, a cause and a unit.", ""]

    heading = "16. Closure"
    text += [heading, "=" * len(heading), ""]
    if report.failures:
        text += ["These tables do not close on the total:", ""] + [f"- {line}" for line in report.failures] + [""]
    else:
        text += [f"Every table above sums to the {report.total:,} counted cells.", ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(paragraph(line) for line in text) + "\n")
    return report, unclassified


def stage_presence(report):
    """BUF and HB cells of each stage database, and how many the final layout keeps."""
    accounting = report.accounting
    order = [("synthesis", accounting.netlist)] + [(key, names) for key, _, names in accounting.stages]
    body = []
    for key, names in order:
        kinds = collections.Counter(family(master) for name, master in names.items()
                                    if BUFFER_MASTER.match(master) and not SPARE_NAMES.match(name))
        kept = sum(1 for name, master in names.items()
                   if BUFFER_MASTER.match(master) and accounting.counted.get(name, "INV") != "INV")
        body.append([key] + [kinds.get(kind, 0) for kind in FAMILIES[:-1]] + [sum(kinds.values()), kept])
    kinds = collections.Counter(kind for kind in accounting.counted.values() if kind != "INV")
    final = sum(kinds.values())
    body.append(["final"] + [kinds.get(kind, 0) for kind in FAMILIES[:-1]] + [final, final])
    if final + sum(1 for kind in accounting.counted.values() if kind == "INV") != report.total:
        report.failures.append("table 'stage databases' does not end on the total")
    return rst_table(["database"] + FAMILIES[:-1] + ["all", "kept"], body)


def net_class_section(report, net_classes, heading):
    """Cells and nets by the class of the net that they drive."""
    accounting = report.accounting
    intro = ("Each cell is classed by the net that it drives, taken in the order of the rows. A cell is on "
             "a reset net where its buffered net is driven from a reset port (a name ending in rst_n or "
             "resetn) or from a register named for a reset (the reset synchronizers and the registered "
             "core resets), through buffers, inverters and gates whose other inputs come from test_mode. "
             "It is on a lane input pin where its own fanout, through the buffers below it, reaches an "
             "input pin of an orr_lane instance. It is on a net over the lanes where the stretch of the "
             "buffered net that feeds it, the stretch that it drives or any stretch below it has wire "
             f"more than {LANE_EDGE_UM} um inside the outline of an orr_lane instance. All other cells are "
             "counted as others.")
    report.cross("net class", intro, "net class", NET_CLASSES, "cause", CAUSES)
    _, _, cells_table = report.sections[-1]
    text = [heading, "=" * len(heading), "", intro, ""]

    if accounting.level == "lane":
        text += ["The lane contains no hardened block, so the classes lane input pins and nets over the "
                 "lanes hold no cell and no net here, and only reset nets and others apply.", ""]
    else:
        layers = ", ".join(f"{layer} {count:,}" for layer, count in sorted(net_classes.over_layers.items()))
        text += [f"Wires were read from the routed nets of the final layout ({net_classes.wired:,} nets with "
                 f"wire). {len(net_classes.over):,} nets have wire over a lane (nets by layer: {layers}). "
                 f"{net_classes.unwired:,} nets of two or more pins have no wire and are not over a lane.", ""]
    text += [cells_table, ""]

    nets, buffered, cells = net_classes.net_table()
    report.check("nets by class", list(cells.values()))
    body = [[kind, nets[kind], buffered[kind], cells[kind]] for kind in NET_CLASSES]
    body.append(["total", sum(nets.values()), sum(buffered.values()), sum(cells.values())])
    text += ["The next table counts the nets of each class in the layout, with a buffered net counted once "
             "and classed as a whole: reset, then any end at a lane input pin, then any stretch over a "
             "lane. It gives the nets that carry counted cells and the cells on them. Here the cells of a "
             "buffered net stay in one class, so the counts can differ from the table above.", "",
             rst_table(["net class", "nets", "buffered nets", "cells"], body), ""]
    return text


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Buffer and hold cell classes of a routed level")
    parser.add_argument("--level", required=True, choices=["top", "lane"])
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], help="KEY=DEF of a stage database, in flow order")
    parser.add_argument("--origin", action="append", default=[],
                        help="KEY=DATABASE that a stage DEF was written from, for the table of inputs")
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--final-step", default="other", choices=STAGE_KEYS,
                        help="stage of cells that only the final layout holds")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--out", required=True, help="table file (reStructuredText)")
    parser.add_argument("--command", default="scripts/buffer_classes.py", help="command named in the header")
    args = parser.parse_args()

    try:
        accounting = Accounting(args)
        accounting.classify()
        accounting.net_classes = classify_nets(accounting)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"buffer_classes: FAIL {error}")
        return 1
    if accounting.errors:
        for line in accounting.errors[:20]:
            print(f"buffer_classes: FAIL {line}")
        print(f"buffer_classes: FAIL {len(accounting.errors)} cells cannot be given a step")
        return 1

    report, unclassified = write_report(accounting, args)
    families = collections.Counter(row["family"] for row in accounting.rows)
    print(f"buffer_classes: orr_{args.level} routed logic cells {accounting.logic:,}, counted {report.total:,} "
          f"(" + ", ".join(f"{kind} {families[kind]:,}" for kind in FAMILIES if families[kind]) + ")")
    if unclassified:
        print(f"buffer_classes: {len(unclassified)} cells in unclassified or other rows")
    if report.failures:
        for line in report.failures:
            print(f"buffer_classes: FAIL {line}")
        return 1
    print(f"buffer_classes: PASS every table closes on {report.total:,}; written {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
