#!/usr/bin/env python3
"""Copies of the checks' inputs with one deliberate fault, as the bad inputs of their self-tests."""

import argparse
import re
import sys


def fail(text):
    sys.exit(f"doctor: {text}")


def instance_span(text, name):
    """Return the start and end of an instance's connection list, for a name without escapes."""
    escaped = re.escape(name)
    match = re.search(rf"(\\{escaped}\s|\b{escaped}\s)\s*\(", text)
    if not match:
        fail(f"no instance {name}")
    return match.end(), text.find(");", match.end())


def tie_pin(text, target, value):
    """Connect one input pin of an instance to a constant."""
    name, pin = target.rsplit(".", 1)
    start, end = instance_span(text, name)
    body, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        fail(f"no pin {pin} on {name}")
    return text[:start] + body + text[end:]


def float_port(text, port):
    """Take the driver off an output port, which then floats."""
    assign = re.compile(rf"^\s*assign\s+{re.escape(port)}\s*=.*?;\s*\n", re.M)
    if assign.search(text):
        return assign.sub("", text, count=1)
    driven, count = re.subn(rf"\.(\w+)\s*\(\s*{re.escape(port)}\s*\)", r".\1(doctored_float)", text, count=1)
    if count != 1:
        fail(f"nothing drives {port}")
    return driven


def read_chain_file(path):
    chains = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("  "):
            chains[-1][1].append(line)
        else:
            chains.append([line.split(), []])
    return chains


def write_chain_file(path, chains):
    with open(path, "w") as out:
        out.write("# chain domain length scan_out_inverted\n")
        for fields, flops in chains:
            fields[2] = str(len(flops))
            out.write(" ".join(fields) + "\n")
            out.writelines(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["netlist", "chains", "def"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--tie", metavar="INSTANCE.PIN=VALUE", help="netlist: tie an input pin")
    parser.add_argument("--float", dest="float_port", metavar="PORT", help="netlist: leave an output undriven")
    parser.add_argument("--drop-first", action="store_true", help="chains: take the first flop off chain 0's list")
    parser.add_argument("--mix-domains", action="store_true",
                        help="chains: move one flop of another domain onto chain 0")
    parser.add_argument("--all-slvt", action="store_true", help="def: make every RVT cell an SLVT cell")
    args = parser.parse_args()

    # Netlist: a constant on a pin, or a floating output
    if args.kind == "netlist":
        text = open(args.source).read()
        if args.tie:
            target, value = args.tie.split("=", 1)
            text = tie_pin(text, target, value)
            print(f"doctor: {target} tied to {value}")
        if args.float_port:
            text = float_port(text, args.float_port)
            print(f"doctor: {args.float_port} left without a driver")
        open(args.output, "w").write(text)

    # Chain list: one flop fewer than the chain holds, or two domains on one chain
    elif args.kind == "chains":
        chains = read_chain_file(args.source)
        first = chains[0]
        if args.drop_first:
            dropped = first[1].pop(0)
            print(f"doctor: chain {first[0][0]} listed without {dropped.strip()}")
        if args.mix_domains:
            other = next((chain for chain in chains if chain[0][1] != first[0][1]), None)
            if other is None:
                fail("every chain has one domain")
            first[1].append(other[1].pop())
            print(f"doctor: a {other[0][1]} flop moved onto chain {first[0][0]} of {first[0][1]}")
        write_chain_file(args.output, chains)

    # DEF: every RVT standard cell swapped to its SLVT twin
    else:
        text = open(args.source).read()
        text, count = re.subn(r"^(\s*- \S+ \w+)_ASAP7_75t_R ", r"\1_ASAP7_75t_SL ", text, flags=re.M)
        print(f"doctor: {count} cells made SLVT")
        open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
