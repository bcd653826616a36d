#!/usr/bin/env python3
"""Clock leaves before and after ECO 2"""

import argparse
import sys


def read(path):
    leaves, sinks = {}, {}
    for line in open(path):
        kind, name, value = line.split()
        (leaves if kind == "leaf" else sinks)[name] = float(value)
    return leaves, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--record", required=True, help="clock leaf record of the ECO's placement")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    leaves_before, sinks_before = read(args.before)
    leaves_after, sinks_after = read(args.after)
    joined = [line.split()[1] for line in open(args.record) if line.startswith("leaf ")]
    limit = [float(line.split()[1]) for line in open(args.record) if line.startswith("leaf_load_limit_fF")]
    if not joined or not limit or not sinks_before or not sinks_after:
        print("eco2_clock_record: FAIL, a record or a report is empty", flush=True)
        return 2
    lines = [f"# leaf load limit {limit[0]:.2f} fF, from the largest leaf load that the tree stage built"]
    lines.append("# leaf load_before_fF load_after_fF")
    for net in sorted(joined):
        lines.append(f"{net} {leaves_before.get(net, 0):.2f} {leaves_after.get(net, 0):.2f}")
    kept = [pin for pin in sinks_before if pin in sinks_after]
    shifts = [sinks_after[pin] - sinks_before[pin] for pin in kept]
    added = [net for net in leaves_after if net not in leaves_before]
    over = [net for net in joined + added if leaves_after.get(net, 0) > limit[0]]
    for net in sorted(added):
        lines.append(f"{net} new {leaves_after[net]:.2f}")
    lines.append(f"largest_leaf_before_fF {max(leaves_before.values()):.2f}")
    lines.append(f"largest_leaf_after_fF {max(leaves_after.values()):.2f}")
    lines.append(f"leaves_over_limit {len(over)}")
    lines.append(f"kept_sinks {len(kept)} shift_mean_ps {sum(shifts) / len(shifts):.2f} "
                 f"shift_min_ps {min(shifts):.2f} shift_max_ps {max(shifts):.2f}")
    new = [sinks_after[pin] for pin in sinks_after if pin not in sinks_before]
    lines.append(f"new_sinks {len(new)} arrival_min_ps {min(new):.1f} arrival_max_ps {max(new):.1f}")
    every = list(sinks_after.values())
    lines.append(f"core_mean_before_ps {sum(sinks_before.values()) / len(sinks_before):.1f} "
                 f"core_mean_after_ps {sum(every) / len(every):.1f} skew_after_ps {max(every) - min(every):.1f}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[-6:]), flush=True)
    if over:
        print(f"eco2_clock_record: FAIL, {len(over)} leaves above the limit after routing, such as {over[0]}", flush=True)
        return 1
    print("eco2_clock_record: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
