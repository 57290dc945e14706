#!/usr/bin/env python3
"""Power of a block by unit and by cell kind."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
TOLERANCE_MW = 0.01

# Unit of an instance, by cell or by instance name. The first match wins, and an instance that none matches
# stops the script. The tree builder names its buffers clkbuf_*, and the clock tree script adds a buffer ahead
# of a lane's memory gates where their trunk has too many loads (lane1_memory_trunk30883). Repair, hold, port
# and ECO buffers and the gates that timing repair remapped carry only a counter, so they are told apart by name.
SHARED_RULES = [
    ("register file", "name", r"u_regfile\."),
    ("sequencer", "name", r"u_sequencer\."),
    ("record arbiter", "name", r"u_records\."),
    ("input stage", "name", r"u_input\."),
    ("BIST unit", "name", r"u_mbist\."),
    ("register port", "name", r"u_cfg_port\."),
    ("top level rest", "name", r"(u_rst_sync_core\.|u_rst_sync_cfg\.|u_cfg_clock_mux\.|_\d+_$)"),
    ("scan enable tree", "name", r"scan_en_buf_\d+_\d+$"),
    ("repair and port buffers", "name",
     r"(rebuffer|fanout|load_slew|max_cap|hold|input|output|remap|memory_drive)\d+$"),
]


# A block of one lane has no rules for lane 1, so an instance of a second lane stops the script too.
def unit_rules(lanes):
    rules = [
        ("SRAMs", "cell", rf"{SRAM}$"),
        ("spare cells", "name", r"spare_"),
        ("clock tree", "name", r"(clkbuf_|lane\d_memory_trunk\d*$)"),
        ("physical cells", "name", r"(FILLER_\d+_\d+|ANTENNA_\d+)$"),
    ]
    rules += [(f"lane {lane} zoom", "name", rf"g_lane\[{lane}\]\.u_zoom\.") for lane in range(lanes)]
    for lane in range(lanes):
        rules += [(f"lane {lane} FFT", "name", rf"g_lane\[{lane}\]\.u_lane\.u_fft\."),
                  (f"lane {lane} accumulate", "name", rf"g_lane\[{lane}\]\.u_lane\.u_accum\."),
                  (f"lane {lane} coherence", "name", rf"g_lane\[{lane}\]\.u_lane\.u_coherence\."),
                  (f"lane {lane} rest", "name", rf"g_lane\[{lane}\]\.u_lane\.")]
    return rules + SHARED_RULES


# Kind of an instance, by cell. Clock tree buffers are the buffers and inverters of the clock tree unit.
# Other logic lists the combinational families of the library, so a latch or any cell not named here stops
# the script as well.
CLOCK_TREE_KIND = "clock tree buffers"
FLOP_CELLS = r"sg13g2_(sdfrbpq|dfrbpq|sdfrbp|dfrbp|sdfbbp)_\d+$"
KIND_RULES = [
    ("SRAMs", rf"{SRAM}$"),
    ("physical cells", r"sg13g2_(fill_\d+|decap_\d+|antennanp|tiehi|tielo)$"),
    ("flops", FLOP_CELLS),
    ("clock gates", r"sg13g2_(slgcp|lgcp)_\d+$"),
    ("other buffers", r"sg13g2_(buf|inv)_\d+$"),
    ("delay cells", r"sg13g2_dlygate4sd\d_\d+$"),
    ("other logic", r"sg13g2_(a21o|a21oi|a221oi|a22oi|o21ai|and[234]|or[234]|nand[234]|nand[23]b|nor[234]|nor2b"
                    r"|xor2|xnor2|mux[24])_\d+$"),
]
KINDS = ["flops", "clock gates", CLOCK_TREE_KIND, "other buffers", "delay cells", "other logic", "SRAMs",
         "physical cells"]
SHARED_UNITS = ["register file", "sequencer", "record arbiter", "input stage", "BIST unit", "register port",
                "top level rest", "SRAMs", "spare cells", "clock tree", "scan enable tree", "repair and port buffers",
                "physical cells"]


def unit_order(lanes):
    """Units in the order of the tables."""
    units = [f"lane {lane} zoom" for lane in range(lanes)]
    for lane in range(lanes):
        units += [f"lane {lane} {part}" for part in ("FFT", "accumulate", "coherence", "rest")]
    return units + SHARED_UNITS


UNIT_RULES = unit_rules(2)
UNITS = unit_order(2)
assert sorted(UNITS) == sorted(unit for unit, _, _ in UNIT_RULES)

# Short kind headings of the cross table
KIND_HEADINGS = {"flops": "flops", "clock gates": "gates", CLOCK_TREE_KIND: "tree", "other buffers": "buffers",
                 "delay cells": "delay", "other logic": "logic", "SRAMs": "SRAMs", "physical cells": "physical"}

COMPILED_UNITS = [(unit, key, re.compile(pattern)) for unit, key, pattern in UNIT_RULES]


def set_lanes(lanes):
    """Take the units of a block with this many lanes."""
    global UNIT_RULES, UNITS, COMPILED_UNITS
    UNIT_RULES = unit_rules(lanes)
    UNITS = unit_order(lanes)
    COMPILED_UNITS = [(unit, key, re.compile(pattern)) for unit, key, pattern in UNIT_RULES]
COMPILED_KINDS = [(kind, re.compile(pattern)) for kind, pattern in KIND_RULES]


class Refused(Exception):
    pass


def unit_of(name, cell):
    for unit, key, pattern in COMPILED_UNITS:
        if pattern.match(cell if key == "cell" else name):
            return unit
    raise Refused(f"no unit rule matches instance {name} ({cell})")


def kind_of(unit, cell):
    for kind, pattern in COMPILED_KINDS:
        if pattern.match(cell):
            if kind == "other buffers" and unit == "clock tree":
                return CLOCK_TREE_KIND
            return kind
    raise Refused(f"no kind rule matches cell {cell}")


def read_report(path):
    """Rows of (instance, cell, internal, switching, leakage, total), in watts."""
    rows = []
    with open(path) as report:
        header = report.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Refused(f"{path} lacks the column(s) {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(report, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Refused(f"{path} line {number}: unparsed row, {len(fields)} fields for {len(header)} columns")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                figures = [float(fields[column]) for column in index[2:]]
            except ValueError:
                raise Refused(f"{path} line {number}: unparsed row, a power figure of {name} is not a number")
            if not name or not cell or not all(math.isfinite(value) and value >= 0.0 for value in figures):
                raise Refused(f"{path} line {number}: unparsed row {line.strip()!r}")
            internal, switching, leakage, total = figures
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise Refused(f"{path} line {number}: total_w of {name} is not the sum of its three parts")
            rows.append((name, cell, total))
    if not rows:
        raise Refused(f"{path} holds no instance")
    return rows


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def rst_table(headings, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *lines)]
    rule = "  ".join("=" * width for width in widths)

    def row(cells):
        first = f"{cells[0]:<{widths[0]}}"
        return "  ".join([first] + [f"{str(cell):>{width}}" for cell, width in zip(cells[1:], widths[1:])]).rstrip()

    return "\n".join([rule, row(headings), rule] + [row(line) for line in lines] + [rule])


def breakdown(rows, label):
    by_unit = defaultdict(float)
    by_kind = defaultdict(float)
    cross = defaultdict(float)
    kind_count = defaultdict(int)
    flops = defaultdict(int)
    for name, cell, total in rows:
        unit = unit_of(name, cell)
        kind = kind_of(unit, cell)
        by_unit[unit] += total
        by_kind[kind] += total
        cross[unit, kind] += total
        kind_count[kind] += 1
        if kind == "flops":
            flops[unit] += 1

    # Check every table against the report's own total
    report_total = math.fsum(total for _, _, total in rows)
    for table, total in (("unit", math.fsum(by_unit.values())), ("kind", math.fsum(by_kind.values())),
                         ("cross", math.fsum(cross.values()))):
        if abs(total - report_total) * 1e3 > TOLERANCE_MW:
            raise Refused(f"the {table} table sums to {total * 1e3:.4f} mW, the report to {report_total * 1e3:.4f} mW")

    unit_lines = [[unit, milliwatts(by_unit[unit]), f"{100.0 * by_unit[unit] / report_total:.1f}"]
                  for unit in UNITS]
    unit_lines.append(["total", milliwatts(report_total), "100.0"])
    kind_lines = [[kind, kind_count[kind], milliwatts(by_kind[kind]), f"{100.0 * by_kind[kind] / report_total:.1f}"]
                  for kind in KINDS]
    kind_lines.append(["total", len(rows), milliwatts(report_total), "100.0"])
    cross_lines = []
    for unit in UNITS:
        per_flop = f"{1e6 * by_unit[unit] / flops[unit]:.2f}" if flops[unit] else ""
        cross_lines.append([unit] + [milliwatts(cross[unit, kind]) for kind in KINDS]
                           + [flops[unit], per_flop])
    cross_lines.append(["total"] + [milliwatts(by_kind[kind]) for kind in KINDS]
                       + [sum(flops.values()), f"{1e6 * report_total / sum(flops.values()):.2f}"])

    text = [f"Power by unit, {label} (mW)", "",
            rst_table(["unit", "mW", "%"], unit_lines), "",
            f"Power by cell kind, {label}", "",
            rst_table(["kind", "cells", "mW", "%"], kind_lines), "",
            f"Power by unit and kind, {label}, in mW. The last column is the unit's whole power over its flops.", "",
            rst_table(["unit"] + [KIND_HEADINGS[kind] for kind in KINDS] + ["flop count", "uW per flop"],
                      cross_lines), ""]
    return "\n".join(text), report_total


def clock_tree_check(rows, def_path):
    """Buffers and inverters that drive a net the layout marks USE CLOCK must be exactly the clock tree's."""
    drivers = set()
    inside = False
    statement = None
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("NETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break

            # Gather a net's connections and properties, up to its routing
            stripped = line.strip()
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement is not None:
                statement.append(stripped)
            else:
                continue
            if "+ ROUTED" in stripped or stripped.startswith("NEW") or stripped.endswith(";"):
                text = " ".join(statement)
                if "+ USE CLOCK" in text:
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0])
                    drivers.update(name.replace("\\", "") for name, pin in pins if pin in ("X", "Y"))
                statement = None
    if not inside:
        raise Refused(f"{def_path} has no NETS section")
    buffers = {name for name, cell, _ in rows if re.match(r"sg13g2_(buf|inv)_\d+$", cell)}
    tree = {name for name, cell, _ in rows if unit_of(name, cell) == "clock tree"}
    on_clock = drivers & buffers
    outside = sorted(on_clock - tree)
    off_clock = sorted(tree - on_clock)
    if outside:
        raise Refused(f"{len(outside)} buffer(s) drive a clock net of {def_path} outside the clock tree rule, "
                      f"such as {outside[0]}")
    if off_clock:
        raise Refused(f"{len(off_clock)} clock tree instance(s) drive no clock net of {def_path}, "
                      f"such as {off_clock[0]}")
    return len(tree)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", metavar="LABEL=TSV",
                        help="a label, such as 133 MHz, and a sign-off instance power table")
    parser.add_argument("--out", help="write the tables here as well")
    parser.add_argument("--expect-mw", type=float, nargs="*", default=[],
                        help="the total each report must give, to within 0.01 mW, in the order of the reports")
    parser.add_argument("--def", dest="def_file", help="check the clock tree rule against this layout's clock nets")
    parser.add_argument("--lanes", type=int, default=2, help="lanes of the block")
    args = parser.parse_args()
    set_lanes(args.lanes)

    if args.expect_mw and len(args.expect_mw) != len(args.reports):
        parser.error("give one --expect-mw figure per report")
    sections = []
    try:
        for position, item in enumerate(args.reports):
            label, _, path = item.rpartition("=")
            label = label or path
            print(f"power_breakdown: reading {path}", flush=True)
            rows = read_report(path)
            text, total = breakdown(rows, label)
            print(f"power_breakdown: {label}: {len(rows)} instances, {total * 1e3:.4f} mW", flush=True)
            if args.expect_mw:
                expected = args.expect_mw[position]
                if abs(total * 1e3 - expected) > TOLERANCE_MW:
                    raise Refused(f"{path} sums to {total * 1e3:.4f} mW, not the expected {expected:.2f} mW")
                print(f"power_breakdown: {label}: total matches {expected:.2f} mW", flush=True)
            if args.def_file:
                count = clock_tree_check(rows, args.def_file)
                print(f"power_breakdown: {label}: the {count} clock tree buffers are the buffers on clock nets "
                      f"of {args.def_file}", flush=True)
            sections.append(text)
    except (Refused, OSError) as error:
        print(f"power_breakdown: FAIL {error}", flush=True)
        return 1

    report = "\n".join(sections)
    print(report, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(report)
        print(f"power_breakdown: wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
