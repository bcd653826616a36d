#!/usr/bin/env python3
"""Spare cell groups of a layout: count, ties and distance"""

import argparse
import glob
import math
import os
import re
import sys

CHECK = "check_spares"

# Groups stand on a grid of about 25 um, so that every cell has one within 25 um along x plus y
GRID_LIMIT_UM = 25.0
# Around the control cones the grid is about 10 um, so that every cone register has a fast group within 10 um
CONE_LIMIT_UM = 10.0

# Registers of the control cones that the 1,200 MHz grade closes by threshold and placement
CONE_REGISTERS = re.compile(r"^(u_credit_mgr\.|u_frame_fifo\.rd_|u_frame_fifo\.g_sync\[\d+\]\.u_wr_to_rd\.|"
                            r"u_datapath\.u_forward\.)")
REGISTER_MASTERS = re.compile(r"^(SDFH|DFF)")

SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z0-9_]+)$")
TIE_MASTERS = re.compile(r"^TIE(LO|HI)x\d+_")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUCKET_UM = 10.0


class CheckError(Exception):
    pass


def say(text):
    print(f"{CHECK}: {text}", flush=True)


def read_lefs(paths):
    """Return each LEF macro's class, size and signal pins with their directions."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not kind or not size:
                raise CheckError(f"{path}: macro {match.group(1)} has no CLASS or SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise CheckError(f"{path}: pin {pin.group(1)} of {match.group(1)} has no DIRECTION")
                pins[pin.group(1)] = direction.group(1)
            masters[match.group(1)] = (kind.group(1), float(size.group(1)), float(size.group(2)), pins)
    return masters


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    """Return the scale, the components as name: (master, x, y) and the nets as name: (use, connections)."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    scale = float(units.group(1))

    count, body = section(text, "COMPONENTS", path)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);\s*$", body, re.M | re.S):
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        if not place:
            raise CheckError(f"{path}: component {name} is not placed")
        components[name] = (match.group(2), int(place.group(2)) / scale, int(place.group(3)) / scale)
    if len(components) != count:
        raise CheckError(f"{path}: read {len(components)} components of {count}")

    count, body = section(text, "NETS", path)
    nets = {}
    for statement in re.split(r";\s*\n", body):
        if not statement.strip():
            continue
        header = re.match(r"\s*- (\S+)(.*?)(\+ .*)?$", statement, re.S)
        if not header:
            raise CheckError(f"{path}: cannot read the net '{statement.strip()[:80]}'")
        connections = []
        for owner, pin in re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", header.group(2)):
            if owner == "*":
                raise CheckError(f"{path}: net {header.group(1)} names a pin of every cell")
            connections.append((owner.replace("\\", ""), pin))
        use = re.search(r"\+ USE (\w+)", header.group(3) or "")
        nets[header.group(1).replace("\\", "")] = (use.group(1) if use else "SIGNAL", connections)
    if len(nets) != count:
        raise CheckError(f"{path}: read {len(nets)} nets of {count}")
    return components, nets


class Buckets:
    """Points on a grid of buckets, for the nearest one along x plus y."""

    def __init__(self, points):
        self.cells = {}
        for point in points:
            key = (int(point[0] // BUCKET_UM), int(point[1] // BUCKET_UM))
            self.cells.setdefault(key, []).append(point)
        self.reach = max((max(abs(i), abs(j)) for i, j in self.cells), default=0) * 2 + 2

    def nearest(self, x, y):
        column, row = int(x // BUCKET_UM), int(y // BUCKET_UM)
        best = (math.inf, None)
        for ring in range(self.reach):
            # Points beyond this ring are at least ring buckets away
            if best[0] <= (ring - 1) * BUCKET_UM:
                break
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for px, py, tag in self.cells.get((i, j), ()):
                        distance = abs(px - x) + abs(py - y)
                        if distance < best[0]:
                            best = (distance, tag)
        return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--figures", default="build/fcp1200/checks/spares.txt")
    parser.add_argument("--lef-dir", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef")
    args = parser.parse_args()

    if os.path.exists(args.figures):
        os.remove(args.figures)
    misses = []
    try:
        # Read the kit's cells and the layout
        lefs = sorted(glob.glob(f"{args.lef_dir}/asap7sc7p5t_28_*_1x_*.lef"))
        lefs += sorted(glob.glob(f"{args.lef_dir}/fakeram7_*.lef"))
        if not lefs:
            raise CheckError(f"no LEF in {args.lef_dir}")
        masters = read_lefs(lefs)
        say(f"reading {args.def_path}")
        components, nets = read_def(args.def_path)
        say(f"{len(components)} components, {len(nets)} nets")

        # Sort the components into spares, logic cells and cone registers
        groups = {}
        logic = []
        registers = []
        for name, (master, x, y) in components.items():
            if master not in masters:
                raise CheckError(f"no LEF view of {master}")
            kind, width, height, pins = masters[master]
            centre = (x + width / 2.0, y + height / 2.0, name)
            if name.startswith("spare_"):
                match = SPARE_NAME.match(name)
                if not match:
                    raise CheckError(f"spare {name} is not named spare_g<group>_<kind>")
                groups.setdefault(int(match.group(1)), []).append((name, master, centre))
                continue
            if kind.startswith("BLOCK") or kind in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master):
                continue
            logic.append(centre)
            if CONE_REGISTERS.match(name) and REGISTER_MASTERS.match(master):
                registers.append(centre)
        if not logic:
            raise CheckError("no logic cell")
        if not registers:
            raise CheckError("no register of the control cones, so their distance cannot be judged")

        # Count the spares by master and the groups by kind
        counts = {}
        fast_groups = set()
        for group, cells in groups.items():
            group_masters = [master for _, master, _ in cells]
            for master in group_masters:
                counts[master] = counts.get(master, 0) + 1
            if any(m.endswith("_L") for m in group_masters) and any(m.endswith("_SL") for m in group_masters):
                fast_groups.add(group)
        spare_cells = sum(counts.values())
        share_pct = 100.0 * spare_cells / (len(logic) + spare_cells)
        say(f"{'master':<24} {'cells':>6}")
        for master in sorted(counts):
            say(f"{master:<24} {counts[master]:>6}")
        say(f"{'all':<24} {spare_cells:>6}")
        say(f"{len(groups)} groups, {len(fast_groups)} of them with LVT and SLVT gates; "
            f"{spare_cells} spare cells are {share_pct:.2f}% of {len(logic) + spare_cells} cells")
        if not groups:
            misses.append("no spare cell in the layout")
        elif not fast_groups:
            misses.append("no spare group holds LVT and SLVT gates")

        # Check the ties of every spare input, and that every spare output is open
        pin_nets = {}
        for net, (use, connections) in nets.items():
            for owner, pin in connections:
                if owner.startswith("spare_"):
                    pin_nets[(owner, pin)] = net
        tie_problems = 0
        net_verdicts = {}
        for group, cells in sorted(groups.items()):
            for name, master, _ in cells:
                tie = TIE_MASTERS.match(master) is not None
                for pin, direction in masters[master][3].items():
                    net = pin_nets.get((name, pin))
                    if direction == "OUTPUT":
                        if net is not None and not tie:
                            misses.append(f"spare output {name}/{pin} drives net {net}")
                            tie_problems += 1
                        continue
                    if direction != "INPUT":
                        raise CheckError(f"{master} pin {pin} is {direction}, which this check cannot judge")
                    if net is None:
                        misses.append(f"spare input {name}/{pin} is open")
                        tie_problems += 1
                        continue
                    if net not in net_verdicts:
                        problem, driver = tie_problem(net, nets, components, masters)
                        net_verdicts[net] = (problem, driver)
                        if problem:
                            misses.append(f"spare input {name}/{pin} {problem}")
                            tie_problems += 1
                    problem, driver = net_verdicts[net]
                    if not problem and not driver.startswith(f"spare_g{group}_"):
                        misses.append(f"spare input {name}/{pin} is tied by {driver} of another group")
                        tie_problems += 1
        say(f"{len(pin_nets)} spare pins on nets, {tie_problems} tie problems")

        # Measure the distance from every logic cell to the nearest group, and from every cone register to
        # the nearest group with LVT and SLVT gates, to the nearest cell of the group other than its tie
        every = Buckets([centre[:2] + (group,) for group, cells in groups.items()
                         for _, master, centre in cells if not TIE_MASTERS.match(master)])
        fast = Buckets([centre[:2] + (group,) for group, cells in groups.items() if group in fast_groups
                        for _, master, centre in cells if not TIE_MASTERS.match(master)])
        grid_worst = (0.0, "none", None)
        for x, y, name in logic:
            distance, group = every.nearest(x, y)
            if distance > grid_worst[0]:
                grid_worst = (distance, name, group)
        cone_worst = (0.0, "none", None)
        for x, y, name in registers:
            distance, group = fast.nearest(x, y)
            if distance > cone_worst[0]:
                cone_worst = (distance, name, group)
        say(f"{len(logic)} logic cells, largest distance to a group {grid_worst[0]:.2f} um at {grid_worst[1]} "
            f"(group {grid_worst[2]}, limit {GRID_LIMIT_UM:g} um)")
        say(f"{len(registers)} cone registers, largest distance to a fast group {cone_worst[0]:.2f} um at "
            f"{cone_worst[1]} (group {cone_worst[2]}, limit {CONE_LIMIT_UM:g} um)")
        if grid_worst[0] > GRID_LIMIT_UM:
            misses.append(f"{grid_worst[1]} is {grid_worst[0]:.2f} um from the nearest spare group, "
                          f"over {GRID_LIMIT_UM:g} um")
        if cone_worst[0] > CONE_LIMIT_UM:
            misses.append(f"cone register {cone_worst[1]} is {cone_worst[0]:.2f} um from the nearest fast group, "
                          f"over {CONE_LIMIT_UM:g} um")
    except (CheckError, OSError, ValueError) as error:
        say(f"cannot check: {error}")
        say("FAIL")
        return 1

    os.makedirs(os.path.dirname(args.figures) or ".", exist_ok=True)
    with open(args.figures, "w") as out:
        out.write(f"spare_groups={len(groups)}\n")
        out.write(f"spare_fast_groups={len(fast_groups)}\n")
        out.write(f"spare_cells={spare_cells}\n")
        out.write(f"spare_share_pct={share_pct:.2f}\n")
        out.write(f"spare_tie_problems={tie_problems}\n")
        out.write(f"spare_distance_um={grid_worst[0]:.2f}\n")
        out.write(f"spare_distance_cell={grid_worst[1]}\n")
        out.write(f"spare_distance_group={grid_worst[2]}\n")
        out.write(f"spare_cone_distance_um={cone_worst[0]:.2f}\n")
        out.write(f"spare_cone_distance_cell={cone_worst[1]}\n")
        out.write(f"spare_cone_distance_group={cone_worst[2]}\n")
        out.write(f"def={args.def_path}\n")
    say(f"figures written to {args.figures}")
    for miss in misses:
        say(f"FAIL: {miss}")
    if misses:
        return 1
    say("PASS")
    return 0


def tie_problem(net, nets, components, masters):
    """Say what is wrong with the net of a spare input, which must come from one tie cell and reach nothing
    but spare inputs, and name its driver."""
    use, connections = nets[net]
    if use == "CLOCK":
        return f"is on the clock net {net}", None
    if not net.startswith("spare_"):
        return f"is on net {net}, which is not a spare net", None
    drivers = []
    for owner, pin in connections:
        if owner == "PIN":
            return f"is on net {net}, which reaches the port {pin}", None
        if not owner.startswith("spare_"):
            return f"is on net {net}, which reaches {owner}/{pin}", None
        master = components[owner][0]
        if masters[master][3].get(pin) == "OUTPUT":
            drivers.append((owner, master))
    if len(drivers) != 1 or not TIE_MASTERS.match(drivers[0][1]):
        names = ", ".join(owner for owner, _ in drivers) or "nothing"
        return f"is on net {net}, which is driven by {names} and not by one tie cell", None
    return None, drivers[0][0]


if __name__ == "__main__":
    sys.exit(main())
