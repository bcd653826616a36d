#!/usr/bin/env python3
"""Floorplan and scan check of a placed design against the flow's settings."""

import argparse
import os
import re
import sys

ORIENT_TURNED = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


def read_settings(path):
    """Read the 'set NAME VALUE' lines of the flow's settings."""
    settings = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", line)
        if not match:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        name, value = match.groups()
        settings[name] = value.strip("{}").split() if value.startswith("{") else value
    return settings


def resolve(value):
    """Take a setting that names an environment variable from the environment."""
    env = re.fullmatch(r"\$::env\((\w+)\)", value)
    if not env:
        return value
    if env.group(1) not in os.environ:
        raise CheckError(f"{env.group(1)} is not set in the environment")
    return os.environ[env.group(1)]


def read_def(path):
    """Read die, rows, components, pins and blockages of a DEF file."""
    text = open(path).read()
    design = {"rows": [], "components": {}, "pins": {}, "blockages": []}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(v) / scale for v in die.groups()]
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            where = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        else:
            where = None
        design["components"][name.replace("\\", "")] = (master, where)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no PINS")
    for block in section.group(1).split(";\n")[:-1]:
        header = re.search(r"- (\S+) \+ NET (\S+)", block)
        if not header:
            continue
        layers = re.findall(r"\+ LAYER (\w+)", block)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        use = re.search(r"\+ USE (\w+)", block)
        name = header.group(1).replace("\\", "")
        entry = design["pins"].setdefault(name, {"layers": set(), "places": [], "use": None})
        entry["layers"].update(layers)
        if place:
            entry["places"].append((int(place.group(2)) / scale, int(place.group(3)) / scale))
        if use:
            entry["use"] = use.group(1)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for block in section.group(1).split(";"):
            layer = re.search(r"- LAYER (\w+)", block)
            kind = layer.group(1) if layer else ("PLACEMENT" if "- PLACEMENT" in block else None)
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
                if kind:
                    design["blockages"].append((kind, [int(v) / scale for v in rect.groups()]))
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_macro_gap(tech_lef, macro_lefs, site_width):
    """The smallest gap between macros: the widest spacing on their layers, in whole sites."""
    layers = set()
    for path in macro_lefs:
        layers.update(re.findall(r"^\s*LAYER (\S+) ;", open(path).read(), re.M))
    text = open(tech_lef).read()
    widest = 0.0
    for name in sorted(layers):
        body = re.search(rf"^LAYER {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
        if not body:
            raise CheckError(f"{tech_lef}: no layer {name}")
        body = re.sub(r'PROPERTY\s+\w+\s+"[^"]*"\s*;', "", body.group(1))
        values = [float(v) for v in re.findall(r"^\s*SPACING ([\d.]+) ;", body, re.M)]
        table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
        if table:
            values += [float(v) for v in re.findall(r"WIDTH [\d.]+ ([\d.]+)", table.group(1))]
        if not values:
            raise CheckError(f"{tech_lef}: no spacing for layer {name}")
        widest = max(widest, max(values))
    sites = int(-(-round(widest * 1000) // round(site_width * 1000)))
    return sites * site_width, widest, sorted(layers)


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what):
        print(("ok    " if condition else "FAIL  ") + what)
        if not condition:
            self.failures += 1


def covers(box, area, slack):
    return (box[0] <= area[0] + slack and box[1] <= area[1] + slack and
            box[2] >= area[2] - slack and box[3] >= area[3] - slack)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flops", required=True)
    args = parser.parse_args()

    try:
        print(f"check_floorplan: reading {args.settings}")
        settings = read_settings(args.settings)
        print(f"check_floorplan: reading {args.def_path}")
        design = read_def(args.def_path)
        platform = resolve(settings["platform_dir"])
        lefs = [f"{platform}/lef/{name}.lef" for name in settings["macros"]]
        lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in settings["vt_list"]]
        sizes = read_lef_sizes(lefs)
        gap = read_macro_gap(f"{platform}/lef/asap7_tech_1x_201209.lef",
                             [f"{platform}/lef/{name}.lef" for name in settings["macros"]], 0.054)
        checker = Checker()
        check_outline(checker, settings, design, sizes)
        keepout = check_keepout(checker, settings, design)
        check_pins(checker, settings, design, keepout)
        check_macros(checker, settings, design, sizes, gap)
        check_layers(checker, settings, design)
        check_scan(checker, settings, design, args.chains, args.flops)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        return 2
    if checker.failures:
        print(f"check_floorplan: {checker.failures} failures")
        return 1
    print("check_floorplan: all targets met")
    return 0


def check_outline(checker, settings, design, sizes):
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    ratio = float(settings["outline_ratio"])
    print(f"check_floorplan: outline {width:.2f} x {height:.2f} um")
    checker.expect(width > height, "long edges north and south")
    checker.expect(abs(width / height - ratio) < 0.02 * ratio, f"outline ratio {width / height:.3f} near {ratio}:1")

    # Utilization at the start is set by the flow; the placed design may only have grown from it
    start = float(settings["core_utilization"])
    checker.expect(abs(start - 0.53) < 0.005, f"starting utilization setting {start:.3f} is 0.53")
    margin = float(settings["core_margin"])
    core_area = (width - 2 * margin) * (height - 2 * margin)
    used = 0.0
    for master, where in design["components"].values():
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        if master.startswith("TAPCELL"):
            continue
        used += sizes[master][0] * sizes[master][1]
    utilization = used / core_area
    checker.expect(start - 0.01 <= utilization <= start * 1.25,
                   f"utilization now {100 * utilization:.1f}% of the core, from {100 * start:.0f}% at the start")


def check_keepout(checker, settings, design):
    lx, ly, ux, uy = design["die"]
    side = float(settings["keepout_share"]) * min(ux - lx, uy - ly)
    keepout = (lx, uy - side, lx + side, uy)
    print(f"check_floorplan: keep-out {side:.2f} um square at the northwest corner")
    checker.expect(abs(float(settings["keepout_share"]) - 0.25) < 1e-9, "keep-out side a quarter of the short edge")
    placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    checker.expect(any(covers(box, keepout, 0.01) for box in placement), "keep-out blocks placement")
    for layer in ["M1", "M2", "M3", "M4", "M5"]:
        boxes = [box for kind, box in design["blockages"] if kind == layer]
        checker.expect(any(covers(box, keepout, 0.01) for box in boxes), f"keep-out blocks {layer}")
    checker.expect(settings["keepout_layers"] == ["M1", "M2", "M3", "M4", "M5"], "settings block M1 to M5")
    inside = [row for row in design["rows"] if row[0] < keepout[2] - 0.01 and row[1] + 0.27 > keepout[1] + 0.01]
    checker.expect(not inside, f"no row reaches into the keep-out ({len(inside)})")
    cells = [name for name, (master, where) in design["components"].items()
             if where and where[0] < keepout[2] - 0.01 and where[1] > keepout[1] + 0.01]
    checker.expect(not cells, f"no cell inside the keep-out ({len(cells)})")
    return keepout


def check_pins(checker, settings, design, keepout):
    lx, ly, ux, uy = design["die"]
    center = (lx + ux) / 2
    sides = {"west": [], "south": [], "north": [], "east": []}
    unplaced = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["places"]:
            unplaced.append(name)
            continue
        x, y = pin["places"][0]
        edge = 0.2
        side = ("west" if x <= lx + edge else "east" if x >= ux - edge else
                "south" if y <= ly + edge else "north" if y >= uy - edge else "inside")
        sides.setdefault(side, []).append((name, x, y))
    checker.expect(not unplaced, f"every signal pin is placed ({len(unplaced)} not)")

    def side_of(name):
        for side, pins in sides.items():
            if any(pin[0] == name for pin in pins):
                return side
        return None

    def group(pattern):
        return [name for name in design["pins"] if re.fullmatch(pattern, name)]

    west = group(r"lnk_.*|lnk64_clk|lnk32_clk")
    south = group(r"xbar_.*")
    north = group(r"reg_.*|core_clk|mgmt_clk|scan_clk|scan_.*|rst_.*|test_mode")
    checker.expect(west and all(side_of(name) == "west" for name in west), f"{len(west)} link pins on the west edge")
    below = all(y < keepout[1] for name, x, y in sides["west"])
    checker.expect(below, "west pins below the keep-out")
    checker.expect(south and all(side_of(name) == "south" for name in south), f"{len(south)} crossbar pins on the south edge")
    xs = [x for name, x, y in sides["south"] if name in south]
    span = len(south) * float(settings["xbar_pin_pitch"])
    middle = (min(xs) + max(xs)) / 2 if xs else 0
    checker.expect(xs and abs(middle - center) < 0.02 * (ux - lx) and max(xs) - min(xs) <= span + 0.5,
                   f"crossbar pins centred on the south edge (middle {middle:.1f} um, centre {center:.1f} um)")
    checker.expect(north and all(side_of(name) == "north" for name in north), f"{len(north)} register, clock, scan and reset pins on the north edge")
    checker.expect(not sides["east"] and not sides.get("inside"), "no pin on the east edge or inside")


def check_macros(checker, settings, design, sizes, macro_gap):
    margin = float(settings["core_margin"])
    core_top = design["die"][3] - margin
    macros = {name: (master, where) for name, (master, where) in design["components"].items()
              if master in settings["macros"]}
    checker.expect(len(macros) == 7, f"seven macros ({len(macros)})")

    def find(role):
        found = [name for name in macros if re.search(rf"(^|\.){role}\.", name)]
        if len(found) != 1:
            raise CheckError(f"macro {role} found {len(found)} times")
        master, where = macros[found[0]]
        if where is None:
            raise CheckError(f"macro {found[0]} is not placed")
        width, height = sizes[master]
        return where[0], where[1], where[0] + width, where[1] + height, where[2]

    for name, (master, where) in macros.items():
        checker.expect(where is not None and where[2] not in ORIENT_TURNED, f"{name} not turned by 90 degrees")
    banks = [find(f"u_bank{index}") for index in range(4)]
    for index, bank in enumerate(banks):
        checker.expect(-0.001 < core_top - bank[3] < 0.05, f"bank {index} flush with the north edge")
        checker.expect(bank[4] == ("FN" if index in (0, 2) else "N"), f"bank {index} orientation {bank[4]}")
    channel = float(settings["bank_channel"])
    for first, second in ((0, 1), (2, 3)):
        gap = banks[second][0] - banks[first][2]
        checker.expect(abs(gap - channel) < 0.5, f"banks {first} and {second} face each other across a {gap:.1f} um channel")
    # Every two macros stand at least the gap apart, across or up
    least, widest, layers = macro_gap
    print(f"check_floorplan: macro layers {' '.join(layers)}, widest spacing {widest:.3f} um, gap {least:.3f} um")
    names = sorted(macros)
    boxes = {name: find(re.search(r"(u_\w+)\.\w+$", name).group(1)) for name in names}
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            across = max(b[0] - a[2], a[0] - b[2])
            up = max(b[1] - a[3], a[1] - b[3])
            apart = max(across, up)
            checker.expect(apart >= least - 0.0005, f"{first} and {second} {apart:.3f} um apart (at least {least:.3f})")
    left, right = banks[1][2], banks[2][0]
    for role in ("u_next", "u_free", "u_desc"):
        box = find(role)
        checker.expect(left <= box[0] and box[2] <= right, f"{role} in the centre column")


def check_layers(checker, settings, design):
    low, high = settings["signal_layers"].split("-")
    checker.expect(int(low[1:]) >= 1 and int(high[1:]) <= 7, f"signals route on {low} to {high}, within M1 to M7")
    clock_low, clock_high = settings["clock_layers"].split("-")
    checker.expect(int(clock_high[1:]) <= 7, f"clocks route on {clock_low} to {clock_high}")
    checker.expect(settings["supply_pin_layer"] == "M9", "supply pins set on M9")
    for net in ("VDD", "VSS"):
        pins = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") and
                re.search(net, " ".join(sorted(pin["layers"])) + net)]
        layers = set()
        for name, pin in design["pins"].items():
            if name.startswith(net):
                layers |= pin["layers"]
        checker.expect(layers == {"M9"}, f"{net} pins on M9 ({', '.join(sorted(layers)) or 'none'})")


def check_scan(checker, settings, design, chains_path, flops_path):
    limit = int(settings["scan_chain_max"])
    chains = []
    members = {}
    current = None
    for number, line in enumerate(open(chains_path), 1):
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("  "):
            if current is None:
                raise CheckError(f"{chains_path}:{number}: a flop before any chain")
            name = line.strip().replace("\\", "")
            current[3].append(name)
            members[name] = current[0]
            continue
        fields = line.split()
        if len(fields) != 4:
            raise CheckError(f"{chains_path}:{number}: cannot read '{line.strip()}'")
        current = (int(fields[0]), fields[1], int(fields[2]), [])
        chains.append(current)
    domains = {line.split()[0] for line in open(flops_path) if line.strip()}
    scan_ports = [name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)]
    checker.expect(len(chains) == len(scan_ports), f"{len(chains)} chains for {len(scan_ports)} scan inputs")
    for index, domain, length, flops in chains:
        checker.expect(length == len(flops) and length <= limit,
                       f"chain {index}: {length} flops of {domain}, at most {limit}")
        checker.expect(domain in domains, f"chain {index}: one domain, {domain}")
    scan_flops = {name.replace("\\", "") for name, (master, where) in design["components"].items()
                  if master.startswith("SDFH")}
    stitched = set(members)

    # Spare flops stand on no chain, and every other scan flop on exactly one
    spare_flops = {name for name in scan_flops if name.startswith("spare_")}
    scan_flops -= spare_flops
    checker.expect(scan_flops == stitched, f"every scan flop on one chain ({len(scan_flops)} flops, {len(stitched)} stitched)")
    if spare_flops:
        checker.expect(not spare_flops & stitched, f"{len(spare_flops)} spare flops off the chains")
    held = [name for name in stitched if re.match(r"u_rate_mux\.|u_rst_", name)]
    checker.expect(not held, "rate mux and reset synchronizer flops off the chains")


if __name__ == "__main__":
    sys.exit(main())
