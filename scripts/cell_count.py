#!/usr/bin/env python3
"""Placed cell count of a block by kind and by unit."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

FILLERS = ["sg13g2_fill_*", "sg13g2_decap_*"]
MACROS = ["RM_IHPSG13_*"]

# Kind of a standard cell, by master and then by instance name; the first match wins
KINDS = [
    ("spare cells and their ties", "name", ["spare_*"]),
    ("antenna diodes", "master", ["sg13g2_antennanp"]),
    ("tie cells", "master", ["sg13g2_tiehi", "sg13g2_tielo"]),
    ("clock gates", "master", ["sg13g2_slgcp_*", "sg13g2_lgcp_*"]),
    ("clock tree buffers", "name", ["clkbuf_*", "clkload*"]),
    ("hold buffers", "name", ["hold*"]),
    ("scan enable tree", "name", ["scan_en_buf*"]),
    ("port buffers", "name", ["input*", "output*"]),
    ("repair buffers and resized gates", "name", ["rebuffer*", "fanout*", "load_slew*", "max_cap*", "remap*",
                                                  "split*", "wire*", "gain*"]),
]

# Unit of a logic cell or flop, by the start of the instance path that synthesis kept
# Each lane and its zoom unit are units of their own, and each lane holds four memories.
MEMORIES_PER_LANE = 4
UNITS = [
    ("input stage", "u_input."),
    ("record arbiter", "u_records."),
    ("register file", "u_regfile."),
    ("register port", "u_cfg_port."),
    ("sequencer", "u_sequencer."),
    ("BIST unit", "u_mbist."),
]


def read_components(path):
    components = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return components
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1).replace("\\", ""), match.group(2)))
    raise SystemExit(f"cell_count: {path} has no complete COMPONENTS section")


def matches(value, patterns):
    return any(fnmatch.fnmatchcase(value, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", help="write the report here as well")
    parser.add_argument("--lanes", type=int, default=2, help="lanes of the block, each with its memories")
    args = parser.parse_args()

    lane_units = [(f"lane {lane}", f"g_lane[{lane}].u_lane.") for lane in range(args.lanes)]
    lane_units += [(f"zoom unit {lane}", f"g_lane[{lane}].u_zoom.") for lane in range(args.lanes)]
    units_by_prefix = lane_units + UNITS
    memories = MEMORIES_PER_LANE * args.lanes

    components = read_components(args.def_file)
    print(f"cell_count: {len(components)} components in {args.def_file}", flush=True)
    kinds, units = Counter(), Counter()
    fillers = macros = 0
    for name, master in components:
        if matches(master, FILLERS):
            fillers += 1
            continue
        if matches(master, MACROS):
            macros += 1
            continue
        kind = next((kind for kind, key, patterns in KINDS
                     if matches(master if key == "master" else name, patterns)), "logic and flops")
        kinds[kind] += 1
        if kind == "logic and flops":
            units[next((unit for unit, prefix in units_by_prefix if name.startswith(prefix)), "top level")] += 1

    cells = sum(kinds.values())
    logic = kinds["logic and flops"]
    if cells == 0 or macros != memories:
        raise SystemExit(f"cell_count: {cells} standard cells and {macros} memories, expected {memories} memories")
    lines = [f"standard cells placed: {cells} (fillers and decaps apart: {fillers}; memories: {macros})"]
    for kind, count in kinds.most_common():
        lines.append(f"  {kind:34s} {count:7d}  {100.0 * count / cells:5.1f}%")
    lines.append(f"logic and flops by unit: {logic}")
    for unit, count in units.most_common():
        lines.append(f"  {unit:34s} {count:7d}  {100.0 * count / logic:5.1f}%")
    engines = sum(units[unit] for unit, _ in lane_units)
    lines.append(f"lanes and zoom units: {engines} of {logic} logic cells ({100.0 * engines / logic:.1f}%), "
                 f"{100.0 * engines / cells:.1f}% of all standard cells")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as out_file:
            out_file.write(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
