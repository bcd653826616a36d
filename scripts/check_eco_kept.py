#!/usr/bin/env python3
"""Cells of an ECO's start layout that the ECO may not move or resize"""

import argparse
import re
import sys

FILL = re.compile(r"FILL|DECAP|TAP")


def say(text):
    print(f"check_eco_kept: {text}", flush=True)


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no COMPONENTS section")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text[start:end], re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|LOCKED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        cells[name] = (master, place.groups() if place else None)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--layout", required=True, help="DEF of the ECO layout")
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()
    try:
        start = components(args.start)
        layout = components(args.layout)
    except (OSError, ValueError) as error:
        say(f"cannot check: {error}")
        say("FAIL")
        return 2

    # Compare every kept cell's place, orientation and master, with the threshold suffix set aside
    moved, redriven, swapped, removed = [], [], [], 0
    for name, (master, place) in start.items():
        if FILL.search(master):
            continue
        if name not in layout:
            removed += 1
            continue
        now, now_place = layout[name]
        if now_place != place:
            moved.append(name)
        if now != master:
            if re.sub(r"_ASAP7_75t_[A-Z]+$", "", now) == re.sub(r"_ASAP7_75t_[A-Z]+$", "", master):
                swapped.append(name)
            else:
                redriven.append(name)
    kept = sum(1 for name, (master, _) in start.items() if not FILL.search(master)) - removed
    with open(args.figures, "w") as out:
        out.write(f"kept_cells {kept}\nkept_moved {len(moved)}\nkept_redriven {len(redriven)}\n"
                  f"kept_threshold_swapped {len(swapped)}\nstart_cells_removed {removed}\n")
    say(f"{kept} kept cells: {len(moved)} moved, {len(redriven)} with another drive, "
        f"{len(swapped)} with another threshold; {removed} removed")
    for name in (moved + redriven)[:10]:
        say(f"MISS {name}: {start[name][0]} at {start[name][1]} is now {layout[name][0]} at {layout[name][1]}")
    if moved or redriven:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
