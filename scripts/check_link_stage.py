#!/usr/bin/env python3
"""Link clock input stage against a reference layout"""

import argparse
import os
import re
import sys

CHECK = "check_link_stage"

LINK_CLOCK_PINS = ("lnk64_clk", "lnk32_clk")
LINK_ROOT = "u_lnk_tmux.u_out_nand"
STAGE_CELLS = re.compile(r"^(u_rate_mux\.|u_lnk_tmux\.|lnk(64|32)_clk_rate_buffer$)")

# The flow ties the rate mux flops' constant set and reset pins to a tie cell named after a load, with a serial
# number. Such a cell is off the clock path and renamed in every new layout, so it is listed but not compared.
FLOW_TIE = re.compile(r"^TIE(HI|LO)")

# A trace that passes this many nets has left the stage
TRACE_LIMIT = 64


class CheckError(Exception):
    pass


def say(text):
    print(f"{CHECK}: {text}", flush=True)


def statements(lines, path, end):
    """Yield each statement of a DEF section as (first line number, tokens up to its ';')."""
    tokens = []
    start = None
    for line_number, line in lines:
        if line.strip() == end:
            if tokens:
                raise CheckError(f"{path}:{start}: statement not ended before {end}")
            return
        if not tokens:
            start = line_number
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield start, tokens
            tokens = []
    raise CheckError(f"{path}: no {end}")


def read_components(lines, path):
    """Return every component as name -> (master, x, y, orientation or None, source)."""
    components = {}
    for line_number, tokens in statements(lines, path, "END COMPONENTS"):
        if len(tokens) < 4 or tokens[0] != "-":
            raise CheckError(f"{path}:{line_number}: cannot read component '{' '.join(tokens[:6])}'")
        name, master = tokens[1], tokens[2]
        place = (None, None, None)
        source = None
        for index, token in enumerate(tokens):
            if token != "+" or index + 1 >= len(tokens):
                continue
            keyword = tokens[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                field = tokens[index + 2:index + 7]
                if len(field) < 5 or field[0] != "(" or field[3] != ")":
                    raise CheckError(f"{path}:{line_number}: cannot read the place of {name}")
                place = (int(field[1]), int(field[2]), field[4])
            elif keyword == "SOURCE":
                source = tokens[index + 2]
        components[name] = (master, *place, source)
    return components


def read_nets(lines, path):
    """Return every net's connections as name -> [(component or PIN, pin)], and the net of each Y pin."""
    nets = {}
    outputs = {}
    for line_number, tokens in statements(lines, path, "END NETS"):
        if len(tokens) < 3 or tokens[0] != "-":
            raise CheckError(f"{path}:{line_number}: cannot read net '{' '.join(tokens[:6])}'")
        name = tokens[1]
        connections = []
        index = 2
        while tokens[index] == "(":
            if index + 4 >= len(tokens) or tokens[index + 3] != ")":
                raise CheckError(f"{path}:{line_number}: cannot read a connection of net {name}")
            owner, pin = tokens[index + 1], tokens[index + 2]
            connections.append((owner, pin))
            if pin == "Y" and owner != "PIN":
                outputs[owner] = name
            index += 4
        if tokens[index] not in ("+", ";"):
            raise CheckError(f"{path}:{line_number}: cannot read net {name} at '{tokens[index]}'")
        nets[name] = connections
    return nets, outputs


def read_def(path):
    """Read units, components and nets of a DEF."""
    say(f"reading {path}")
    design = {}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for line_number, line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
                continue
            if words[:1] == ["COMPONENTS"]:
                design["components"] = read_components(lines, path)
                count = len(design["components"])
            elif words[:1] == ["NETS"]:
                design["nets"], design["outputs"] = read_nets(lines, path)
                count = len(design["nets"])
            else:
                continue
            if count != int(words[1]):
                raise CheckError(f"{path}:{line_number}: {words[0]} declares {words[1]} and holds {count}")
    for part in ("units", "components", "nets"):
        if part not in design:
            raise CheckError(f"{path}: no {part.upper()}")
    say(f"{len(design['components'])} components and {len(design['nets'])} nets in {path}")
    return design


def pin_net(design, pin):
    found = [name for name, connections in design["nets"].items() if ("PIN", pin) in connections]
    if len(found) != 1:
        raise CheckError(f"pin {pin} is on {len(found)} nets")
    return found[0]


def trace(design, pin):
    """Follow a link clock pin through every gate to the link root or a flop.

    Return each net passed, named by its driver, with its connections; the cells that lie between the pin and
    the root; and a reason if the trace left the stage.
    """
    nets = {}
    edges = {}
    queue = [(f"pin {pin}", pin_net(design, pin), None)]
    while queue:
        driver, net, came_from = queue.pop(0)
        if driver in nets:
            continue
        if len(nets) >= TRACE_LIMIT:
            return nets, set(), f"the trace from {pin} passes more than {TRACE_LIMIT} nets"
        connections = design["nets"][net]
        nets[driver] = sorted(connections)
        for owner, load in connections:
            if owner == "PIN" or (owner, load) == came_from:
                continue
            edges.setdefault(driver, set()).add(owner)
            if owner == LINK_ROOT or load == "Y" or owner not in design["outputs"]:
                continue
            queue.append((f"{owner} Y", design["outputs"][owner], (owner, "Y")))

    # Keep the cells from which the root can be reached
    reaching = {LINK_ROOT}
    grown = True
    while grown:
        grown = False
        for driver, loads in edges.items():
            cell = driver[:-2] if driver.endswith(" Y") else None
            if cell and cell not in reaching and loads & reaching:
                reaching.add(cell)
                grown = True
    first = edges.get(f"pin {pin}", set())
    if not first & reaching:
        return nets, reaching, f"{pin} does not reach the link root {LINK_ROOT}"
    return nets, reaching, None


def place_text(place, units):
    master, x, y, orientation, source = place
    if x is None:
        return f"{master}, not placed"
    return f"{master} at ({x / units:.3f}, {y / units:.3f}) {orientation}"


def drivers_of(nets):
    """Return the cells that drive the traced nets"""
    return {driver[:-2] for driver in nets if driver.endswith(" Y")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout to check")
    parser.add_argument("--reference", required=True, help="layout whose input stage is kept")
    parser.add_argument("--figures", default="build/fcp1200/checks/link_stage.txt")
    parser.add_argument("--new", nargs="*", default=[],
                        help="cells that this layout adds or changes off the path to the root, which are listed but "
                             "not compared, and may load a traced net")
    args = parser.parse_args()

    if os.path.exists(args.figures):
        os.remove(args.figures)
    misses = []
    try:
        # Read both layouts
        for path in (args.reference, args.def_path):
            if not os.path.isfile(path):
                raise CheckError(f"{path} does not exist")
        reference = read_def(args.reference)
        layout = read_def(args.def_path)
        units = reference["units"]
        if layout["units"] != units:
            raise CheckError(f"the layouts use {layout['units']} and {units} database units per micron")

        # Trace each link clock pin to the root in both
        traced = {"reference": {}, "layout": {}}
        drivers = set()
        for label, design in (("reference", reference), ("layout", layout)):
            for pin in LINK_CLOCK_PINS:
                nets, reaching, problem = trace(design, pin)
                if problem and label == "reference":
                    raise CheckError(f"reference: {problem}")
                if problem:
                    misses.append(f"layout: {problem}")
                traced[label].update(nets)
                if label == "reference":
                    drivers |= reaching
                cells = [driver[:-2] for driver in nets if driver.endswith(" Y") and driver[:-2] in reaching]
                say(f"{label}: {pin} reaches the link root through {', '.join(cells) or 'no cell'}")

        # Gather the stage: the rate mux, the link test mux, the rate buffers and every cell on the traced nets
        stage = set(drivers)
        ties = {}
        for label, design in (("reference", reference), ("layout", layout)):
            for name, place in design["components"].items():
                if not STAGE_CELLS.match(name):
                    continue
                if FLOW_TIE.match(place[0]) and place[4] == "TIMING":
                    ties.setdefault(f"{name} ({place[0]})", []).append(label)
                else:
                    stage.add(name)
            for connections in traced[label].values():
                stage |= {owner for owner, load in connections if owner != "PIN"}
        say(f"{len(stage)} cells in the input stage: " + " ".join(sorted(stage)))
        for tie, labels in sorted(ties.items()):
            say(f"tie cell inserted by the flow, not compared: {tie} in the {' and the '.join(labels)}")
    except (CheckError, OSError, ValueError, IndexError) as error:
        say(f"cannot check: {error}")
        say("FAIL")
        return 1

    # Master, place and orientation of every cell of the stage. A new cell on the path to the root is a miss.
    new_cells = set(args.new)
    for name in sorted(new_cells & drivers_of(traced["layout"])):
        say(f"cell {name}: FAIL, listed as new but on the path to the root")
        misses.append(f"{name} is listed as new but drives a link clock net")
    for name in sorted(stage):
        kept = reference["components"].get(name)
        found = layout["components"].get(name)
        if name in new_cells:
            where = f"{place_text(found, units)}" if found else "missing"
            say(f"cell {name} {where}: new or changed in this release, not compared")
            continue
        if kept is None or found is None:
            where = "reference" if kept is None else "layout"
            say(f"cell {name}: FAIL, missing from the {where}")
            misses.append(f"{name} is missing from the {where}")
            continue
        same = kept[:4] == found[:4] and kept[1] is not None
        say(f"cell {name} {place_text(found, units)}: {'ok' if same else 'FAIL'}")
        if not same:
            misses.append(f"{name} is {place_text(found, units)}, the reference has {place_text(kept, units)}")

    # Connections of every net from the link clock pins up to the root
    drivers_both = sorted(set(traced["reference"]) | set(traced["layout"]))
    for driver in drivers_both:
        kept = traced["reference"].get(driver)
        found = traced["layout"].get(driver)
        if kept == found:
            say(f"net from {driver}: {' '.join(f'{owner}/{load}' for owner, load in found)}: ok")
            continue
        if kept is None or found is None:
            where = "reference" if kept is None else "layout"
            say(f"net from {driver}: FAIL, not among the {where}'s link clock nets")
            misses.append(f"the net from {driver} is not among the {where}'s link clock nets")
            continue
        added = set(found) - set(kept)
        if not set(kept) - set(found) and added and all(owner in new_cells for owner, load in added):
            say(f"net from {driver}: ok, with the new loads "
                f"{' '.join(f'{owner}/{load}' for owner, load in sorted(added))}")
            continue
        extra = " ".join(f"{owner}/{load}" for owner, load in sorted(added)) or "none"
        lost = " ".join(f"{owner}/{load}" for owner, load in sorted(set(kept) - set(found))) or "none"
        say(f"net from {driver}: FAIL, added {extra}, lost {lost}")
        misses.append(f"the net from {driver} adds {extra} and loses {lost}")
    net_count = len(drivers_both)

    os.makedirs(os.path.dirname(args.figures) or ".", exist_ok=True)
    with open(args.figures, "w") as out:
        out.write(f"link_stage_cells={len(stage)}\n")
        out.write(f"link_stage_nets={net_count}\n")
        out.write(f"link_stage_misses={len(misses)}\n")
        out.write(f"def={args.def_path}\n")
        out.write(f"reference={args.reference}\n")
    say(f"{len(stage)} cells and {net_count} nets compared, figures written to {args.figures}")

    if misses:
        for miss in misses:
            say(f"miss: {miss}")
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
