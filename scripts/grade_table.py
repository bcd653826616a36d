#!/usr/bin/env python3
"""Set the two speed grades side by side, from their sign-off reports, final DEFs and check figures.

Writes a reStructuredText table. Every figure comes from one of the files named on the command line: a figure
that is missing from them stops the script, so that the table never shows a blank or a zero for a figure that
was not read.
"""

import argparse
import json
import re
import sys

SCRIPT = "grade_table"
MODES = ("func64", "func32", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAP|KEEPOUT)")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|DECAP|FILLER)")


class TableError(Exception):
    pass


def say(text):
    print(f"{SCRIPT}: {text}", flush=True)


def read_report(path):
    report = json.load(open(path))
    if report.get("verdict") != "PASS":
        raise TableError(f"{path}: verdict {report.get('verdict')}, not PASS")
    return report


def figure(report, name, path):
    if name not in report["figures"]:
        raise TableError(f"{path}: no figure {name}")
    return report["figures"][name]


def item_text(report, check, name, path):
    for item in report["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    raise TableError(f"{path}: no item {check}/{name}")


def read_def(path):
    """Count the standard cells of a final DEF by threshold, and its hold buffers and spare cells."""
    counts = {"R": 0, "L": 0, "SL": 0}
    hold = 0
    spares = 0
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside or not line.lstrip().startswith("- "):
            continue
        fields = line.split()
        name, master = fields[1], fields[2]
        if PHYSICAL.match(name) or PHYSICAL_MASTER.match(master):
            continue
        vt = VT_SUFFIX.search(master)
        if not vt:
            continue
        counts[vt.group(1)] += 1
        if re.match(r"hold\d+$", name):
            hold += 1
        if name.startswith("spare_"):
            spares += 1
    if not inside:
        raise TableError(f"{path}: no COMPONENTS")
    return counts, hold, spares


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line:
            continue
        if "=" not in line:
            raise TableError(f"{path}:{number}: unparsed line {line!r}")
        key, value = line.split("=", 1)
        figures[key] = value
    return figures


def need(figures, key, path):
    if key not in figures:
        raise TableError(f"{path}: no {key}")
    return figures[key]


def ps(value_ns):
    return f"{value_ns * 1000:+.1f}"


def grade_column(args, prefix):
    report_path = getattr(args, f"{prefix}_report")
    def_path = getattr(args, f"{prefix}_def")
    clocks_path = getattr(args, f"{prefix}_clocks")
    report = read_report(report_path)
    counts, hold, spares = read_def(def_path)
    clocks = read_figures(clocks_path)
    f = lambda name: figure(report, name, report_path)
    column = {}
    column["core_clk period"] = f"{f('period_core_clk_ns') * 1000:.2f} ps"
    for mode in MODES:
        column[f"Setup, {mode} (SS / TT / FF)"] = " / ".join(
            ps(f(f"setup_slack_{mode}_{corner}_ns")) for corner in CORNERS) + " ps"
        column[f"Hold, {mode} (SS / TT / FF)"] = " / ".join(
            ps(f(f"hold_slack_{mode}_{corner}_ns")) for corner in CORNERS) + " ps"
    total = sum(counts.values())
    if total != int(f("placed_cells")):
        raise TableError(f"{def_path}: {total} standard cells, but {report_path} counts {int(f('placed_cells'))}")
    column["Standard cells placed"] = f"{total:,}"
    column["RVT / LVT / SLVT"] = (f"{counts['R']:,} / {counts['L']:,} / {counts['SL']:,} "
                                  f"({100.0 * counts['SL'] / total:.2f}% SLVT)")
    column["Hold buffers"] = f"{hold:,}"
    column["Spare cells"] = f"{spares:,}" if spares else "none"
    column["Cells from synthesis"] = f"{int(f('synth_cells')):,}"
    column["Standard cell area"] = f"{f('cell_area_um2'):,.1f} um2"
    column["Utilization"] = f"{f('utilisation_pct'):.1f}%"
    column["Wire length"] = f"{f('wire_length_um') / 1000:,.1f} mm, {int(f('vias')):,} vias"
    column["Power, workload at TT"] = (f"{f('power_mw'):.1f} mW ({f('macro_power_mw'):.1f} macros, "
                                       f"{f('clock_power_mw'):.2f} clock, {f('leakage_power_mw'):.2f} leakage)")
    drops = []
    for rail in ("VDD", "VSS"):
        text = item_text(report, "ir", f"drop/{rail}", report_path)
        match = re.match(r"([\d.]+) %", text)
        if not match:
            raise TableError(f"{report_path}: unparsed IR item {text!r}")
        drops.append(f"{rail} {float(match.group(1)):.2f}%")
    column["Static IR drop (estimate)"] = ", ".join(drops)
    column["Core insertion at SS, func64"] = (
        f"{float(need(clocks, 'clock_insertion_func64_core_ps', clocks_path)):.1f} ps flow, "
        f"{f('clock_arrival_core_clk_func64_SS_ns') * 1000:.1f} ps sign-off")
    column["lnk64_clk insertion at SS, func64"] = (
        f"{float(need(clocks, 'clock_insertion_func64_link_ps', clocks_path)):.1f} ps flow, "
        f"{f('clock_arrival_lnk64_clk_func64_SS_ns') * 1000:.1f} ps sign-off")
    column["lnk32_clk insertion at SS, func32"] = (
        f"{float(need(clocks, 'clock_insertion_func32_link_ps', clocks_path)):.1f} ps flow, "
        f"{f('clock_arrival_lnk32_clk_func32_SS_ns') * 1000:.1f} ps sign-off")
    column["scan_clk insertion at SS, shift"] = f"{f('clock_arrival_scan_clk_shift_SS_ns') * 1000:.1f} ps sign-off"
    column["Skew, worst domain and mode"] = (
        f"{float(need(clocks, 'clock_skew_worst_ps', clocks_path)):.1f} ps "
        f"({need(clocks, 'clock_skew_worst_at', clocks_path).replace('_', ' ')})")
    column["Port register skew, worst"] = f"{f('port_skew_ns') * 1000:.1f} ps"
    column["Duty-cycle distortion at SS"] = (
        f"{float(need(clocks, 'lnk64_clk_distortion_worst_ps', clocks_path)):.2f} ps lnk64_clk, "
        f"{float(need(clocks, 'lnk32_clk_distortion_worst_ps', clocks_path)):.2f} ps lnk32_clk")
    spares_path = getattr(args, f"{prefix}_spares")
    if spares_path:
        figures = read_figures(spares_path)
        column["Spare groups and reach"] = (
            f"{need(figures, 'spare_groups', spares_path)} groups "
            f"({need(figures, 'spare_fast_groups', spares_path)} fast), "
            f"{float(need(figures, 'spare_distance_um', spares_path)):.2f} um and "
            f"{float(need(figures, 'spare_cone_distance_um', spares_path)):.2f} um")
        if int(need(figures, "spare_cells", spares_path)) != spares:
            raise TableError(f"{spares_path}: spare count differs from {def_path}")
    else:
        column["Spare groups and reach"] = "none"
    column["Coverage, lines and branches"] = f"{f('lines_percent'):.1f}% and {f('branches_percent'):.1f}%"
    column["Cut-through latency, workload"] = f"{f('bench_cut_through_latency_ns'):.3f} ns"
    return column


def table(rows, headings):
    widths = [max(len(heading), *(len(row[i]) for row in rows)) for i, heading in enumerate(headings)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for prefix in ("base", "grade"):
        parser.add_argument(f"--{prefix}-report", required=True)
        parser.add_argument(f"--{prefix}-def", required=True)
        parser.add_argument(f"--{prefix}-clocks", required=True)
        parser.add_argument(f"--{prefix}-spares")
    parser.add_argument("--run", required=True, help="the runs that made the reports, named in the table's heading")
    parser.add_argument("--base-release", default="1.5", help="release of the 1,062.5 MHz grade")
    parser.add_argument("--grade-release", default="2.2", help="release of the 1,200 MHz grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        base = grade_column(args, "base")
        grade = grade_column(args, "grade")
    except (OSError, ValueError, TableError) as error:
        say(f"cannot write the table: {error}")
        say("FAIL")
        return 1
    rows = [(name, base[name], grade[name]) for name in base]
    with open(args.out, "w") as out:
        out.write(".. Generated by scripts/grade_table.py (make grade-table) from both grades' sign-off reports,\n"
                  ".. final DEFs and check figures; do not edit.\n\n")
        out.write("Speed grades side by side\n=========================\n\n")
        out.write(f"{args.run}\n\n")
        out.write(table(rows, ("Figure", f"1,062.5 MHz (release {args.base_release})",
                               f"1,200 MHz (release {args.grade_release})")) + "\n")
    say(f"{len(rows)} rows written to {args.out}")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
