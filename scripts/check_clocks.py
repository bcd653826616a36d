#!/usr/bin/env python3
"""Clock skew, insertion delay and link duty cycle"""

import argparse
import json
import math
import os
import re
import sys

CHECK = "check_clocks"

# The specification's limits
SKEW_LIMIT_PS = 80.0
CORE_INSERTION_PS = 350.0
LINK_INSERTION_PS = 420.0
DISTORTION_LIMIT_PS = 5.0

# Insertion tolerance that the chip can absorb at each interface, as the physical design page derives it: half
# of the clock's setup uncertainty (3% of the period), the other half being the chip's own tree. The link
# tree serves both rates, so the 425 MHz clock's uncertainty binds.
CORE_UNCERTAINTY_PS = 28.24
LINK_UNCERTAINTY_PS = 70.59

# An early link tree asks the adjacent PCS for as much more hold margin on the block's outputs, and the PCS
# has 0 ps minimum delay outside, so the tree may come early by no more than the 8 ps hold uncertainty.
LINK_EARLY_LIMIT_PS = 8.0

# The block's share of the 425 MHz phase margin (1,176.5 ps against the 1,170 ps floor at the link root), as
# the integration notes split it; the chip keeps 4.4 ps at the pins. At 212.5 MHz the phase is 2,352.9 ps and
# the specification's 5 ps stands.
DISTORTION_SHARE_PS = {"lnk64_clk": 2.0, "lnk32_clk": DISTORTION_LIMIT_PS}

MODES = ("func64", "func32", "shift", "capture")
TEST_MODES = ("shift", "capture")
SIGNOFF_CLOCKS = {("func64", "core"): "core_clk", ("func64", "link"): "lnk64_clk",
                  ("func32", "core"): "core_clk", ("func32", "link"): "lnk32_clk"}
DOMAINS = ("core", "link", "mgmt")
LINK_CLOCKS = {"func64": "lnk64_clk", "func32": "lnk32_clk"}

REPORT_LINE = re.compile(r"^(\S+)\s+(\S+)$")
DUTY_LINE = re.compile(r"^(\S+?)=(\S+)$")


class CheckError(Exception):
    pass


def say(text):
    print(f"{CHECK}: {text}", flush=True)


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise CheckError(f"{path}:{line_number}: '{text}' is not a number")
    return value


def read_figures(path, pattern):
    """Return the file's figures by name, one a line and each given once."""
    figures = {}
    with open(path) as lines:
        for line_number, line in enumerate(lines, 1):
            line = line.strip()
            if not line:
                continue
            match = pattern.match(line)
            if not match:
                raise CheckError(f"{path}:{line_number}: cannot read '{line}'")
            name, text = match.groups()
            if name in figures:
                raise CheckError(f"{path}:{line_number}: {name} is given twice")
            figures[name] = number(text, path, line_number)
    if not figures:
        raise CheckError(f"{path} holds no figure")
    return figures


def tree_name(mode, domain):
    if mode in TEST_MODES:
        return f"scan_clk ({domain} tree)"
    if domain == "link":
        return LINK_CLOCKS[mode]
    return f"{domain}_clk"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="final layout report (clock_MODE_CORNER_DOMAIN_*_ps lines)")
    parser.add_argument("--duty", required=True, help="duty-cycle figures (CLOCK_CORNER_distortion_ps=...)")
    parser.add_argument("--figures", default="build/fcp/checks/clocks.txt")
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT_PS)
    parser.add_argument("--core-insertion", type=float, default=CORE_INSERTION_PS)
    parser.add_argument("--link-insertion", type=float, default=LINK_INSERTION_PS)
    parser.add_argument("--core-uncertainty", type=float, default=CORE_UNCERTAINTY_PS,
                        help="setup uncertainty of core_clk in ps, half of which is the insertion tolerance")
    parser.add_argument("--link-uncertainty", type=float, default=LINK_UNCERTAINTY_PS,
                        help="setup uncertainty of lnk64_clk in ps, half of which is the insertion tolerance")
    parser.add_argument("--core-tolerance", type=float, help="insertion tolerance of core_clk in ps, in place of "
                        "half the uncertainty")
    parser.add_argument("--link-tolerance", type=float, help="late insertion tolerance of the link tree in ps, "
                        "in place of half the uncertainty")
    parser.add_argument("--link-early", type=float, default=LINK_EARLY_LIMIT_PS,
                        help="how far in ps the link tree may arrive ahead of its target")
    parser.add_argument("--lnk64-distortion", type=float, default=DISTORTION_SHARE_PS["lnk64_clk"])
    parser.add_argument("--lnk32-distortion", type=float, default=DISTORTION_SHARE_PS["lnk32_clk"])
    parser.add_argument("--signoff-report", help="sign-off report.json, whose mean clock arrivals at SS are held to "
                        "the same tolerance")
    parser.add_argument("--clock-corners", default="ss,ff", help="corners of the layout report")
    parser.add_argument("--insertion-corner", default="ss")
    parser.add_argument("--duty-corners", default="ss,tt,ff")
    args = parser.parse_args()

    clock_corners = [corner for corner in args.clock_corners.split(",") if corner]
    duty_corners = [corner for corner in args.duty_corners.split(",") if corner]
    targets = {"core": args.core_insertion, "link": args.link_insertion}
    late_limits = {"core": args.core_tolerance, "link": args.link_tolerance}
    for domain, uncertainty in (("core", args.core_uncertainty), ("link", args.link_uncertainty)):
        if late_limits[domain] is None:
            late_limits[domain] = 0.5 * uncertainty
    early_limits = {"core": late_limits["core"], "link": min(late_limits["link"], args.link_early)}
    distortion_limits = {"lnk64_clk": args.lnk64_distortion, "lnk32_clk": args.lnk32_distortion}

    if os.path.exists(args.figures):
        os.remove(args.figures)
    try:
        # Refuse a limit that cannot bound anything
        limits = [args.skew_limit, args.link_early, *late_limits.values(), *distortion_limits.values()]
        if not all(math.isfinite(limit) and limit > 0.0 for limit in limits):
            raise CheckError(f"every limit must be a positive number of ps, not {limits}")

        # Read both files whole before judging anything
        if args.insertion_corner not in clock_corners:
            raise CheckError(f"the insertion corner {args.insertion_corner} is not among {clock_corners}")
        say(f"reading {args.report}")
        report = read_figures(args.report, REPORT_LINE)
        say(f"reading {args.duty}")
        duty = read_figures(args.duty, DUTY_LINE)

        # Gather every expected figure, and refuse a domain whose tree had no sinks
        absent = []
        skews = []
        means = {}
        for mode in MODES:
            for corner in clock_corners:
                for domain in DOMAINS:
                    stem = f"clock_{mode}_{corner}_{domain}"
                    names = (f"{stem}_mean_ps", f"{stem}_skew_ps")
                    missing = [name for name in names if name not in report]
                    if missing:
                        absent.extend(missing)
                        continue
                    mean, skew = (report[name] for name in names)
                    if mean == 0.0 and skew == 0.0:
                        absent.append(f"{stem} (no sinks were measured)")
                        continue
                    skews.append((mode, corner, domain, skew))
                    means[(mode, corner, domain)] = mean
        distortions = []
        for clock in LINK_CLOCKS.values():
            for corner in duty_corners:
                name = f"{clock}_{corner}_distortion_ps"
                if name in duty:
                    distortions.append((clock, corner, duty[name]))
                else:
                    absent.append(name)
        signoff_means = {}
        if args.signoff_report:
            say(f"reading {args.signoff_report}")
            with open(args.signoff_report) as handle:
                figures = json.load(handle).get("figures")
            if not isinstance(figures, dict):
                raise CheckError(f"{args.signoff_report} holds no figures")
            for (mode, domain), clock in SIGNOFF_CLOCKS.items():
                name = f"clock_arrival_{clock}_{mode}_{args.insertion_corner.upper()}_ns"
                value = figures.get(name)
                if isinstance(value, (int, float)) and math.isfinite(value) and value > 0.0:
                    signoff_means[(mode, domain)] = 1000.0 * value
                else:
                    absent.append(f"{name} in {args.signoff_report}")
        if absent:
            for name in absent:
                say(f"missing figure: {name}")
            raise CheckError(f"expected figures missing: {len(absent)}")
    except (CheckError, OSError, ValueError) as error:
        say(f"cannot check: {error}")
        say("FAIL")
        return 1

    misses = []

    # Skew of every domain in every mode and corner
    for mode, corner, domain, skew in skews:
        tree = tree_name(mode, domain)
        state = "ok" if skew <= args.skew_limit else "FAIL"
        say(f"skew {mode} {corner} {tree}: {skew:.1f} ps, at most {args.skew_limit:g} ps: {state}")
        if state == "FAIL":
            misses.append(f"skew of {tree} in {mode} at {corner} is {skew:.1f} ps, over {args.skew_limit:g} ps")

    # Mean insertion delay of the core and link trees in the functional modes, on the flow's extraction and,
    # where given, on the sign-off's
    offsets = []
    sources = [("flow", {(mode, domain): means[(mode, args.insertion_corner, domain)]
                         for mode in LINK_CLOCKS for domain in targets})]
    if args.signoff_report:
        sources.append(("sign-off", signoff_means))
    for source, figures in sources:
        for mode in LINK_CLOCKS:
            for domain, target in targets.items():
                tree = tree_name(mode, domain)
                mean = figures[(mode, domain)]
                offset = mean - target
                late, early = late_limits[domain], early_limits[domain]
                offsets.append((abs(offset), f"{source}_{mode}_{domain}", offset))
                state = "ok" if -early <= offset <= late else "FAIL"
                if early == late:
                    window = f"+/- {late:.1f} ps"
                else:
                    window = f"-{early:.1f}/+{late:.1f} ps"
                say(f"insertion ({source}) {mode} {args.insertion_corner} {tree}: {mean:.1f} ps, "
                    f"{target:g} {window}: {state}")
                if state == "FAIL":
                    bound = f"beyond {late:.1f} ps" if offset > 0 else f"more than {early:.1f} ps early"
                    misses.append(f"insertion delay of {tree} in {mode} at {args.insertion_corner} ({source}) is "
                                  f"{mean:.1f} ps, {offset:+.1f} ps from {target:g} ps, {bound}")

    # Duty-cycle distortion from the link pins to the link root
    for clock, corner, distortion in distortions:
        limit = distortion_limits[clock]
        state = "ok" if distortion <= limit else "FAIL"
        say(f"duty cycle {clock} {corner}: {distortion:.2f} ps of distortion, at most {limit:g} ps: {state}")
        if state == "FAIL":
            misses.append(f"duty-cycle distortion of {clock} at {corner} is {distortion:.2f} ps, over {limit:g} ps")

    # Write the worst of each kind
    worst_skew = max(skews, key=lambda item: item[3])
    worst_offset = max(offsets)
    os.makedirs(os.path.dirname(args.figures) or ".", exist_ok=True)
    with open(args.figures, "w") as out:
        out.write(f"clock_skew_worst_ps={worst_skew[3]:.1f}\n")
        out.write(f"clock_skew_worst_at={worst_skew[0]}_{worst_skew[1]}_{worst_skew[2]}\n")
        for mode in LINK_CLOCKS:
            for domain in targets:
                out.write(f"clock_insertion_{mode}_{domain}_ps={means[(mode, args.insertion_corner, domain)]:.1f}\n")
                if (mode, domain) in signoff_means:
                    out.write(f"clock_insertion_signoff_{mode}_{domain}_ps={signoff_means[(mode, domain)]:.1f}\n")
        out.write(f"clock_insertion_offset_worst_ps={worst_offset[2]:+.1f}\n")
        for clock in LINK_CLOCKS.values():
            worst = max(distortion for name, corner, distortion in distortions if name == clock)
            out.write(f"{clock}_distortion_worst_ps={worst:.2f}\n")
        out.write(f"clock_misses={len(misses)}\n")
        out.write(f"report={args.report}\n")
        out.write(f"duty={args.duty}\n")
    say(f"{len(skews)} skews, {len(offsets)} insertion delays and {len(distortions)} distortions checked, "
        f"figures written to {args.figures}")

    if misses:
        for miss in misses:
            say(f"miss: {miss}")
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
