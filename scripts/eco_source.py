#!/usr/bin/env python3
"""Patched sources of an ECO"""

import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys


def say(text):
    print(f"eco_source: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--copy", nargs="+", default=["rtl", "tb", "tests/cases"])
    args = parser.parse_args()

    # Copy the frozen sources into a fresh folder beside the output
    final = args.out
    args.out = final.rstrip("/") + ".new"
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for folder in args.copy:
        shutil.copytree(folder, os.path.join(args.out, folder))
    say(f"copied {', '.join(args.copy)} into {args.out}")

    # Apply each patch, refusing one that does not apply cleanly
    for patch in args.patches:
        with open(patch) as text:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", args.out],
                                    stdin=text, capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout:
            say(f"{patch} does not apply cleanly")
            say("FAIL")
            return 1
        say(f"applied {patch}")

    # Point the design description at the copies
    with open(args.design) as text:
        design = json.load(text)

    def moved(path):
        return os.path.join(final, path) if os.path.exists(os.path.join(args.out, path)) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    with open(os.path.join(args.out, "design.json"), "w") as text:
        json.dump(design, text, indent=1)
        text.write("\n")
    say(f"wrote {os.path.join(args.out, 'design.json')}")

    # Keep the output as it is when its content is the same, so that a run reading it is not disturbed
    if os.path.isdir(final) and same_tree(args.out, final):
        shutil.rmtree(args.out)
        say(f"{final} is unchanged")
    else:
        if os.path.exists(final):
            shutil.rmtree(final)
        os.rename(args.out, final)
        say(f"wrote {final}")
    say("PASS")
    return 0


def same_tree(left, right):
    comparison = filecmp.dircmp(left, right, ignore=["build"])
    if comparison.left_only or comparison.right_only or comparison.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(left, right, comparison.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(os.path.join(left, name), os.path.join(right, name)) for name in comparison.common_dirs)


if __name__ == "__main__":
    sys.exit(main())
