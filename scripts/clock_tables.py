#!/usr/bin/env python3
"""Clock arrivals by gate level, unit and lane."""

import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown  # noqa: E402

LANE = re.compile(r"g_lane\[(\d+)\]\.")
LATEST_OVERALL = 5


def read_tsv(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def lane_of(instance):
    match = LANE.match(instance)
    return f"lane {match.group(1)}" if match else "shared"


def summary_row(label, arrivals):
    low, high = min(arrivals), max(arrivals)
    return f"{label:<28} {len(arrivals):6d} {low:7.3f} {statistics.fmean(arrivals):7.3f} {high:7.3f} {high - low:7.3f}"


def summary_table(title, groups, order):
    lines = [title, "", f"{'':<28} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7}"]
    for key in order:
        if key in groups:
            lines.append(summary_row(str(key), [register["arrival"] for register in groups[key]]))
    return lines + [""]


def path_lines(register, tree):
    cells = []
    parent = register["driver"]
    while parent != "port":
        cell = tree[parent]
        cells.append(cell)
        parent = cell["parent"]
    lines = [f"    {'instance':<58} {'cell':<16} {'wire':>6} {'delay':>6} {'slew':>6} {'fanout':>6}"]
    for cell in reversed(cells):
        lines.append(f"    {cell['instance']:<58} {cell['cell']:<16} {float(cell['wire_in']):6.3f} "
                     f"{float(cell['delay']):6.3f} {float(cell['slew']):6.3f} {cell['fanout']:>6}")
    lines.append(f"    {register['pin']:<58} {register['cell']:<16} {register['wire_in']:6.3f} "
                 f"{'':>6} {register['slew']:6.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sinks", required=True, help="sink TSV of the slow pass of clock_report.tcl")
    parser.add_argument("--tree", required=True, help="tree cell TSV of the same pass")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--registers", required=True, help="per-register TSV to write")
    args = parser.parse_args()
    power_breakdown.set_lanes(args.lanes)

    # Read the registers of clk and their tree
    print(f"clock-tables: reading {args.sinks}")
    registers = []
    for row in read_tsv(args.sinks):
        if row["clock"] != "clk" or row["kind"] == "macro":
            continue
        instance = row["pin"].rsplit("/", 1)[0]
        register = dict(row, instance=instance, lane=lane_of(instance))
        for field in ("arrival", "slew", "port_delay", "wire_delay", "buffer_delay", "gate_delay", "wire_in"):
            register[field] = float(row[field])
        for field in ("gate_level", "buffers", "gates"):
            register[field] = int(row[field])
        try:
            register["unit"] = power_breakdown.unit_of(instance, row["cell"])
        except power_breakdown.Refused as error:
            print(f"clock-tables: FAIL {error}")
            return 1
        registers.append(register)
    if not registers:
        print("clock-tables: FAIL no register of clk in the sink table")
        return 1
    tree = {row["instance"]: row for row in read_tsv(args.tree) if row["clock"] == "clk"}

    # Check that the delays add up to each arrival
    for register in registers:
        total = register["port_delay"] + register["wire_delay"] + register["buffer_delay"] + register["gate_delay"]
        if abs(total - register["arrival"]) > 1e-4:
            print(f"clock-tables: FAIL delays of {register['pin']} add up to {total:.4f} ns, not its arrival "
                  f"{register['arrival']:.4f} ns")
            return 1

    # Group the arrivals
    by_level, by_unit, by_lane = defaultdict(list), defaultdict(list), defaultdict(list)
    for register in registers:
        by_level[register["gate_level"]].append(register)
        by_unit[register["unit"]].append(register)
        by_lane[register["lane"]].append(register)
    lanes = [f"lane {lane}" for lane in range(args.lanes)] + ["shared"]
    lines = ["Registers of clk at slow_1p08V_125C, late arrival of the rising edge in ns. The gate level counts the",
             "clock gates between the port and the register, and 0 is free-running. Units are those of",
             "scripts/power_breakdown.py.", ""]
    lines += summary_table("By gate level", by_level, sorted(by_level))
    lines += summary_table("By unit", by_unit, power_breakdown.UNITS)
    lines += summary_table("By lane", by_lane, lanes)

    # Split the delay of the latest registers
    latest = []
    for level in sorted(by_level):
        latest.append((f"latest of gate level {level}", max(by_level[level], key=lambda r: r["arrival"])))
    for lane in lanes:
        if lane in by_lane:
            latest.append((f"latest of {lane}", max(by_lane[lane], key=lambda r: r["arrival"])))
    ranked = sorted(registers, key=lambda r: r["arrival"], reverse=True)
    for rank, register in enumerate(ranked[:LATEST_OVERALL], 1):
        latest.append((f"latest {rank} overall", register))
    lines += ["Delay from the port to the clock pin of the latest registers, in ns: the port's own arrival, the",
              "wires (arrival at a load pin minus arrival at its driver's output), the buffers and the clock gates",
              "with their counts.", ""]
    lines.append(f"{'register':<26} {'arrival':>7} {'port':>6} {'wire':>6} {'buffers':>7} {'n':>3} "
                 f"{'gates':>6} {'n':>3}  pin")
    for label, register in latest:
        lines.append(f"{label:<26} {register['arrival']:7.3f} {register['port_delay']:6.3f} "
                     f"{register['wire_delay']:6.3f} {register['buffer_delay']:7.3f} {register['buffers']:3d} "
                     f"{register['gate_delay']:6.3f} {register['gates']:3d}  {register['pin']}")
    lines += ["", "Paths of these registers, cell by cell: the wire delay before each cell, its delay, and the slew",
              "and fanout at its output.", ""]
    listed = set()
    for label, register in latest:
        if register["pin"] in listed:
            lines.append(f"{label}: {register['pin']}, listed above")
            continue
        listed.add(register["pin"])
        lines.append(f"{label}: {register['pin']}, {register['arrival']:.3f} ns")
        lines += path_lines(register, tree)
        lines.append("")

    # Write the tables and the per-register data
    Path(args.out).write_text("\n".join(lines) + "\n")
    with open(args.registers, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["pin", "cell", "arrival", "gate_level", "unit", "lane", "port_delay", "wire_delay",
                         "buffer_delay", "gate_delay", "buffers", "gates"])
        for register in sorted(registers, key=lambda r: r["pin"]):
            writer.writerow([register["pin"], register["cell"], f"{register['arrival']:.4f}", register["gate_level"],
                             register["unit"], register["lane"], f"{register['port_delay']:.4f}",
                             f"{register['wire_delay']:.4f}", f"{register['buffer_delay']:.4f}",
                             f"{register['gate_delay']:.4f}", register["buffers"], register["gates"]])
    print("\n".join(lines))
    print(f"clock-tables: {len(registers)} registers of clk, wrote {args.out} and {args.registers}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
