#!/usr/bin/env python3
"""SLVT share and utilization of a layout"""

import argparse
import glob
import os
import re
import sys

CHECK = "check_slvt"

# The specification's limit
SLVT_LIMIT_PCT = 32.0

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def say(text):
    print(f"{CHECK}: {text}", flush=True)


def read_lefs(paths):
    """Return each LEF macro's class and size."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", match.group(2), re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", match.group(2), re.M)
            if not kind or not size:
                raise CheckError(f"{path}: macro {match.group(1)} has no CLASS or SIZE")
            masters[match.group(1)] = (kind.group(1), float(size.group(1)) * float(size.group(2)))
    return masters


def read_def(path):
    """Return the DEF's rows' bounding box in microns and its components as (master, placed)."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    scale = float(units.group(1))

    # The core is the bounding box of the rows
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise CheckError(f"{path}: no ROW")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        boxes.append((int(x), int(y), int(x) + int(count_x) * int(step_x), int(y) + int(count_y) * max(int(step_y), 1)))

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS")
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);\s*$", section.group(2), re.M | re.S):
        placed = re.search(r"\+ (PLACED|FIXED|COVER) ", match.group(3)) is not None
        components.append((match.group(2), placed))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: read {len(components)} components of {section.group(1)}")
    return boxes, components, scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--figures", default="build/fcp/checks/slvt.txt")
    parser.add_argument("--limit-pct", type=float, default=SLVT_LIMIT_PCT)
    args = parser.parse_args()

    if os.path.exists(args.figures):
        os.remove(args.figures)
    try:
        # Read the kit's cell and macro views
        platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"
        lefs = sorted(glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_*.lef")) + sorted(glob.glob(f"{platform}/fakeram7_*.lef"))
        if not lefs:
            raise CheckError(f"no LEF in {platform}")
        masters = read_lefs(lefs)
        say(f"reading {args.def_path}")
        boxes, components, scale = read_def(args.def_path)

        # Sort the components into logic cells, physical-only cells and macros
        logic_cells = 0
        slvt_cells = 0
        cell_area = 0.0
        macro_area = 0.0
        unplaced = 0
        for master, placed in components:
            if master not in masters:
                raise CheckError(f"no LEF view of {master}")
            kind, area = masters[master]
            unplaced += not placed
            if kind.startswith("BLOCK"):
                macro_area += area
                continue
            # Leave fillers and decaps out of both figures, because they only fill space. Taps count as area.
            physical = kind in PHYSICAL_CLASSES or PHYSICAL_NAMES.match(master) is not None
            tap = kind == "CORE WELLTAP" or master.startswith("TAPCELL")
            if tap or not physical:
                cell_area += area
            if physical:
                continue
            logic_cells += 1
            slvt_cells += master.endswith("_SL")
        if unplaced:
            raise CheckError(f"{unplaced} components are not placed")
        if logic_cells == 0:
            raise CheckError("no standard cell")

        # Utilization of the core by standard cells, taps included, and macros
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        core_area = (right - left) * (top - bottom) / scale / scale
        slvt_pct = 100.0 * slvt_cells / logic_cells
        utilization_pct = 100.0 * (cell_area + macro_area) / core_area
        if not 0.0 < utilization_pct < 100.0:
            raise CheckError(f"utilization of {utilization_pct:.1f}% cannot be right")
        say(f"{logic_cells} standard cells, {slvt_cells} SLVT: {slvt_pct:.2f}% (at most {args.limit_pct:g}%)")
        say(f"core {core_area:.1f} um2, standard cells {cell_area:.1f} um2, macros {macro_area:.1f} um2: "
            f"utilization {utilization_pct:.2f}%")
    except (CheckError, OSError, ValueError) as error:
        say(f"cannot check: {error}")
        say("FAIL")
        return 2

    os.makedirs(os.path.dirname(args.figures) or ".", exist_ok=True)
    with open(args.figures, "w") as out:
        out.write(f"slvt_pct={slvt_pct:.2f}\n")
        out.write(f"utilization_pct={utilization_pct:.2f}\n")
        out.write(f"slvt_cells={slvt_cells}\n")
        out.write(f"standard_cells={logic_cells}\n")
        out.write(f"def={args.def_path}\n")
    say(f"figures written to {args.figures}")
    if slvt_pct > args.limit_pct:
        say(f"FAIL: SLVT share {slvt_pct:.2f}% is over {args.limit_pct:g}%")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
