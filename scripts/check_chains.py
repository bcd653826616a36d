#!/usr/bin/env python3
"""Scan chain lengths and clock domains"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "sim"))
from netlist_sim import CheckError, read_chains, read_netlist  # noqa: E402

CHECK = "check_chains"

# The specification's limit
CHAIN_LIMIT = 2000

# Each functional clock root is the output of its test mux
ROOTS = {"u_core_tmux.u_out_nand": "core", "u_lnk_tmux.u_out_nand": "link", "u_mgmt_tmux.u_out_nand": "mgmt"}


def say(text):
    print(f"{CHECK}: {text}", flush=True)


def read_pin_directions(paths):
    """Return each cell's input and output pins from the kit's LEF views."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins = {"INPUT": [], "OUTPUT": []}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\w+)", match.group(2), re.M):
                pins.setdefault(pin.group(2), []).append(pin.group(1))
            cells[match.group(1)] = pins
    return cells


class ClockTracer:
    """Walk from a clock pin back through buffers, inverters and clock gates to a root."""

    def __init__(self, instances, assigns, directions):
        self.instances = instances
        self.assigns = assigns
        self.directions = directions
        self.driver = {}
        for name, (cell, pins) in instances.items():
            if cell not in directions:
                continue
            for pin in directions[cell]["OUTPUT"]:
                if pin in pins:
                    self.driver[pins[pin]] = name
        self.cache = {}

    def root_of(self, net):
        seen = []
        while True:
            if net in self.cache:
                result = self.cache[net]
                break
            seen.append(net)
            if net in self.assigns:
                net = self.assigns[net]
                continue
            name = self.driver.get(net)
            if name is None:
                result = f"undriven or port net {net}"
                break
            if name in ROOTS:
                result = ROOTS[name]
                break
            cell, pins = self.instances[name]
            inputs = [pin for pin in self.directions[cell]["INPUT"] if pin in pins]
            if cell.startswith("ICG"):
                net = pins["CLK"]
            elif len(inputs) == 1 and len(self.directions[cell]["OUTPUT"]) == 1:
                net = pins[inputs[0]]
            else:
                result = f"{cell} {name}"
                break
            if len(seen) > 200:
                result = "a loop in the clock path"
                break
        for item in seen:
            self.cache[item] = result
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", default="build/fcp/scan_chains.txt")
    parser.add_argument("--figures", default="build/fcp/checks/chains.txt")
    parser.add_argument("--limit", type=int, default=CHAIN_LIMIT)
    args = parser.parse_args()

    if os.path.exists(args.figures):
        os.remove(args.figures)
    try:
        # Read the cell views, the netlist and the chains
        platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"
        lefs = sorted(glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_*.lef"))
        if not lefs:
            raise CheckError(f"no LEF in {platform}")
        directions = read_pin_directions(lefs)
        say(f"reading {args.netlist}")
        instances, assigns = read_netlist(args.netlist)
        say(f"reading {args.chains}")
        chains = read_chains(args.chains)
        for name in ROOTS:
            if name not in instances:
                raise CheckError(f"the netlist has no clock root {name}")
        tracer = ClockTracer(instances, assigns, directions)

        # Every scan flop of the netlist must be on exactly one chain, and every spare flop on none
        scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDF")}
        spare_flops = {name for name in scan_flops if name.startswith("spare_")}
        scan_flops -= spare_flops
        listed = {}
        failures = 0
        for chain in chains:
            for flop in chain["flops"]:
                listed[flop] = listed.get(flop, 0) + 1
        twice = sorted(name for name, count in listed.items() if count > 1)
        missing = sorted(set(listed) - scan_flops)
        unstitched = sorted(scan_flops - set(listed))
        if spare_flops:
            say(f"{len(spare_flops)} spare flops, which stand on no chain")
        for what, names in (("on two chains", twice), ("listed but not a scan flop of the netlist", missing),
                            ("scan flops on no chain", unstitched)):
            if names:
                print(f"  FAIL {len(names)} {what}, such as {names[0]}")
                failures += 1

        # Each chain's length and the root that clocks each of its flops
        for chain in sorted(chains, key=lambda item: item["index"]):
            problems = []
            if len(chain["flops"]) > args.limit:
                problems.append(f"{len(chain['flops'])} flops, over {args.limit}")
            domains = {}
            for flop in chain["flops"]:
                if flop not in instances:
                    continue
                cell, pins = instances[flop]
                root = tracer.root_of(pins["CLK"]) if "CLK" in pins else "no clock pin"
                domains.setdefault(root, []).append(flop)
            if not domains:
                problems.append("none of its flops is in the netlist")
            elif len(domains) != 1:
                problems.append("domains " + ", ".join(f"{root} ({len(flops)}, such as {flops[0]})"
                                                       for root, flops in sorted(domains.items())))
            elif chain["domain"] not in domains:
                problems.append(f"listed as {chain['domain']} but clocked from {next(iter(domains))}")
            state = "FAIL" if problems else "ok  "
            print(f"  {state} chain {chain['index']}: {len(chain['flops'])} flops of {chain['domain']}"
                  + (": " + "; ".join(problems) if problems else ""))
            failures += bool(problems)
        longest = max(len(chain["flops"]) for chain in chains)
    except (CheckError, OSError, ValueError, KeyError) as error:
        say(f"cannot check: {error}")
        say("FAIL")
        return 2

    os.makedirs(os.path.dirname(args.figures) or ".", exist_ok=True)
    with open(args.figures, "w") as out:
        out.write(f"scan_chain_max={longest}\n")
        out.write(f"scan_chain_count={len(chains)}\n")
        out.write(f"scan_flops={len(scan_flops)}\n")
        out.write(f"scan_chain_problems={failures}\n")
        out.write(f"netlist={args.netlist}\n")
    say(f"scan_chain_max={longest} (at most {args.limit}), {len(scan_flops)} scan flops, written to {args.figures}")
    if failures:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
