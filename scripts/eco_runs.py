#!/usr/bin/env python3
"""ECO runs on the frozen and the patched RTL"""

import argparse
import json
import os
import subprocess
import sys

# Runs of the ECO's extra bench, with the outcome each must have on the frozen RTL and on the patched RTL
RUNS = {
    "+test=adjacent_bb_scs +core_ps=1250": ("fail", "pass"),
    "+test=adjacent_link_reset +core_ps=1250": ("pass", "pass"),
    "+test=adjacent_first_beats +core_ps=2500": ("fail", "pass"),
    "+test=grant_race": ("fail", "pass"),
}


def say(text):
    print(f"eco_runs: {text}", flush=True)


def run_bench(name, rtl_files, source, work, config):
    """Run the ECO's runs through the sign-off command's bench check, with the patched bench on given RTL"""
    with open(os.path.join(source, "design.json")) as text:
        design = json.load(text)
    design["files"] = rtl_files
    design["bench"]["plusargs"] = list(RUNS)
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "design.json")
    with open(path, "w") as text:
        json.dump(design, text, indent=1)
    out = os.path.join(folder, "signoff")
    say(f"{name}: running the {len(RUNS)} runs, log in {folder}/bench.log")
    with open(os.path.join(folder, "bench.log"), "w") as log:
        subprocess.run(["signoff", "run", config, "-D", f"design={path}", "--only", "bench", "--out", out],
                       stdout=log, stderr=subprocess.STDOUT)
    report = os.path.join(out, "report.json")
    if not os.path.exists(report):
        raise RuntimeError(f"{name}: the bench check wrote no report")
    with open(report) as text:
        items = json.load(text)["checks"]["bench"]["items"]
    outcomes = {}
    for item in items:
        if item["name"].startswith("run/"):
            outcomes[item["name"][4:]] = (item["status"], item.get("text", ""))
    return outcomes


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="folder of the patched sources and their design.json")
    parser.add_argument("--frozen-rtl", default="design.json", help="design description of the frozen RTL")
    parser.add_argument("--config", default="signoff/fcp.toml")
    parser.add_argument("--work", required=True)
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    if os.path.exists(args.figures):
        os.remove(args.figures)
    try:
        with open(args.frozen_rtl) as text:
            frozen_files = json.load(text)["files"]
        with open(os.path.join(args.source, "design.json")) as text:
            patched_files = json.load(text)["files"]
        results = {
            "frozen": run_bench("frozen", frozen_files, args.source, args.work, args.config),
            "patched": run_bench("patched", patched_files, args.source, args.work, args.config),
        }
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        say(f"cannot check: {error}")
        say("FAIL")
        return 2

    # Compare every run's outcome with the expected one
    misses = 0
    lines = []
    for plusargs, expected in RUNS.items():
        name = run_name(plusargs)
        for rtl, want in zip(("frozen", "patched"), expected):
            if name not in results[rtl]:
                say(f"FAIL {name} on the {rtl} RTL: no outcome in the report")
                misses += 1
                continue
            status, text = results[rtl][name]
            state = "ok  " if status == want else "FAIL"
            misses += status != want
            say(f"{state} {name} on the {rtl} RTL: {status} (expected {want}): {text[:160]}")
            lines.append(f"{name.replace(',', '_').replace('=', '_')}_{rtl}={status}")

    os.makedirs(os.path.dirname(args.figures) or ".", exist_ok=True)
    with open(args.figures, "w") as out:
        out.write("\n".join(lines) + "\n")
        out.write(f"eco_runs_misses={misses}\n")
    say(f"{len(RUNS)} runs on two RTLs, {misses} outcomes unlike the expected, written to {args.figures}")
    if misses:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
