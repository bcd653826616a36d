#!/usr/bin/env python3
"""Placed-stage check of a layout with spare flops"""

import argparse
import re
import sys

CHECK = "check_flow_spares"

# The spare flops' clock pins are tied low by design, so the timer lists them as unclocked. They are the one
# thing that a stage check of a layout with spares may report, and only they.
UNCLOCKED = re.compile(r"^Warning: There are (\d+) unclocked register/latch pins\.$")
SPARE_CLOCK_PIN = re.compile(r"^\s+(spare_g\d+_\w+)/CLK$")
SPARE_FLOP = re.compile(r"^\s*- (spare_g\d+_\w+) SDF\S+ ")


def say(text):
    print(f"{CHECK}: {text}", flush=True)


def spare_flops(def_path):
    with open(def_path) as text:
        flops = {found.group(1) for found in map(SPARE_FLOP.match, text) if found}
    if not flops:
        raise ValueError(f"{def_path} has no spare flop")
    return flops


def judge(log_path, report_path, flops):
    """Return the misses of one mode's stage check."""
    log = open(log_path).read()
    if re.search(r"^check \S+ \S+: passed$", log, re.M):
        return []
    failures = re.findall(r"^check \S+ \S+: (\d+) failures$", log, re.M)
    if failures != ["1"] or not re.search(r"^check \S+: check_setup is not clean", log, re.M):
        return [f"{log_path} has failures other than the spare flops' clock pins"]
    lines = open(report_path).read().splitlines()
    header = UNCLOCKED.match(lines[0]) if lines else None
    if not header:
        return [f"{report_path}: the first line is not the unclocked pins' count: {lines[:1]}"]
    misses = []
    listed = set()
    for line in lines[1:]:
        found = SPARE_CLOCK_PIN.match(line)
        if not found or found.group(1) not in flops:
            misses.append(f"{report_path}: not a spare flop's clock pin: {line.strip()}")
        else:
            listed.add(found.group(1))
    if int(header.group(1)) != len(lines) - 1:
        misses.append(f"{report_path}: {header.group(1)} unclocked pins counted, {len(lines) - 1} listed")
    if listed != flops:
        misses.append(f"{report_path}: {len(listed)} of the layout's {len(flops)} spare flops listed")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--stage", required=True, help="folder and stage, such as build/fcp1200/3_3_place_global")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--report-folder", help="where the check_setup reports stand, if not beside the stage")
    args = parser.parse_args()
    folder, stage = args.stage.rsplit("/", 1)
    reports = args.report_folder or folder
    try:
        flops = spare_flops(args.def_path)
        say(f"{len(flops)} spare flops in {args.def_path}")
        misses = []
        for mode in args.modes:
            mode_misses = judge(f"{folder}/check_{stage}_{mode}.log", f"{reports}/check_{stage}_{mode}.txt", flops)
            say(f"{mode}: " + ("only the spare flops' clock pins are unclocked" if not mode_misses else "FAIL"))
            misses += mode_misses
    except (OSError, ValueError) as error:
        say(f"cannot check: {error}")
        say("FAIL")
        return 1
    for miss in misses:
        say(f"miss: {miss}")
    say("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
