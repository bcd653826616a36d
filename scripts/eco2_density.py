#!/usr/bin/env python3
"""Cell density around the crossbar output stage, before and after ECO 2"""

import argparse
import glob
import os
import re
import sys

SKIP = re.compile(r"FILL|DECAP|TAP")


def say(text):
    print(f"eco2_density: {text}", flush=True)


def read_sizes():
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"
    sizes = {}
    for path in glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{platform}/fakeram7_*.lef"):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise ValueError(f"no LEF in {platform}")
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place or master not in sizes:
            continue
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, int(place.group(1)) / units, int(place.group(2)) / units, width, height))
    return cells


def densities(cells, box, step):
    """Standard-cell area over free area in each square of the box"""
    x0, y0, x1, y1 = box
    cells = [cell for cell in cells if cell[2] < x1 and cell[2] + cell[4] > x0 and cell[3] < y1 and cell[3] + cell[5] > y0]
    result = []
    y = y0
    while y + step <= y1 + 1e-6:
        x = x0
        while x + step <= x1 + 1e-6:
            used = blocked = 0.0
            for _, master, cx, cy, width, height in cells:
                overlap = max(0.0, min(x + step, cx + width) - max(x, cx)) * max(0.0, min(y + step, cy + height) - max(y, cy))
                if not overlap:
                    continue
                if master.startswith("fakeram"):
                    blocked += overlap
                elif not SKIP.search(master):
                    used += overlap
            free = step * step - blocked
            if free > 0.5 * step * step:
                result.append(used / free)
            x += step
        y += step
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--region", default="u_datapath.u_xbar_out.")
    parser.add_argument("--step", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        sizes = read_sizes()
        before = read_def(args.before, sizes)
        after = read_def(args.after, sizes)
        inside = [cell for cell in after if cell[0].startswith(args.region)]
        if not inside:
            raise ValueError(f"no cell of {args.region} in {args.after}")
        box = (min(cell[2] for cell in inside), min(cell[3] for cell in inside),
               max(cell[2] + cell[4] for cell in inside), max(cell[3] + cell[5] for cell in inside))
        lines = [f"# region of {args.region} registers: {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um, "
                 f"squares of {args.step:g} um"]
        for label, cells in (("before", before), ("after", after)):
            values = densities(cells, box, args.step)
            if not values:
                raise ValueError("the region holds no square of free rows")
            values.sort()
            lines.append(f"{label} squares {len(values)} mean {100 * sum(values) / len(values):.1f} "
                         f"median {100 * values[len(values) // 2]:.1f} max {100 * values[-1]:.1f}")
    except (OSError, ValueError, AttributeError) as error:
        say(f"cannot measure: {error}")
        say("FAIL")
        return 2
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        say(line)
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
