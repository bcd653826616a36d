#!/usr/bin/env python3
"""Copy a netlist for the equivalence check, with the scan outputs made inner wires."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_copy.py NETLIST.v COPY.v")
    source, target = sys.argv[1], sys.argv[2]
    print(f"netlist copy: {source} -> {target}")
    text = open(source).read()

    # Find the port list of the top
    header = re.search(r"\bmodule\s+fcp_top\s*\((.*?)\);", text, flags=re.S)
    if not header:
        sys.exit("netlist copy: no port list of fcp_top found")
    ports = [port.strip() for port in header.group(1).split(",")]

    # Take scan_out off the port list, whether it stands on a line of its own or not
    kept = [port for port in ports if port != "scan_out"]
    if len(ports) - len(kept) != 1:
        sys.exit(f"netlist copy: scan_out found {len(ports) - len(kept)} times in the port list")
    port_list = ",\n    ".join(kept)
    text = text[:header.start(1)] + port_list + text[header.end(1):]

    # Declare it as a wire; its drivers stay
    text, declared = re.subn(r"^(\s*)output\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"\1wire \2scan_out;", text, flags=re.M)
    if declared != 1:
        sys.exit(f"netlist copy: scan_out declared as an output {declared} times")
    open(target, "w").write(text)
    print(f"netlist copy: {len(kept)} ports kept, scan_out is now an inner wire")


if __name__ == "__main__":
    main()
