#!/usr/bin/env python3
"""Leaf cluster of the clock tree."""

import argparse
import math
import re
import sys
from pathlib import Path

CORNERS = {"typical": "sg13g2_stdcell_typ_1p20V_25C.lib", "slow": "sg13g2_stdcell_slow_1p08V_125C.lib"}
SCAN_FLOP = "sg13g2_sdfrbpq_1"
CLOCK_GATE = "sg13g2_slgcp_1"
CLOCKED_CELLS = re.compile(r"^\s*(sg13g2_(?:s?df\w+|s?lgcp_\d+))\s+\S+\s*\(", re.MULTILINE)

# Sign-off holds every clock pin to 150 ps at the typical corner (its timing check "clocks")
SIGNOFF_CLOCK_SLEW_NS = 0.150

# Half-perimeter of the cluster's box to Steiner length, for a net of one driver and eight sinks
STEINER_FACTOR = 1.4


class Missing(Exception):
    pass


def fail(message):
    print(f"clock-cluster: FAIL {message}")
    sys.exit(1)


def number(text, what):
    try:
        return float(text.strip().strip('"'))
    except ValueError:
        raise Missing(f"{what}: unparsable value '{text.strip()}'") from None


# Read the body of the first group "kind (name) {" in text, braces balanced
def group(text, kind, name, where):
    pattern = re.compile(rf"\b{kind}\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{")
    match = pattern.search(text)
    if not match:
        raise Missing(f"{where} has no {kind} ({name})")
    depth = 1
    for position in range(match.end(), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    raise Missing(f"{where}: {kind} ({name}) is not closed")


def groups(text, kind):
    bodies = []
    for match in re.finditer(rf"\b{kind}\s*\([^)]*\)\s*\{{", text):
        depth = 1
        for position in range(match.end(), len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    bodies.append(text[match.end():position])
                    break
    return bodies


# Keep only the attributes of a group, not those of the groups inside it
def top_level(body):
    kept = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            kept.append(char)
    return "".join(kept)


def attribute(body, name, where):
    match = re.search(rf"(?m)^\s*{name}\s*:\s*([^;]+);", top_level(body))
    if not match:
        raise Missing(f"{where} has no {name}")
    return number(match.group(1), f"{where} {name}")


def value_list(text, where):
    return [number(item, where) for item in text.replace("\\", "").split(",") if item.strip()]


class Table:
    def __init__(self, body, swapped, where):
        indexes = {}
        for key in ("index_1", "index_2"):
            match = re.search(rf"\b{key}\s*\(\s*\"([^\"]*)\"\s*\)", body)
            if not match:
                raise Missing(f"{where} has no {key}")
            indexes[key] = value_list(match.group(1), f"{where} {key}")
            if len(indexes[key]) < 2 or indexes[key] != sorted(set(indexes[key])):
                raise Missing(f"{where}: {key} is not a rising list of two or more points")
        match = re.search(r"\bvalues\s*\((.*?)\)\s*;", body, re.DOTALL)
        if not match:
            raise Missing(f"{where} has no values")
        rows = [value_list(row, f"{where} values") for row in re.findall(r"\"([^\"]*)\"", match.group(1))]
        if len(rows) != len(indexes["index_1"]) or any(len(row) != len(indexes["index_2"]) for row in rows):
            raise Missing(f"{where}: values do not match its indexes")
        self.first, self.second, self.rows = indexes["index_1"], indexes["index_2"], rows
        self.swapped = swapped

    # Interpolate bilinearly, extrapolating beyond the table's edges as the timer does
    def at(self, first, second):
        def bracket(axis, value):
            upper = next((i for i in range(1, len(axis)) if axis[i] >= value), len(axis) - 1)
            low, high = axis[upper - 1], axis[upper]
            return upper - 1, upper, (value - low) / (high - low)

        i0, i1, u = bracket(self.first, first)
        j0, j1, v = bracket(self.second, second)
        rows = self.rows
        return ((1 - u) * (1 - v) * rows[i0][j0] + (1 - u) * v * rows[i0][j1]
                + u * (1 - v) * rows[i1][j0] + u * v * rows[i1][j1])


class Library:
    def __init__(self, path):
        self.path = path
        try:
            self.text = path.read_text()
        except OSError as error:
            raise Missing(f"Liberty {path} cannot be read ({error.strerror})") from None
        self.name = path.name
        start = re.search(r"\blibrary\s*\([^)]*\)\s*\{", self.text)
        cells = self.text.find("cell (")
        if not start or cells < 0:
            raise Missing(f"{path} is not a Liberty library of cells")
        head = self.text[start.end():cells]
        time_unit = re.search(r"time_unit\s*:\s*\"?([^\";]+)", head)
        cap_unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", head)
        if not time_unit or time_unit.group(1).strip() != "1ns":
            raise Missing(f"{self.name}: time unit is not 1ns")
        if not cap_unit or (float(cap_unit.group(1)), cap_unit.group(2).lower()) != (1.0, "pf"):
            raise Missing(f"{self.name}: capacitance unit is not 1pf")
        self.default_max_transition = attribute(head, "default_max_transition", self.name)
        self.max_fanout = attribute(head, "default_max_fanout", self.name)
        lower = attribute(head, "slew_lower_threshold_pct_rise", self.name)
        upper = attribute(head, "slew_upper_threshold_pct_rise", self.name)
        # Single-pole step response between the library's slew thresholds
        self.wire_slew_factor = math.log((100 - lower) / (100 - upper))

        # Find which table index is the input slew
        self.swapped = {}
        for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", head):
            variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", match.group(2)))
            if variables.get("variable_1") == "total_output_net_capacitance":
                self.swapped[match.group(1)] = True
            elif variables.get("variable_1") == "input_net_transition":
                self.swapped[match.group(1)] = False

    def cell(self, name):
        return group(self.text, "cell", name, self.name)

    def area(self, cell):
        return attribute(self.cell(cell), "area", f"{self.name} {cell}")

    def pin_capacitance(self, cell, pin):
        body = group(self.cell(cell), "pin", pin, f"{self.name} {cell}")
        where = f"{self.name} {cell}/{pin}"
        values = [attribute(body, "capacitance", where)]
        for name in ("rise_capacitance", "fall_capacitance"):
            if re.search(rf"(?m)^\s*{name}\s*:", top_level(body)):
                values.append(attribute(body, name, where))
        return max(values)

    def pin_max_transition(self, cell, pin):
        body = group(self.cell(cell), "pin", pin, f"{self.name} {cell}")
        if re.search(r"(?m)^\s*max_transition\s*:", top_level(body)):
            return attribute(body, "max_transition", f"{self.name} {cell}/{pin}")
        return self.default_max_transition

    def buffer(self, cell):
        body = self.cell(cell)
        output = group(body, "pin", "X", f"{self.name} {cell}")
        where = f"{self.name} {cell}/X"
        max_capacitance = attribute(output, "max_capacitance", where)
        arcs = [arc for arc in groups(output, "timing") if re.search(r"related_pin\s*:\s*\"?A\"?", arc)]
        if not arcs:
            raise Missing(f"{where} has no timing arc from A")
        tables = []
        for kind in ("rise_transition", "fall_transition"):
            match = re.search(rf"\b{kind}\s*\(\s*(\w+)\s*\)\s*\{{", arcs[0])
            if not match:
                raise Missing(f"{where} has no {kind} table")
            if match.group(1) not in self.swapped:
                raise Missing(f"{where} {kind}: template {match.group(1)} is unknown")
            tables.append(Table(group(arcs[0], kind, match.group(1), where), self.swapped[match.group(1)],
                                f"{where} {kind}"))
        return max_capacitance, tables


def output_slew(tables, input_slew, load):
    return max(table.at(load, input_slew) if table.swapped else table.at(input_slew, load) for table in tables)


# Read set_wire_rc -clock: kohm and pF per micron, in the units of the first Liberty read
def clock_wire_rc(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Missing(f"RC file {path} cannot be read ({error.strerror})") from None
    for line in text.splitlines():
        if re.match(r"\s*set_wire_rc\b.*-clock\b", line):
            resistance = re.search(r"-resistance\s+(\S+)", line)
            capacitance = re.search(r"-capacitance\s+(\S+)", line)
            if resistance and capacitance:
                return (number(resistance.group(1), f"{path} clock resistance"),
                        number(capacitance.group(1), f"{path} clock capacitance"))
    raise Missing(f"{path} has no set_wire_rc -clock with resistance and capacitance")


def settings(path, names):
    try:
        text = path.read_text()
    except OSError as error:
        raise Missing(f"settings {path} cannot be read ({error.strerror})") from None
    found = {}
    for name in names:
        match = re.search(rf"(?m)^set\s+{name}\s+(\{{[^}}]*\}}|\S+)", text)
        if not match:
            raise Missing(f"{path} does not set {name}")
        found[name] = match.group(1).strip("{}").split()
    return found


def sink_cells(netlists):
    cells = {SCAN_FLOP: 0, CLOCK_GATE: 0}
    for path in netlists:
        try:
            text = path.read_text()
        except OSError as error:
            raise Missing(f"netlist {path} cannot be read ({error.strerror})") from None
        for name in CLOCKED_CELLS.findall(text):
            cells[name] = cells.get(name, 0) + 1
    return cells


# Estimate the Elmore delay from the leaf buffer to the farthest sink, the nearest sitting at the buffer
# The cluster is a D x D box with the buffer at its centre, so the farthest sink lies D away along the wire.
# Every sink and all of the net's wire hang evenly along that path, which overstates the far sink's delay,
# since the branches to nearer sinks leave the path early.
def far_sink(diameter, sinks, pin_cap, r_per_um, c_per_um):
    wire = STEINER_FACTOR * 2 * diameter
    load = c_per_um * wire + sinks * pin_cap
    spread = r_per_um * diameter * load / 2
    return wire, load, spread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--typical", type=Path, help="typical-corner Liberty, in place of the one in --lib-dir")
    parser.add_argument("--slow", type=Path, help="slow-corner Liberty, in place of the one in --lib-dir")
    parser.add_argument("--rc", type=Path, required=True, help="the platform's wire RC script")
    parser.add_argument("--settings", type=Path, default=Path("flow/backend_settings.tcl"))
    parser.add_argument("--netlist", type=Path, action="append", default=[])
    parser.add_argument("--skew-share", type=float, default=0.25)
    # The leaf's input slew defaults to the sign-off limit, as the output tables hardly move with it
    parser.add_argument("--input-slew", type=float, default=SIGNOFF_CLOCK_SLEW_NS)
    parser.add_argument("--min-diameter", type=int, default=100,
                        help="smallest diameter taken, in um: release 1.4's, so that no cluster gets narrower")
    parser.add_argument("--slow-slew-limit", type=float,
                        help="slew limit in ns at the slow corner, in place of the sinks' Liberty limit")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    lines = []

    def say(line=""):
        print(line)
        lines.append(line)

    try:
        # Read the tree's settings and the wire
        values = settings(args.settings, ["cts_buffers", "cts_cluster_size", "cts_cluster_diameter",
                                          "cts_max_skew", "slew_margin", "cap_margin"])
        candidates = values["cts_buffers"]
        sinks = int(number(values["cts_cluster_size"][0], "cts_cluster_size"))
        diameter_now = number(values["cts_cluster_diameter"][0], "cts_cluster_diameter")
        max_skew = number(values["cts_max_skew"][0], "cts_max_skew")
        slew_margin = number(values["slew_margin"][0], "slew_margin") / 100
        cap_margin = number(values["cap_margin"][0], "cap_margin") / 100
        r_per_um, c_per_um = clock_wire_rc(args.rc)
        paths = {"typical": args.typical or args.lib_dir / CORNERS["typical"],
                 "slow": args.slow or args.lib_dir / CORNERS["slow"]}
        libraries = {corner: Library(path) for corner, path in paths.items()}
        typical = libraries["typical"]

        # Read the sinks' clock pins
        cells = sink_cells(args.netlist)
        pin_caps = {}
        pin_limits = {}
        for cell in sorted(cells):
            pin_caps[cell] = max(library.pin_capacitance(cell, "CLK") for library in libraries.values())
            pin_limits[cell] = min(libraries["slow"].pin_max_transition(cell, "CLK"),
                                   typical.pin_max_transition(cell, "CLK"))
        # Take the largest clock pin for every sink, since a master gate can have up to 15 gates below it
        pin_cap = max(pin_caps.values())
        slow_limit = args.slow_slew_limit or min(pin_limits.values())

        # Read the candidates for the leaf
        buffers = {}
        for cell in candidates:
            buffers[cell] = {"area": typical.area(cell),
                             "input": typical.pin_capacitance(cell, "A"),
                             **{corner: library.buffer(cell) for corner, library in libraries.items()}}
        buffers = dict(sorted(buffers.items(), key=lambda item: item[1]["area"]))
    except Missing as error:
        fail(str(error))

    fanout_limit = min(library.max_fanout for library in libraries.values())
    budget = args.skew_share * max_skew
    typical_aim = SIGNOFF_CLOCK_SLEW_NS * (1 - slew_margin)
    slow_aim = slow_limit * (1 - slew_margin)

    say("Leaf cluster of the clock tree")
    say(f"libraries  {paths['typical']}, {paths['slow']}")
    say(f"clock wire {r_per_um * 1e3:.3f} ohm/um, {c_per_um * 1e3:.4f} fF/um (set_wire_rc -clock in {args.rc})")
    for cell, count in sorted(cells.items()):
        used = f"{count} in the netlists" if args.netlist else "assumed"
        say(f"sink       {cell:18s} CLK {pin_caps[cell] * 1e3:.2f} fF, {used}")
    say(f"cluster    {sinks} sinks of {pin_cap * 1e3:.2f} fF, library fanout limit {fanout_limit:g}")
    say(f"skew       cts_max_skew {max_skew:.3f} ns, {args.skew_share:.0%} of it within a cluster: "
        f"{budget * 1e3:.1f} ps")
    say(f"slew       far sink at most {typical_aim * 1e3:.1f} ps typical (sign-off {SIGNOFF_CLOCK_SLEW_NS * 1e3:.0f} ps "
        f"less {slew_margin:.0%}), {slow_aim * 1e3:.0f} ps slow ({'given' if args.slow_slew_limit else 'Liberty'} "
        f"{slow_limit:.4f} ns less {slew_margin:.0%})")
    say(f"load       at most {1 - cap_margin:.0%} of the leaf's max_capacitance; leaf input slew "
        f"{args.input_slew * 1e3:.0f} ps")
    if sinks > fanout_limit:
        fail(f"cts_cluster_size {sinks} is over the library's fanout limit {fanout_limit:g}")

    # Solve for the largest diameter whose spread fits the budget, to the 10 um below
    # spread = r D (c q 2D + n Cpin) / 2 is a quadratic in D.
    a = r_per_um * c_per_um * STEINER_FACTOR
    b = r_per_um * sinks * pin_cap / 2
    exact = (-b + math.sqrt(b * b + 4 * a * budget)) / (2 * a)
    chosen_diameter = math.floor(exact / 10) * 10

    def row(diameter):
        wire, load, spread = far_sink(diameter, sinks, pin_cap, r_per_um, c_per_um)
        wire_slew = typical.wire_slew_factor * spread
        cells_at = {}
        for cell, data in buffers.items():
            slews = {corner: math.hypot(output_slew(data[corner][1], args.input_slew, load), wire_slew)
                     for corner in libraries}
            max_capacitance = min(data[corner][0] for corner in libraries)
            passes = (slews["typical"] <= typical_aim and slews["slow"] <= slow_aim
                      and load <= max_capacitance * (1 - cap_margin))
            cells_at[cell] = (slews, passes)
        return wire, load, spread, cells_at

    # Tabulate the far sink's slew for every leaf cell
    say()
    say("Far-sink slew in ps, typical / slow; * meets the slew and load limits above")
    header = f"{'D um':>6} {'wire um':>8} {'load fF':>8} {'spread ps':>10}"
    for cell in buffers:
        header += f" {cell.replace('sg13g2_', ''):>15}"
    say(header)
    diameters = sorted(set(list(range(50, 451, 50)) + [diameter_now, chosen_diameter]))
    for diameter in diameters:
        wire, load, spread, cells_at = row(diameter)
        line = f"{diameter:6.0f} {wire:8.0f} {load * 1e3:8.1f} {spread * 1e3:10.1f}"
        for cell, (slews, passes) in cells_at.items():
            text = f"{slews['typical'] * 1e3:.0f} / {slews['slow'] * 1e3:.0f}{'*' if passes else ' '}"
            line += f" {text:>15}"
        notes = []
        if diameter == diameter_now:
            notes.append("now")
        if diameter == chosen_diameter:
            notes.append("chosen")
        if spread > budget:
            notes.append("over the skew share")
        say(line + ("  " + ", ".join(notes) if notes else ""))

    # Pick the smallest leaf cell that passes at some diameter from the floor up to the skew-limited one, and
    # take the largest such diameter for it. A larger leaf fills its clusters more but switches more of its
    # own capacitance at every edge: buf_8 leaves at 220 um cost 0.46 mW more tree power than the builder's
    # own mix at 100 um on the one-lane block, with 22% fewer buffers.
    say()
    say(f"largest diameter within {budget * 1e3:.1f} ps: {exact:.0f} um, taken as {chosen_diameter} um")
    leaf = None
    for cell in buffers:
        diameter = chosen_diameter
        while diameter >= args.min_diameter:
            wire, load, spread, cells_at = row(diameter)
            if cells_at[cell][1]:
                leaf = cell
                break
            diameter -= 10
        if leaf:
            break
    if leaf:
        slews = cells_at[leaf][0]
        per_sink = (load + buffers[leaf]["input"]) / sinks
        say(f"smallest leaf cell that passes from {args.min_diameter} um up: {leaf}, up to {diameter} um")
        say(f"leaf {leaf} at {diameter} um: far-sink slew {slews['typical'] * 1e3:.0f} ps typical, "
            f"{slews['slow'] * 1e3:.0f} ps slow, load {load * 1e3:.1f} fF, spread {spread * 1e3:.1f} ps, "
            f"{per_sink * 1e3:.1f} fF switched per sink")
        say(f"clock-cluster: PASS cts_cluster_diameter {diameter}, sink_clustering_buffer {leaf}")
    else:
        say(f"clock-cluster: FAIL no leaf cell meets the slew and load limits from {args.min_diameter} um "
            f"to {chosen_diameter} um")

    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines) + "\n")
        print(f"clock-cluster: wrote {args.out}")
    if not leaf:
        sys.exit(1)


if __name__ == "__main__":
    main()
