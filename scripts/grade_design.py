#!/usr/bin/env python3
"""Design description of a speed grade"""

import argparse
import json
import os
import sys


def say(text):
    print(f"grade_design: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the sources that the grade takes")
    parser.add_argument("--clock", required=True, help="PORT=PERIOD_NS, the one clock that the grade changes")
    parser.add_argument("--sdc", required=True, nargs="+", help="the grade's constraints of the main mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    port, period = args.clock.split("=")
    period = float(period)
    with open(args.design) as text:
        design = json.load(text)

    # Change the one clock, and refuse a port that the design does not have
    changed = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(changed) != 1:
        say(f"FAIL: {args.design} has no clock on port {port}")
        return 1
    say(f"{port}: {changed[0]['period_ns']} ns becomes {period} ns")
    changed[0]["period_ns"] = period
    changed[0]["target_ns"] = period
    design["flow"]["sdc"] = args.sdc

    # Rewrite the file only when its content changes, so that a run reading it is not disturbed
    content = json.dumps(design, indent=1) + "\n"
    if os.path.exists(args.out) and open(args.out).read() == content:
        say(f"{args.out} is unchanged")
    else:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as text:
            text.write(content)
        say(f"wrote {args.out}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
