#!/usr/bin/env python3
"""ECO runs on the RTL before and after each ECO"""

import argparse
import json
import os
import shutil
import subprocess
import sys

# Runs of ECO 1's extra bench, with the outcome each must have on release 1.1's RTL and on release 1.2's
ECO1_RUNS = {
    "+test=adjacent_bb_scs +core_ps=1250": ("fail", "pass"),
    "+test=adjacent_link_reset +core_ps=1250": ("pass", "pass"),
    "+test=adjacent_first_beats +core_ps=2500": ("fail", "pass"),
    "+test=grant_race": ("fail", "pass"),
}

# Runs of ECO 2's extra bench, with the outcome each must have on release 1.2's RTL and on release 1.3's. Release
# 1.2 drops xbar_valid at both release delays and a frame for no buffer in the load sweep. It has no fault in the
# traffic sweep, which only a loaded report that falls in traffic fails. ECO 1's runs must pass on both.
ECO2_RUNS = {
    "+test=backlog_release +release_ps=6250": ("fail", "pass"),
    "+test=backlog_release +release_ps=9000": ("fail", "pass"),
    "+test=enable_at_load": ("fail", "pass"),
    "+test=enable_in_traffic": ("pass", "pass"),
}
ECO2_RUNS.update({plusargs: ("pass", "pass") for plusargs in ECO1_RUNS})

# Runs of the repairs' bench, with the outcome each must have on release 1.3's RTL and on release 1.4's. Release 1.3
# passes the backlog release at 833.33 ps, where its buffer hides the lost slots of that traffic. ECO 1's and ECO
# 2's runs are judged on release 1.4 alone, because ECO 2's sweeps aim at release 1.4's frame FIFO timing.
ECO3_RUNS = {
    "+test=dense_markers": ("fail", "pass"),
    "+test=dense_frames": ("fail", "pass"),
    "+test=dense_cuts": ("fail", "pass"),
    "+test=rate_reverse": ("fail", "pass"),
    "+test=short_frames": ("fail", "pass"),
    "+test=unit_backlog": ("fail", "pass"),
    "+test=unit_backlog +core_ps=833.33": ("pass", "pass"),
    "+test=cut_latency": ("fail", "pass"),
}
ECO3_RUNS.update({plusargs: (None, "pass") for plusargs in ECO2_RUNS if plusargs not in ECO3_RUNS})

# Runs of the bench of releases 1.5 and 2.2, with the outcome each must have on release 1.4's RTL and on release
# 1.5's: a run of one-beat units whose reads meet packer writes of their banks, and short frames of a lane queued
# behind a backlog. Every earlier run is judged on release 1.5 alone.
ECO4_RUNS = {
    "+test=unit_slots": ("fail", "pass"),
    "+test=queued_short": ("fail", "pass"),
}
ECO4_RUNS.update({plusargs: (None, "pass") for plusargs in ECO3_RUNS if plusargs not in ECO4_RUNS})

# The same runs on release 2.2, the 1,200 MHz grade, at its own core clock. ECO 2's traffic sweep is left out:
# it needs a first beat checked two core cycles after the last beat of the frame before, one link cycle later,
# and at 833.33 ps the two are two core cycles apart only when the last beat lands within 147 ps of a core edge,
# which the sweep does not aim at (it keeps 150 ps from every core edge).
RELEASE21_RUNS = {plusargs: (None, "pass") for plusargs in ECO4_RUNS
                  if "core_ps" not in plusargs and plusargs != "+test=enable_in_traffic"}

ECOS = {
    "eco1": {"title": "ECO 1", "before": "release 1.1", "after": "release 1.2", "config": "signoff/fcp.toml",
             "runs": ECO1_RUNS},
    "eco2": {"title": "ECO 2", "before": "release 1.2", "after": "release 1.3", "config": "signoff/fcp_eco2.toml",
             "runs": ECO2_RUNS},
    "eco3": {"title": "The repairs", "before": "release 1.3", "after": "release 1.4",
             "config": "signoff/fcp_release14.toml", "runs": ECO3_RUNS},
    "eco4": {"title": "The forwarder's repairs", "before": "release 1.4", "after": "release 1.5",
             "config": "signoff/fcp_release14.toml", "runs": ECO4_RUNS},
    "release21": {"title": "The repairs", "before": "none", "after": "release 2.2",
                  "config": "signoff/fcp1200_release21.toml", "runs": RELEASE21_RUNS},
}

# A loaded report made a level of the load and the packer's spare cell, the form that design review finding H1
# refused: (file, text of release 1.3, text that replaces it)
LEVEL_REPORT = [
    ("fcp_free_list.sv", "  assign free_list_ready = loaded_report;\n", "  assign free_list_ready = loaded;\n"),
    ("fcp_datapath.sv", "    .free_list_ready (free_list_ready),\n", "    .free_list_ready (free_list_loaded),\n"),
    ("fcp_datapath.sv", "  fcp_free_list u_free_list (\n",
     "  logic free_list_loaded;\n\n  assign free_list_ready = free_list_loaded & u_packer.spare_valid;\n\n"
     "  fcp_free_list u_free_list (\n"),
]


def say(text):
    print(f"eco_runs: {text}", flush=True)


def rtl_files(design_path):
    with open(design_path) as text:
        return json.load(text)["files"]


def level_report_rtl(files, folder):
    """Copy release 1.3's RTL into folder with the loaded report made a level, and return the copies"""
    os.makedirs(folder, exist_ok=True)
    copies = []
    texts = {}
    for path in files:
        copy = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
        texts[os.path.basename(path)] = copy
    for name, old, new in LEVEL_REPORT:
        with open(texts[name]) as text:
            content = text.read()
        if content.count(old) != 1:
            raise RuntimeError(f"{name} does not hold the text to change for the level report")
        with open(texts[name], "w") as text:
            text.write(content.replace(old, new))
    say(f"wrote release 1.3's RTL with a level loaded report into {folder}")
    return copies


def run_bench(label, runs, rtl, source, folder, config):
    """Run the ECO's runs through the sign-off command's bench check, with the ECO's bench on the given RTL"""
    with open(os.path.join(source, "design.json")) as text:
        design = json.load(text)
    design["files"] = rtl
    design["bench"]["plusargs"] = list(runs)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "design.json")
    with open(path, "w") as text:
        json.dump(design, text, indent=1)
    out = os.path.join(folder, "signoff")
    say(f"{label}: running {len(runs)} runs, log in {folder}/bench.log")
    with open(os.path.join(folder, "bench.log"), "w") as log:
        subprocess.run(["signoff", "run", config, "-D", f"design={path}", "--only", "bench", "--out", out],
                       stdout=log, stderr=subprocess.STDOUT)
    report = os.path.join(out, "report.json")
    if not os.path.exists(report):
        raise RuntimeError(f"{label}: the bench check wrote no report")
    with open(report) as text:
        items = json.load(text)["checks"]["bench"]["items"]
    outcomes = {}
    for item in items:
        if item["name"].startswith("run/"):
            outcomes[item["name"][4:]] = (item["status"], item.get("text", ""))
    return outcomes


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def figure_name(eco, plusargs, side):
    words = run_name(plusargs).replace(",", "_").replace("=", "_")
    return f"{eco}_{words}_{side}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", default="design.json", help="design description of release 1.1")
    parser.add_argument("--eco1-source", default="build/fcp_eco1/src", help="ECO 1's patched sources")
    parser.add_argument("--eco2-source", default="build/fcp_eco2/src", help="ECO 2's patched sources")
    parser.add_argument("--release14-source", default="build/fcp_release14/src", help="release 1.5's sources")
    parser.add_argument("--prior-source", default="build/checks/release14_prior",
                        help="release 1.4's sources with the bench of release 1.5")
    parser.add_argument("--release21-source", default="build/fcp1200_release21",
                        help="release 2.1's build, whose design description has its core clock")
    parser.add_argument("--eco", nargs="+", choices=sorted(ECOS), default=["eco1", "eco2"])
    parser.add_argument("--side", nargs="+", choices=["before", "after"], default=["before", "after"])
    parser.add_argument("--rtl", action="append", default=[], metavar="ECO:SIDE=DESIGN",
                        help="take the RTL of one side from another design description")
    parser.add_argument("--level-report", action="store_true",
                        help="run ECO 2's after side on release 1.3's RTL with a level loaded report")
    parser.add_argument("--work", required=True)
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    if os.path.exists(args.figures):
        os.remove(args.figures)
    sources = {"eco1": args.eco1_source, "eco2": args.eco2_source, "eco3": args.prior_source,
               "eco4": args.release14_source, "release21": args.release21_source}
    designs = {
        ("eco1", "before"): args.frozen,
        ("eco1", "after"): os.path.join(args.eco1_source, "design.json"),
        ("eco2", "before"): os.path.join(args.eco1_source, "design.json"),
        ("eco2", "after"): os.path.join(args.eco2_source, "design.json"),
        ("eco3", "before"): os.path.join(args.eco2_source, "design.json"),
        ("eco3", "after"): os.path.join(args.prior_source, "design.json"),
        ("eco4", "before"): os.path.join(args.prior_source, "design.json"),
        ("eco4", "after"): os.path.join(args.release14_source, "design.json"),
        ("release21", "after"): os.path.join(args.release21_source, "design.json"),
    }
    notes = {}
    results = {}
    try:
        # Take any stand-in RTL
        for entry in args.rtl:
            key, _, path = entry.partition("=")
            eco, _, side = key.partition(":")
            if (eco, side) not in designs or not path:
                raise ValueError(f"--rtl {entry}: expected ECO:SIDE=DESIGN")
            designs[(eco, side)] = path
            notes[(eco, side)] = f", with the RTL of {path} standing in"

        # Run each ECO's bench on each side
        for eco in args.eco:
            info = ECOS[eco]
            for side in args.side:
                index = 0 if side == "before" else 1
                runs = [plusargs for plusargs, expected in info["runs"].items() if expected[index] is not None]
                if not runs:
                    continue
                rtl = rtl_files(designs[(eco, side)])
                if eco == "eco2" and side == "after" and args.level_report:
                    rtl = level_report_rtl(rtl, os.path.join(args.work, "level_report_rtl"))
                    notes[(eco, side)] = ", with a level loaded report"
                label = f"{info['title']} on {info[side]}'s RTL{notes.get((eco, side), '')}"
                folder = os.path.join(args.work, f"{eco}_{side}")
                results[(eco, side)] = run_bench(label, runs, rtl, sources[eco], folder, info["config"])
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        say(f"cannot check: {error}")
        say("FAIL")
        return 2

    # Compare every run's outcome with the expected one
    misses = 0
    count = 0
    lines = []
    for eco in args.eco:
        info = ECOS[eco]
        for plusargs, expected in info["runs"].items():
            name = run_name(plusargs)
            for side in args.side:
                want = expected[0] if side == "before" else expected[1]
                if want is None:
                    continue
                where = f"{info['title']} {name} on {info[side]}'s RTL{notes.get((eco, side), '')}"
                count += 1
                if name not in results[(eco, side)]:
                    say(f"FAIL {where}: no outcome in the report")
                    misses += 1
                    continue
                status, text = results[(eco, side)][name]
                state = "ok  " if status == want else "FAIL"
                misses += status != want
                say(f"{state} {where}: {status} (expected {want}): {text[:160]}")
                lines.append(f"{figure_name(eco, plusargs, side)}={status}")

    os.makedirs(os.path.dirname(args.figures) or ".", exist_ok=True)
    with open(args.figures, "w") as out:
        out.write("\n".join(lines) + "\n")
        out.write(f"eco_runs_misses={misses}\n")
    say(f"{count} outcomes, {misses} unlike the expected, written to {args.figures}")
    if misses:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
