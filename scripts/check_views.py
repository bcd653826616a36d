#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import collections
import hashlib
import os
import re
import struct
import sys

# Largest difference allowed between a timing view's arc and the block's own timing at the port. The views
# agree with the block to 0.01 ps on setup, hold and early clock-to-output, and their late clock-to-output
# runs up to 1.5 ps long, so 2 ps passes what the model extraction does and stays a quarter of the smallest
# margin that the constraints hold (8 ps of hold uncertainty).
ARC_TOLERANCE_PS = 2.0

# Largest slack difference allowed between a mode's constraints and its hand-off constraints. The numbers
# are written to 0.1 fs and the slacks to 1 fs.
SLACK_TOLERANCE_PS = 0.01

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_clock_latency", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate", "set_load",
    "set_driving_cell", "set_input_transition", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_units",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_lib_cells", "get_nets", "list", "all_inputs",
    "all_outputs", "all_clocks", "all_registers",
}
PORT_DELAYS = ("set_input_delay", "set_output_delay")


class CannotRun(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name
        self.misses = []

    def miss(self, text):
        if len(self.misses) < 20:
            print(f"check-views: {self.name}: MISS {text}")
        self.misses.append(text)

    def note(self, text):
        print(f"check-views: {self.name}: {text}")


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun(f"{path} is missing or empty")
    return path


def read_settings(path):
    settings = {}
    for line in open(need(path)):
        match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", line.strip())
        if match:
            name, value = match.groups()
            settings[name] = value.strip("{}").split() if value.startswith("{") else value
    return settings


def layer_range(text):
    low, high = re.fullmatch(r"M(\d+)-M(\d+)", text).groups()
    return [f"M{number}" for number in range(int(low), int(high) + 1)]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Rectangles

def covers(rects, target):
    """Whether the union of rects covers the target rectangle."""
    x_cuts = sorted({target[0], target[2]} | {x for r in rects for x in (r[0], r[2]) if target[0] < x < target[2]})
    y_cuts = sorted({target[1], target[3]} | {y for r in rects for y in (r[1], r[3]) if target[1] < y < target[3]})
    for x_low, x_high in zip(x_cuts, x_cuts[1:]):
        for y_low, y_high in zip(y_cuts, y_cuts[1:]):
            if not any(r[0] <= x_low and x_high <= r[2] and r[1] <= y_low and y_high <= r[3] for r in rects):
                return False
    return True


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def orient(rect, orientation, x, y):
    """Place a pin shape given around its origin."""
    transforms = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
        "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }
    corners = [transforms[orientation](rect[0], rect[1]), transforms[orientation](rect[2], rect[3])]
    return (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
            max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)


# DEF

def read_def(path):
    """Read units, die, pins, blockages, component masters and net names of a DEF file."""
    design = {"pins": {}, "blockages": collections.defaultdict(list), "masters": collections.Counter(),
              "nets": set(), "special": collections.defaultdict(list)}
    section = None
    statement = []
    for line in open(need(path)):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(v) for v in (words[2], words[3], words[6], words[7]))
            elif words[0] in ("PINS", "BLOCKAGES", "COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if section == "SPECIALNETS":
            read_special_wire(design, line)
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        if section == "COMPONENTS":
            design["masters"][statement[2]] += 1
        elif section == "NETS":
            design["nets"].add(statement[1].replace("\\", ""))
        elif section == "BLOCKAGES" and statement[1] == "LAYER":
            numbers = [int(v) for v in statement[statement.index("RECT") + 1:] if re.fullmatch(r"-?\d+", v)]
            design["blockages"][statement[2]].append(tuple(numbers[:4]))
        elif section == "PINS":
            read_def_pin(design, statement)
        statement = []
    if "units" not in design or "die" not in design:
        raise CannotRun(f"{path}: no UNITS or DIEAREA")
    if not design["pins"] or not design["masters"]:
        raise CannotRun(f"{path}: no PINS or COMPONENTS")
    return design


def read_special_wire(design, line):
    """Read a straight segment of a supply net, without end extension."""
    match = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
    if not match:
        return
    layer, width, x1, y1, x2, y2 = match.groups()
    x1, y1, width = int(x1), int(y1), int(width)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    half = width // 2
    if x1 == x2:
        rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    else:
        rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    design["special"][layer].append(rect)


def read_def_pin(design, words):
    name = words[1].replace("\\", "")
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    parts = " ".join(words[2:]).split("+ PORT")
    for part in parts:
        fields = dict(re.findall(r"\+ (DIRECTION|USE) (\w+)", part))
        pin["direction"] = fields.get("DIRECTION", pin["direction"])
        pin["use"] = fields.get("USE", pin["use"])
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", part)
        for layer, *numbers in re.findall(r"\+ LAYER (\w+)(?: \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                          part):
            if not place:
                raise CannotRun(f"pin {name} has a shape but no placement")
            rect = orient(tuple(int(v) for v in numbers), place.group(3), int(place.group(1)), int(place.group(2)))
            pin["shapes"].add((layer, rect))
    design["pins"][name] = pin


# LEF

def read_lef(path, units):
    """Read the abstract's size, pins and blockages, in DEF units."""
    abstract = {"pins": {}, "obstructions": collections.defaultdict(list)}
    scale = lambda value: round(float(value) * units)
    block = None
    pin = None
    pin_name = None
    layer = None
    for number, line in enumerate(open(need(path)), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        if words[0] == "MACRO":
            abstract["name"] = words[1]
        elif words[0] == "SIZE":
            abstract["size"] = (scale(words[1]), scale(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            pin_name = words[1]
            abstract["pins"][pin_name] = pin
            block = "pin"
        elif words[0] == "OBS":
            block = "obs"
        elif words[0] == "DIRECTION" and block == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and block == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [v for v in words[1:] if v != ";"]
            if values[0] == "MASK":
                values = values[2:]
            if len(values) != 4:
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
            rect = tuple(scale(v) for v in values)
            rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
            if block == "pin":
                pin["shapes"].add((layer, rect))
            elif block == "obs":
                abstract["obstructions"][layer].append(rect)
            else:
                raise CannotRun(f"{path}:{number}: a shape outside a pin or blockage")
        elif words[0] == "END" and block == "pin" and words[1:2] == [pin_name]:
            block = None
        elif words[0] == "END" and block == "obs" and len(words) == 1:
            block = None
    if "size" not in abstract or not abstract["pins"]:
        raise CannotRun(f"{path}: no SIZE or PIN")
    return abstract


def check_lef(args, design, settings):
    check = Check("lef")
    abstract = read_lef(os.path.join(args.views, "fcp_top.lef"), design["units"])
    die = design["die"]
    size = (die[2] - die[0], die[3] - die[1])
    if abstract.get("name") != "fcp_top":
        check.miss(f"macro is {abstract.get('name')}, not fcp_top")
    if abstract["size"] != size:
        check.miss(f"size {abstract['size']} against the die's {size}")
    check.note(f"size {size[0] / design['units']} x {size[1] / design['units']} um")

    # Pins: the same names, directions, uses, layers and shapes as the final DEF, counted from the die's corner
    lef_pins = abstract["pins"]
    def_pins = design["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        check.miss(f"pin {name} of the DEF is not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        check.miss(f"pin {name} of the abstract is not in the DEF")
    moved = lambda shapes: {(layer, (r[0] - die[0], r[1] - die[1], r[2] - die[0], r[3] - die[1])) for layer, r in shapes}
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            check.miss(f"pin {name} is {lef_pin['direction']} in the abstract and {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            check.miss(f"pin {name} is used as {lef_pin['use']} in the abstract and {def_pin['use']} in the DEF")
        if lef_pin["shapes"] != moved(def_pin["shapes"]):
            check.miss(f"pin {name} has shapes {sorted(lef_pin['shapes'])[:2]} in the abstract and "
                       f"{sorted(moved(def_pin['shapes']))[:2]} in the DEF")
    check.note(f"{len(lef_pins)} pins compared with the DEF")

    # Supply pins on their own layer
    supply_layer = settings["supply_pin_layer"]
    supplies = [name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")]
    if sorted(supplies) != ["VDD", "VSS"]:
        check.miss(f"supply pins are {sorted(supplies)}, not VDD and VSS")
    for name in supplies:
        layers = {layer for layer, _ in lef_pins[name]["shapes"]}
        if layers != {supply_layer}:
            check.miss(f"supply pin {name} is on {sorted(layers)}, not {supply_layer}")
    check.note(f"supply pins {', '.join(sorted(supplies))} on {supply_layer}")
    supply_shapes = [r for name in supplies for _, r in lef_pins[name]["shapes"]]
    wires = [(r[0] - die[0], r[1] - die[1], r[2] - die[0], r[3] - die[1]) for r in design["special"][supply_layer]]
    if not wires:
        check.miss(f"the DEF has no supply wires on {supply_layer}")
    for rect in wires:
        if not covers(supply_shapes, rect):
            check.miss(f"the supply wire {rect} on {supply_layer} lies outside the supply pins")
    check.note(f"{len(wires)} supply wires on {supply_layer}, all inside the pins")

    # Blockages: the keep-out on its layers, every routing layer over the whole block, and nothing over the
    # supply pins
    obstructions = abstract["obstructions"]
    keepout_layers = settings["keepout_layers"]
    for layer in keepout_layers:
        shapes = [(r[0] - die[0], r[1] - die[1], r[2] - die[0], r[3] - die[1]) for r in design["blockages"].get(layer, [])]
        if not shapes:
            check.miss(f"the DEF has no keep-out on {layer}")
        for rect in shapes:
            if not covers(obstructions.get(layer, []), rect):
                check.miss(f"the keep-out {rect} on {layer} is not blocked in the abstract")
    check.note(f"keep-out blocked on {' '.join(keepout_layers)}")
    routing = ["M1"] + layer_range(settings["signal_layers"])
    whole = (0, 0, size[0], size[1])
    for layer in routing:
        if not covers(obstructions.get(layer, []), whole):
            check.miss(f"{layer} is not blocked over the whole block")
    check.note(f"routing blocked over the block on {routing[0]} to {routing[-1]}")
    for rect in obstructions.get(supply_layer, []):
        if any(overlaps(rect, shape) for shape in supply_shapes):
            check.miss(f"a blockage on {supply_layer} covers the supply pins")
            break
    return check


# GDS

def read_gds(path):
    """Read the structure names and, per structure, the cells that it places."""
    structures = {}
    current = None
    with open(need(path), "rb") as stream:
        data = stream.read()
    position = 0
    in_reference = False
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise CannotRun(f"{path}: bad record at byte {position}")
        body = data[position + 4:position + length]
        if record == 0x06:
            current = body.rstrip(b"\0").decode()
            structures[current] = collections.Counter()
        elif record in (0x0A, 0x0B):
            in_reference = True
        elif record == 0x12 and in_reference:
            structures[current][body.rstrip(b"\0").decode()] += 1
        elif record == 0x11:
            in_reference = False
        elif record == 0x04:
            break
        position += length
    if record != 0x04:
        raise CannotRun(f"{path}: no end of library")
    return structures


def check_gds(args, design):
    check = Check("gds")
    view = os.path.join(args.views, "fcp_top.gds")
    final = need(args.layout + ".gds")
    if sha256(need(view)) != sha256(final):
        check.miss(f"{view} is not a copy of {final}")
    else:
        check.note(f"a copy of {final}")
    structures = read_gds(view)
    if "fcp_top" not in structures:
        check.miss("no structure fcp_top")
        return check
    # The stream places the DEF's vias as cells of their own, which are no components
    placed = collections.Counter({name: count for name, count in structures["fcp_top"].items()
                                  if not name.startswith("VIA_")})
    masters = design["masters"]
    for master in sorted(set(masters) | set(placed)):
        if masters[master] != placed[master]:
            check.miss(f"{master}: {placed[master]} placed in the GDS, {masters[master]} in the DEF")
    fill = sum(count for master, count in placed.items() if master.startswith(("FILLER", "DECAP")))
    if not fill:
        check.miss("the GDS holds no fill cells")
    check.note(f"{sum(placed.values())} cells placed as in the DEF, {fill} of them fill cells")
    return check


# Netlist and parasitics

def read_netlist(path):
    """Read the ports, nets and each instance's connections of a flat Verilog netlist."""
    text = open(need(path)).read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        raise CannotRun(f"{path}: not one module")
    netlist = {"ports": {}, "nets": set(), "masters": collections.Counter(), "drivers": {}}
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "endmodule"):
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if not match:
                raise CannotRun(f"{path}: cannot read '{statement[:60]}'")
            kind, high, low, name = match.groups()
            name = name.lstrip("\\")
            names = [name] if high is None else [f"{name}[{i}]" for i in range(min(int(high), int(low)),
                                                                              max(int(high), int(low)) + 1)]
            for item in names:
                if kind == "wire":
                    netlist["nets"].add(item)
                else:
                    netlist["ports"][item] = kind.upper()
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if not match:
                raise CannotRun(f"{path}: cannot read '{statement[:60]}'")
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CannotRun(f"{path}: cannot read '{statement[:60]}'")
        master, instance, connections = match.groups()
        instance = instance.lstrip("\\")
        netlist["masters"][master] += 1
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            if nets.startswith("{"):
                items = [item.strip().lstrip("\\") for item in nets.strip("{}").split(",")]
                for index, net in enumerate(reversed(items)):
                    netlist["drivers"][f"{instance}:{pin}[{index}]"] = net
            elif nets:
                netlist["drivers"][f"{instance}:{pin}"] = nets.lstrip("\\")
    return netlist


def read_spef_nets(path):
    """Read the name map and, for each net, its name and output pins."""
    names = {}
    nets = []
    section = None
    current = None
    for line in open(need(path)):
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*D_NET"):
            section = "net"
            current = [line.split()[1], []]
            nets.append(current)
            continue
        if section == "map":
            words = line.split()
            if len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1].replace("\\", "")
            elif words:
                section = None
        elif section == "net" and line.startswith(("*I ", "*P ")):
            words = line.split()
            if words[2] == "O" and words[0] == "*I":
                current[1].append(words[1])
            elif words[2] == "I" and words[0] == "*P":
                current[1].append("port:" + words[1])
    resolve = lambda token: names.get(token, token.replace("\\", ""))
    result = []
    for name, drivers in nets:
        resolved = []
        for driver in drivers:
            if driver.startswith("port:"):
                resolved.append(driver)
            else:
                instance, _, pin = driver.rpartition(":")
                resolved.append(f"{resolve(instance)}:{pin}")
        result.append((resolve(name), resolved))
    return names, result


def check_netlist(args, design):
    check = Check("netlist")
    netlist = read_netlist(os.path.join(args.views, "fcp_top.v"))
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal_pins) ^ set(netlist["ports"])):
        check.miss(f"port {name} is in {'the DEF' if name in signal_pins else 'the netlist'} only")
    for name in sorted(set(signal_pins) & set(netlist["ports"])):
        if netlist["ports"][name] != signal_pins[name]["direction"]:
            check.miss(f"port {name} is {netlist['ports'][name]} in the netlist")
    check.note(f"{len(netlist['ports'])} ports compared with the DEF")
    for master in sorted(set(design["masters"]) | set(netlist["masters"])):
        if design["masters"][master] != netlist["masters"][master]:
            check.miss(f"{master}: {netlist['masters'][master]} in the netlist, {design['masters'][master]} in the DEF")
    check.note(f"{sum(netlist['masters'].values())} instances as in the DEF")
    return check, netlist


def check_spef(args, design, netlist):
    check = Check("spef")
    final = need(args.layout + ".spef")
    views = [os.path.join(args.views, f"fcp_top_{corner}.spef") for corner in args.corners]
    digests = {sha256(need(path)) for path in views}
    if len(digests) != 1:
        check.miss("the corners' parasitics differ, where the kit has one set of extraction rules")
    check.note(f"{len(views)} corners carry the same final extraction")

    # Every line equals the final extraction's, but for the name map lines of nets renamed for the netlist
    renamed = 0
    with open(views[0]) as view, open(final) as source:
        for view_line, source_line in zip(view, source):
            if view_line == source_line:
                continue
            view_words, source_words = view_line.split(), source_line.split()
            if (len(view_words) == 2 and len(source_words) == 2 and view_words[0] == source_words[0]
                    and source_words[1] in design["pins"] and view_words[1] not in design["pins"]):
                renamed += 1
            else:
                check.miss(f"'{view_line.strip()}' differs from the final '{source_line.strip()}'")
        if view.readline() or source.readline():
            check.miss("the parasitics are not as long as the final extraction")
    check.note(f"equal to the final extraction, {renamed} nets renamed")

    # Each net's name is the netlist's name of the net at its driver
    _, nets = read_spef_nets(views[0])
    known = netlist["nets"] | set(netlist["ports"])
    matched = 0
    for name, drivers in nets:
        if name not in known:
            check.miss(f"net {name} is not in the netlist")
            continue
        for driver in drivers:
            if driver.startswith("port:"):
                port = driver[5:]
                if port != name:
                    check.miss(f"net {name} is driven by port {port}")
                continue
            net = netlist["drivers"].get(driver)
            if net is None:
                check.miss(f"driver {driver} of net {name} is not in the netlist")
            elif net != name:
                check.miss(f"driver {driver} drives {net} in the netlist and {name} in the parasitics")
            else:
                matched += 1
    check.note(f"{len(nets)} nets, {matched} drivers on the same net as in the netlist")
    return check


def check_layout(args, design):
    check = Check("database")
    view_def = read_def(os.path.join(args.views, "fcp_top.def"))
    for key in ("units", "die", "pins"):
        if view_def[key] != design[key]:
            check.miss(f"the DEF's {key} differ from the final DEF's")
    if view_def["masters"] != design["masters"]:
        check.miss("the DEF's cells differ from the final DEF's")
    extra = view_def["nets"] - design["nets"]
    missing = design["nets"] - view_def["nets"]
    if len(extra) != len(missing) or any(name not in design["pins"] for name in missing):
        check.miss(f"the DEF's nets differ from the final DEF's beyond renamed port names: "
                   f"{sorted(missing)[:3]} {sorted(extra)[:3]}")
    check.note(f"DEF as the final one, {len(extra)} nets renamed")
    need(os.path.join(args.views, "fcp_top.odb"))
    readback = read_def(need(os.path.join(args.reports, "odb_readback.def")))
    differ = [key for key in ("units", "die", "pins", "masters", "nets") if readback[key] != view_def[key]]
    for key in differ:
        check.miss(f"the database read back differs from the view's DEF in its {key}")
    if not differ:
        check.note("database read back, its DEF equal to the view's")
    return check


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def read_liberty(path):
    """Read a Liberty file into nested groups of (name, arguments, attributes, groups)."""
    tokens = liberty_tokens(open(need(path)).read())

    def arguments(position):
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        return values, position + 1

    def body(position, group):
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                group[2][name] = tokens[position + 2].strip('"')
                position += 3
            elif tokens[position + 1] == "(":
                values, position = arguments(position + 1)
                if position < len(tokens) and tokens[position] == "{":
                    child = (name, values, {}, [])
                    position = body(position + 1, child)
                    group[3].append(child)
                    continue
                group[2].setdefault(name, values)
            else:
                raise CannotRun(f"{path}: cannot read near '{' '.join(tokens[position:position + 4])}'")
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return position + 1

    root = ("root", [], {}, [])
    try:
        body(0, root)
    except IndexError:
        raise CannotRun(f"{path}: ends early")
    if len(root[3]) != 1 or root[3][0][0] != "library":
        raise CannotRun(f"{path}: not one library")
    return root[3][0]


def liberty_arcs(library):
    """Map (pin, related pin, timing type, early) to the first value of each table of the cell's one pin."""
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise CannotRun(f"library {library[1]} has {len(cells)} cells")
    cell = cells[0]
    pins = [group for group in cell[3] if group[0] == "pin"]
    pins += [pin for bus in cell[3] if bus[0] == "bus" for pin in bus[3] if pin[0] == "pin"]
    directions = {}
    arcs = collections.defaultdict(list)
    for pin in pins:
        name = pin[1][0]
        directions[name] = pin[2].get("direction", "").upper()
        for timing in [group for group in pin[3] if group[0] == "timing"]:
            tables = {}
            for table in timing[3]:
                if "values" in table[2]:
                    tables[table[0]] = float(table[2]["values"][0].split(",")[0])
            key = (name, timing[2].get("related_pin"), timing[2].get("timing_type", "combinational"),
                   "sdf_cond" in timing[2])
            arcs[key].append(tables)
    return cell[1][0], directions, arcs


def read_port_timing(path):
    derates = {}
    rows = []
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "derate" and len(words) == 3:
            derates[words[1]] = float(words[2])
        elif len(words) == 5:
            rows.append((words[0], words[1], words[2], float(words[3]), words[4]))
        else:
            raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
    if set(derates) != {"early", "late"}:
        raise CannotRun(f"{path}: no early and late derates")
    return derates, rows


def check_liberty(args, design):
    check = Check("liberty")
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    late_arcs = {}
    for mode in args.modes:
        for corner in args.corners:
            name = f"fcp_top_{mode}_{corner}"
            cell, directions, arcs = liberty_arcs(read_liberty(os.path.join(args.views, name + ".lib")))
            if cell != "fcp_top":
                check.miss(f"{name}: the cell is {cell}")
            for pin in sorted(set(signal_pins) ^ set(directions)):
                check.miss(f"{name}: pin {pin} is in {'the DEF' if pin in signal_pins else 'the view'} only")
            for pin in sorted(set(signal_pins) & set(directions)):
                if directions[pin] != signal_pins[pin]["direction"]:
                    check.miss(f"{name}: pin {pin} is {directions[pin]}")

            # Each timed port against its clock: setup and hold as they are, clock-to-output with the block's
            # own derates, which the view leaves to the integrating level as for any cell
            derates, rows = read_port_timing(os.path.join(args.reports, f"port_{mode}_{corner}.txt"))
            compared = collections.Counter()
            skipped = collections.Counter()
            worst = 0.0
            for kind, port, clock, value, bound in rows:
                if bound != "clocked" or kind.startswith("through"):
                    skipped[kind] += 1
                    continue
                if kind in ("setup", "hold"):
                    tables = arcs.get((port, clock, f"{kind}_rising", False))
                    view = max(max(t.values()) for t in tables) if tables else None
                elif kind == "output_max":
                    tables = arcs.get((port, clock, "rising_edge", False))
                    view = max(max(t["cell_rise"], t["cell_fall"]) for t in tables) * derates["late"] if tables else None
                    late_arcs[(mode, corner, port)] = view
                elif kind == "output_min":
                    tables = arcs.get((port, clock, "rising_edge", True))
                    view = min(min(t["cell_rise"], t["cell_fall"]) for t in tables) * derates["early"] if tables else None
                else:
                    raise CannotRun(f"port timing of {mode} at {corner}: unknown kind {kind}")
                if view is None:
                    check.miss(f"{name}: no {kind} arc of {port} against {clock}")
                    continue
                compared[kind] += 1
                worst = max(worst, abs(view - value))
                if abs(view - value) > ARC_TOLERANCE_PS:
                    check.miss(f"{name}: {kind} of {port} against {clock} is {view:.2f} ps in the view and "
                               f"{value:.2f} ps in the block")
            if not compared:
                check.miss(f"{name}: no port compared")
            check.note(f"{name}: {sum(compared.values())} arcs within {worst:.2f} ps of the block "
                       f"({', '.join(f'{k} {v}' for k, v in sorted(compared.items()))}); "
                       f"{sum(skipped.values())} bound by set_max_delay and not compared")

    # A faster corner gives every output earlier
    for mode in args.modes:
        for slow, fast in zip(args.corners, args.corners[1:]):
            for (row_mode, corner, port), value in late_arcs.items():
                if row_mode == mode and corner == slow and late_arcs.get((mode, fast, port), value) >= value:
                    check.miss(f"{mode}: {port} is not faster at {fast} than at {slow}")
    return check


# Constraints

def sdc_statements(path):
    """Split a constraint file into statements, continuation lines joined and comments dropped."""
    statements = []
    current = ""
    for line in open(need(path)):
        line = line.rstrip("\n")
        if not current and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line
        if current.strip():
            statements.append(" ".join(current.split()))
        current = ""
    return statements


def port_delay_key(statement):
    """A port delay without its value and reference pin."""
    words = statement.split(" ", 2)
    rest = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\] ", "", words[2])
    return f"{words[0]} {rest}", float(words[1])


def read_sdc_report(path):
    clocks = {}
    slacks = {}
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "clock":
            clocks[words[1]] = (float(words[3]), tuple(float(v) for v in words[5:]))
        elif words[0] == "slack" and len(words) == 5:
            slacks[(words[1], words[2], words[3])] = float(words[4])
        else:
            raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}'")
    if not clocks or not slacks:
        raise CannotRun(f"{path}: no clocks or slacks")
    return clocks, slacks


def check_sdc(args):
    check = Check("sdc")
    for mode in args.modes:
        path = os.path.join(args.views, f"fcp_top_{mode}.sdc")

        # Stand-alone: plain commands and object queries, no variables, reference pins or outside files
        statements = sdc_statements(path)
        for statement in statements:
            command = statement.split()[0]
            if command not in SDC_COMMANDS:
                check.miss(f"{mode}: '{command}' is no constraint command")
            outside_braces = re.sub(r"\{[^{}]*\}", "{}", statement)
            for query in re.findall(r"\[(\w+)", outside_braces):
                if query not in SDC_QUERIES:
                    check.miss(f"{mode}: '[{query}' is no object query")
            if "$" in outside_braces:
                check.miss(f"{mode}: a variable in '{statement[:80]}'")
            for word in ("-reference_pin", "/opt/", "at_mean_arrival", "mean_clock_arrival"):
                if word in statement:
                    check.miss(f"{mode}: '{word}' in '{statement[:80]}'")
        delays = [s for s in statements if s.startswith(PORT_DELAYS)]
        if not delays:
            check.miss(f"{mode}: no port delays")
        check.note(f"{mode}: {len(statements)} statements stand alone, {len(delays)} port delays as numbers")

        # Read back by the timer: the same clocks, the same constraints, and the same slack at every port, late
        # at the slow corner and early at the fast one
        for corner, side in (("ss", "max"), ("ff", "min")):
            base = os.path.join(args.reports, f"sdc_{mode}_{corner}")
            mode_clocks, mode_slacks = read_sdc_report(base + "_constraints.txt")
            view_clocks, view_slacks = read_sdc_report(base + "_views.txt")
            if mode_clocks != view_clocks:
                check.miss(f"{mode}: clocks differ at {corner}: {mode_clocks} against {view_clocks}")
            compared = 0
            worst = 0.0
            for key in sorted(set(mode_slacks) | set(view_slacks)):
                if key[2] != side:
                    continue
                if key not in mode_slacks or key not in view_slacks:
                    check.miss(f"{mode}: {key[0]} {key[1]} is timed by only one of the two at {corner}")
                    continue
                difference = view_slacks[key] - mode_slacks[key]
                worst = max(worst, abs(difference))
                compared += 1
                if abs(difference) > SLACK_TOLERANCE_PS:
                    check.miss(f"{mode}: {side} slack at {key[0]} {key[1]} is {view_slacks[key]:.3f} ps with the "
                               f"hand-off constraints and {mode_slacks[key]:.3f} ps with the mode's at {corner}")
            check.note(f"{mode}: {len(view_clocks)} clocks alike, {compared} port {side} slacks within "
                       f"{worst:.3f} ps at {corner}")

            # The constraints as the timer writes them back: the same statements but for port delay values
            mode_written = sdc_statements(base + "_constraints.txt.sdc")
            view_written = sdc_statements(base + "_views.txt.sdc")
            kinds = collections.Counter()
            for written, sign in ((mode_written, 1), (view_written, -1)):
                for statement in written:
                    if statement.startswith(PORT_DELAYS):
                        statement = port_delay_key(statement)[0]
                    kinds[statement] += sign
            for statement, count in kinds.items():
                if count:
                    check.miss(f"{mode}: '{statement[:100]}' {'missing from' if count > 0 else 'added to'} "
                               f"the hand-off constraints as read at {corner}")
            by_command = collections.Counter(s.split()[0] for s in view_written)
            if corner == "ss":
                check.note(f"{mode}: written back alike, " +
                           ", ".join(f"{command} {count}" for command, count in sorted(by_command.items())))
    return check


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--layout", required=True, help="final layout, without extension (.def, .gds, .spef, .odb)")
    parser.add_argument("--reports", required=True, help="folder of the port timing and constraint reports")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--modes", default="func64 func32 shift capture")
    parser.add_argument("--corners", default="ss tt ff")
    parser.add_argument("--only", default="lef,gds,netlist,spef,database,liberty,sdc",
                        help="comma-separated checks to run")
    args = parser.parse_args()
    args.modes = args.modes.split()
    args.corners = args.corners.split()
    only = args.only.split(",")

    checks = []
    try:
        settings = read_settings(args.settings)
        print(f"check-views: reading {args.layout}.def")
        design = read_def(args.layout + ".def")
        if "lef" in only:
            checks.append(check_lef(args, design, settings))
        if "gds" in only:
            checks.append(check_gds(args, design))
        if "netlist" in only or "spef" in only:
            netlist_check, netlist = check_netlist(args, design)
            if "netlist" in only:
                checks.append(netlist_check)
            if "spef" in only:
                checks.append(check_spef(args, design, netlist))
        if "database" in only:
            checks.append(check_layout(args, design))
        if "liberty" in only:
            checks.append(check_liberty(args, design))
        if "sdc" in only:
            checks.append(check_sdc(args))
    except (CannotRun, OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        print(f"check-views: cannot run: {type(error).__name__}: {error}")
        return 2

    failed = [check for check in checks if check.misses]
    for check in checks:
        status = f"FAIL ({len(check.misses)} misses)" if check.misses else "pass"
        print(f"check-views: {check.name}: {status}")
    print(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
