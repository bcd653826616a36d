#!/usr/bin/env python3
"""Copy a layout netlist for the equivalence check, with the scan outputs made inner wires."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_copy.py LAYOUT.v COPY.v")
    source, target = sys.argv[1], sys.argv[2]
    print(f"netlist copy: {source} -> {target}")
    text = open(source).read()

    # Take scan_out off the port list and declare it as a wire
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    header, removed = re.subn(r"\n\s*scan_out,", "", header)
    if not removed:
        header, removed = re.subn(r",\s*\n\s*scan_out\b", "", header)
    body, declared = re.subn(r"^\s*output\s+(\[\d+:\d+\]\s+)?scan_out;", r" wire \1scan_out;", body, flags=re.M)
    if removed != 1 or declared != 1:
        sys.exit(f"netlist copy: scan_out not found once in the port list ({removed}) and declarations ({declared})")
    open(target, "w").write(header + body)
    print("netlist copy: scan_out is now an inner wire")


if __name__ == "__main__":
    main()
