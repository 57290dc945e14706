#!/usr/bin/env python3
"""Floorplan and scan check of a block: spd, or its one-lane derivative."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

# Targets of the specification
# The two-lane block's core was frozen at the RTL freeze. A block without a frozen core is held to the
# starting utilization instead, counting the memories and the cells with their scan flops.
FROZEN_CORE_UM = {"spd": (2177.76, 1360.80)}
START_UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
MIN_HALO_UM = 20.0
CHAINS = 8
CHAIN_BALANCE_PCT = 2.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYERS = {"TopMetal2", "TopVia2"}
WEST_PORTS = ["clk", "rst_n", "cfg_*", "scan_en", "test_mode", "scan_in*", "scan_out*"]
SOUTH_PORTS = ["phase_*", "mbist_*", "spur_*"]
SOUTH_PIN_COUNT = 199
WEST_PIN_COUNT = 97
MACRO_ROLES = {
    "u_frame_ping": ("lower", "FS"),
    "u_acc_cross": ("lower", "FS"),
    "u_frame_pong": ("upper", "N"),
    "u_acc_mag": ("upper", "N"),
}
# Memory pair of each role in the one-lane column, from the south: accumulators, then frame buffers
COLUMN_PAIRS = {"u_acc_cross": "acc", "u_acc_mag": "acc", "u_frame_ping": "frame", "u_frame_pong": "frame"}
SYNC_FIRST_STAGES = ["*u_sync_*stage1*", "*u_rst_sync_*stage1*"]
BUFFER_CELLS = ["sg13g2_buf_*", "sg13g2_dlygate*"]


class Report:
    def __init__(self):
        self.misses = []

    def check(self, group, ok, text):
        print(f"check_floorplan: {group}: {'ok' if ok else 'MISS'}: {text}")
        if not ok:
            self.misses.append(f"{group}: {text}")


def read_settings(paths):
    """Read the plain `set NAME VALUE` lines of the flow settings, file by file, so that a later value wins."""
    values = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", text, re.M):
            name, value = match.groups()
            value = value.strip("{}")
            value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
            value = re.sub(r"\$\{?(\w+)\}?", lambda m: values.get(m.group(1), m.group(0)), value)
            values[name] = value
    return values


def read_lef_sizes(paths):
    """Sizes of the sites and macros of the LEF files, by name."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


class Def:
    """The parts of a DEF file that the check needs."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.supply_pins = set()
        self.blockages = []
        self.nets = {}
        self.net_layers = set()
        self.special_words = set()
        text = open(path).read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if match:
            self.units = float(match.group(1))
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match:
            self.die = tuple(int(value) / self.units for value in match.groups())
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(count_x), int(count_y),
                              int(step_x) / self.units, int(step_y) / self.units))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._blockages(self._section(text, "BLOCKAGES"))
        self._nets(self._section(text, "NETS"))
        self.special_words = set(re.findall(r"\w+", self._section(text, "SPECIALNETS")))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def _statements(section):
        return [statement.strip() for statement in section.split(";") if statement.strip().startswith("-")]

    def _components(self, section):
        for statement in self._statements(section):
            words = statement.split()
            name, master = words[1], words[2]
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                self.components[name] = (master, "UNPLACED", None, None, None)

    def _pins(self, section):
        for statement in self._statements(section):
            name = statement.split()[1]
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement) or "+ SPECIAL" in statement:
                self.supply_pins.add(name)
            layer = re.search(r"\+\s+LAYER\s+(\w+)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if place:
                self.pins[name] = (layer.group(1) if layer else None,
                                   int(place.group(1)) / self.units, int(place.group(2)) / self.units)
            else:
                self.pins[name] = (layer.group(1) if layer else None, None, None)

    def _blockages(self, section):
        for statement in self._statements(section):
            if "PLACEMENT" not in statement:
                continue
            partial = re.search(r"PARTIAL\s+([\d.]+)", statement)
            soft = "SOFT" in statement
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                rect = tuple(int(value) / self.units for value in box)
                self.blockages.append((rect, float(partial.group(1)) if partial else None, soft))

    def _nets(self, section):
        for statement in self._statements(section):
            name = statement.split()[1]
            head = statement.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.net_layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def row_boxes(layout, sizes):
    return [(x, y, x + count_x * step_x, y + sizes[site][1]) for site, x, y, count_x, _, step_x, _ in layout.rows]


def core_box(layout, sizes):
    boxes = row_boxes(layout, sizes)
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def macro_names(layout):
    return sorted(name for name, component in layout.components.items() if component[0].startswith("RM_IHPSG13_"))


def check_settings(report, settings, top):
    group = "settings"
    core = (float(settings.get("core_width", 0)), float(settings.get("core_height", 0)))
    frozen = FROZEN_CORE_UM.get(top)
    if frozen:
        report.check(group, core == frozen,
                     f"core {core[0]:.2f} x {core[1]:.2f} um against the frozen {frozen[0]:.2f} x {frozen[1]:.2f}")
    else:
        aspect = core[0] / core[1] if core[1] else 0.0
        report.check(group, abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                     f"core {core[0]:.2f} x {core[1]:.2f} um, aspect {aspect:.3f} against {ASPECT}")
    report.check(group, float(settings.get("macro_halo", 0)) >= MIN_HALO_UM,
                 f"macro_halo {settings.get('macro_halo')} um, at least {MIN_HALO_UM}")
    report.check(group, int(settings.get("scan_chains", 0)) == CHAINS,
                 f"scan_chains {settings.get('scan_chains')} against {CHAINS}")
    report.check(group, float(settings.get("scan_balance_pct", 100)) <= CHAIN_BALANCE_PCT,
                 f"scan_balance_pct {settings.get('scan_balance_pct')}, at most {CHAIN_BALANCE_PCT}")
    low, high = settings.get("signal_layer_min"), settings.get("signal_layer_max")
    report.check(group, low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
                 and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high),
                 f"signal layers {low} to {high} within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")


def die_area_limit(limits_file):
    with open(limits_file, "rb") as stream:
        limits = tomllib.load(stream)
    bounds = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(bounds) != 1:
        raise SystemExit(f"check_floorplan: {limits_file} has {len(bounds)} die_area_um2 goals, expected 1")
    return float(bounds[0])


def check_outline(report, layout, sizes, top, limits_file):
    group = "outline"
    core = core_box(layout, sizes)
    width, height = core[2] - core[0], core[3] - core[1]
    frozen = FROZEN_CORE_UM.get(top)
    if frozen:
        report.check(group, abs(width - frozen[0]) < 0.005 and abs(height - frozen[1]) < 0.005,
                     f"core {width:.2f} x {height:.2f} um against the frozen {frozen[0]:.2f} x {frozen[1]:.2f}")
    report.check(group, abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"core aspect {width / height:.3f} against {ASPECT}")
    report.check(group, width > height, "long edge on the south")
    die_width, die_height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    limit = die_area_limit(limits_file)
    report.check(group, die_width * die_height <= limit,
                 f"die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:,.0f} um2, at most {limit:,.0f}")

    # Report the utilization that the fixed outline gives this netlist
    cell_area = macro_area = 0.0
    for name, component in layout.components.items():
        master_width, master_height = sizes[component[0]]
        if component[0].startswith("RM_IHPSG13_"):
            macro_area += master_width * master_height
        else:
            cell_area += master_width * master_height
    utilization = 100.0 * (cell_area + macro_area) / (width * height)
    text = f"utilization {utilization:.2f}% (cells {cell_area:,.0f} um2, memories {macro_area:,.0f} um2)"
    if frozen:
        print(f"check_floorplan: {group}: {text}")
    else:
        report.check(group, abs(utilization - START_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                     f"{text} against {START_UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g}%")


def check_macros(report, layout, sizes, arrangement, settings):
    if arrangement == "column":
        check_column(report, layout, sizes, settings)
    elif arrangement == "row_pairs":
        check_row_pairs(report, layout, sizes)
    else:
        report.check("macros", False, f"no rules for the memory arrangement {arrangement}")


def check_column(report, layout, sizes, settings):
    """Four memories of one lane in a column against the east edge, as two facing pairs from the south."""
    group = "macros"
    names = macro_names(layout)
    report.check(group, len(names) == 4, f"{len(names)} memories, expected 4")
    core = core_box(layout, sizes)
    rows = {}
    for name in names:
        component = layout.components[name]
        role = next((role for role in MACRO_ROLES if role in name), None)
        if role is None or not re.search(r"g_lane\W*0\W", name):
            report.check(group, False, f"{name} has no role in lane 0")
            continue
        row, orient = MACRO_ROLES[role]
        report.check(group, component[4] == orient, f"{name} orientation {component[4]}, expected {orient}")
        report.check(group, component[1] in ("FIXED", "FIRM"), f"{name} is {component[1]}")
        rows[(COLUMN_PAIRS[role], row)] = (name, component_box(component, sizes))
    wanted = [("acc", "lower"), ("acc", "upper"), ("frame", "lower"), ("frame", "upper")]
    if sorted(rows) != sorted(wanted):
        report.check(group, False, f"memories fill {len(rows)} of the column's 4 places")
        return
    order = sorted(rows, key=lambda key: rows[key][1][1])
    report.check(group, order == wanted, "column from the south: accumulator pair, then frame pair, lower one first")
    boxes = [box for _, box in rows.values()]
    report.check(group, max(box[0] for box in boxes) - min(box[0] for box in boxes) < 0.005,
                 "the four memories stand in one column")
    street = core[2] - max(box[2] for box in boxes)
    report.check(group, street <= float(settings.get("street_east", 0)) + 1.0,
                 f"column {street:.2f} um from the east edge, street_east {settings.get('street_east')}")
    report.check(group, core[3] - rows[("frame", "upper")][1][3] < 4.0,
                 f"the frame pair stands {core[3] - rows[('frame', 'upper')][1][3]:.2f} um below the north edge")
    overlaps = sum(1 for index, box in enumerate(boxes) for other in boxes[index + 1:] if overlap(box, other))
    report.check(group, overlaps == 0, f"{overlaps} pairs of memories overlap")


def check_row_pairs(report, layout, sizes):
    """Eight memories of two lanes in four rows, each lane's rows facing across its channel."""
    group = "macros"
    names = macro_names(layout)
    report.check(group, len(names) == 8, f"{len(names)} memories, expected 8")
    core = core_box(layout, sizes)
    rows = defaultdict(list)
    for name in names:
        component = layout.components[name]
        role = next((role for role in MACRO_ROLES if role in name), None)
        lane = re.search(r"g_lane\W*(\d+)", name)
        if role is None or lane is None:
            report.check(group, False, f"{name} has no lane or role")
            continue
        row, orient = MACRO_ROLES[role]
        report.check(group, component[4] == orient, f"{name} orientation {component[4]}, expected {orient}")
        report.check(group, component[1] in ("FIXED", "FIRM"), f"{name} is {component[1]}")
        rows[(int(lane.group(1)), row)].append((name, component_box(component, sizes)))
    if len(rows) != 4:
        report.check(group, False, f"memories fill {len(rows)} rows, expected 4")
        return
    bottoms = {key: min(box[1] for _, box in entries) for key, entries in rows.items()}
    order = sorted(bottoms, key=bottoms.get)
    report.check(group, order == [(0, "lower"), (0, "upper"), (1, "lower"), (1, "upper")],
                 "rows from the south: lane 0 lower, lane 0 upper, lane 1 lower, lane 1 upper")
    top = max(box[3] for _, box in rows[(1, "upper")])
    report.check(group, core[3] - top < 4.0, f"lane 1 stands {core[3] - top:.2f} um below the north edge")
    for key, entries in rows.items():
        entries.sort(key=lambda entry: entry[1][0])
        report.check(group, "u_frame" in entries[0][0], f"lane {key[0]} {key[1]} row has its frame buffer west")
    boxes = [box for entries in rows.values() for _, box in entries]
    overlaps = sum(1 for index, box in enumerate(boxes) for other in boxes[index + 1:] if overlap(box, other))
    report.check(group, overlaps == 0, f"{overlaps} pairs of memories overlap")


def check_keepouts(report, layout, sizes, placed, arrangement):
    group = "keep-outs"
    core = core_box(layout, sizes)
    halos = []
    for name in macro_names(layout):
        box = component_box(layout.components[name], sizes)
        halos.append((name, (max(core[0], box[0] - MIN_HALO_UM), max(core[1], box[1] - MIN_HALO_UM),
                             min(core[2], box[2] + MIN_HALO_UM), min(core[3], box[3] + MIN_HALO_UM))))
    row_hits = 0
    for row in row_boxes(layout, sizes):
        row_hits += sum(1 for _, halo in halos if overlap(row, (halo[0] + 0.01, halo[1] + 0.01, halo[2] - 0.01, halo[3] - 0.01)))
    report.check(group, row_hits == 0, f"{row_hits} row pieces inside a {MIN_HALO_UM} um halo")
    hard = [rect for rect, partial, soft in layout.blockages if partial is None and not soft]
    partial = [rect for rect, density, soft in layout.blockages if density is not None]

    # Block the middle street between the memories of a row, where two stand side by side
    if arrangement == "row_pairs":
        slots = 0
        memories = [(name, component_box(layout.components[name], sizes)) for name in macro_names(layout)]
        for name, box in memories:
            for other_name, other in memories:
                if other[0] > box[2] and abs(other[1] - box[1]) < 1.0:
                    slot = (box[2], box[1], other[0], box[3])
                    covered = any(rect[0] <= slot[0] + 0.01 and rect[2] >= slot[2] - 0.01
                                  and rect[1] <= slot[1] + 0.01 and rect[3] >= slot[3] - 0.01 for rect in hard)
                    slots += 1
                    report.check(group, covered, f"slot east of {name} is blocked")
        report.check(group, slots == 4, f"{slots} middle-street slots between memories, expected 4")
        report.check(group, len(partial) >= 1, f"{len(partial)} partial blockages in the streets' mouths")
    if placed is None:
        return
    intruders = 0
    for name, component in placed.components.items():
        if component[0].startswith("RM_IHPSG13_") or component[2] is None:
            continue
        box = component_box(component, sizes)
        inner = (box[0] + 0.01, box[1] + 0.01, box[2] - 0.01, box[3] - 0.01)
        if any(overlap(inner, halo) for _, halo in halos) or any(overlap(inner, rect) for rect in hard):
            intruders += 1
    report.check(group, intruders == 0, f"{intruders} cells inside a halo or a hard blockage")


def read_pin_order(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


def check_pins(report, layout, pin_order):
    group = "pins"
    die = layout.die
    south, west = [], []
    for name, (layer, x, y) in sorted(layout.pins.items()):
        if name in layout.supply_pins:
            report.check(group, layer == SUPPLY_PIN_LAYER, f"supply pin {name} on {layer}, expected {SUPPLY_PIN_LAYER}")
            continue
        if x is None:
            report.check(group, False, f"{name} is not placed")
            continue
        side = "south" if abs(y - die[1]) < 1.0 else "west" if abs(x - die[0]) < 1.0 else "other"
        wanted = "west" if matches(name, WEST_PORTS) else "south" if matches(name, SOUTH_PORTS) else None
        if side != wanted:
            report.check(group, False, f"{name} on the {side} edge, expected {wanted}")
        if layer not in SIGNAL_LAYERS:
            report.check(group, False, f"{name} on {layer}")
        (south if side == "south" else west).append((x if side == "south" else y, name))
    report.check(group, len(south) == SOUTH_PIN_COUNT, f"{len(south)} south pins, expected {SOUTH_PIN_COUNT}")
    report.check(group, len(west) == WEST_PIN_COUNT, f"{len(west)} west pins, expected {WEST_PIN_COUNT}")
    report.check(group, len(pin_order) == SOUTH_PIN_COUNT and len(set(pin_order)) == len(pin_order),
                 f"hub order lists {len(pin_order)} distinct pins")
    actual = [name for _, name in sorted(south)]
    misplaced = [f"{index}: {have} where the hub has {want}"
                 for index, (have, want) in enumerate(zip(actual, pin_order)) if have != want]
    report.check(group, not misplaced and len(actual) == len(pin_order),
                 "south order equals the hub's" if not misplaced else
                 "south order differs from the hub's at " + "; ".join(misplaced[:6]))


def check_chains(report, layout, settings):
    group = "scan"
    scan_masters = set(settings.get("scan_map", "").split()[1::2])
    flops = {name for name, component in layout.components.items() if component[0] in scan_masters}
    plain = [name for name, component in layout.components.items() if component[0] in settings.get("scan_map", "").split()[0::2]]
    report.check(group, not plain, f"{len(plain)} flops left without scan")
    pins_of = defaultdict(dict)
    loads = {}
    for net, terms in layout.nets.items():
        loads[net] = terms
        for inst, pin in terms:
            if inst != "PIN":
                pins_of[inst][pin] = net
    lengths = []
    seen = set()
    for chain in range(CHAINS):
        net = next((net for net, terms in layout.nets.items() if ("PIN", f"scan_in[{chain}]") in terms), None)
        count, last, ended = 0, None, False
        while net is not None and count <= len(flops):
            frontier, targets, reached_out = [net], [], False
            while frontier:
                current = frontier.pop()
                for inst, pin in loads.get(current, []):
                    if inst == "PIN" and pin == f"scan_out[{chain}]":
                        reached_out = True
                    elif inst in flops and pin == "SCD":
                        targets.append(inst)
                    elif inst in layout.components and matches(layout.components[inst][0], BUFFER_CELLS) and pin == "A":
                        frontier.append(pins_of[inst].get("X"))
            if reached_out and not targets:
                ended = True
                break
            if len(targets) != 1 or targets[0] in seen:
                break
            last = targets[0]
            seen.add(last)
            count += 1
            net = pins_of[last].get("Q")
        report.check(group, ended, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {count} flops")
        if last is not None:
            report.check(group, not matches(last, SYNC_FIRST_STAGES), f"chain {chain} ends on {last}")
        lengths.append(count)
    report.check(group, len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flops on a chain")
    if lengths and max(lengths):
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        report.check(group, spread <= CHAIN_BALANCE_PCT,
                     f"chains of {min(lengths)} to {max(lengths)} flops, {spread:.2f}% apart, at most {CHAIN_BALANCE_PCT}%")


def check_layers(report, layout):
    group = "layers"
    above = sorted(layer for layer in layout.net_layers if layer not in SIGNAL_LAYERS)
    report.check(group, not above, "signal wires on " + (", ".join(above) if above else "Metal1 to Metal5 only"))
    chip = sorted(word for word in layout.special_words if word in CHIP_LAYERS or word.startswith("via6_7"))
    report.check(group, not chip, "supply wires " + ("on " + ", ".join(chip) if chip else "leave TopMetal2 to the chip"))


def write_swapped(source, pin_order, path):
    """Copy a DEF with the places of the first two pins of the hub's order exchanged."""
    text = open(source).read()
    places = []
    for name in pin_order[:2]:
        match = re.search(rf"^\s*- {re.escape(name)} \+ NET [^;]*?\+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \))", text, re.M)
        if not match:
            print(f"check_floorplan: FAIL {source} has no placed pin {name}")
            return 1
        places.append(match)
    first, second = sorted(places, key=lambda match: match.start(1))
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
            + text[second.end(1):])
    open(path, "w").write(text)
    print(f"check_floorplan: wrote {path} with the places of {pin_order[0]} and {pin_order[1]} exchanged")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings; give the block's own file after the shared one, so that its values win")
    parser.add_argument("--top", default="spd", help="block name")
    parser.add_argument("--limits", default="signoff/spd.limits.toml", help="the block's locked limits")
    parser.add_argument("--floorplan", help="DEF of the floorplan with the grid, before placement")
    parser.add_argument("--placed", help="DEF after global placement and scan stitching")
    parser.add_argument("--pin-order", help="hub pin order, by default the one that the settings name")
    parser.add_argument("--only", choices=["settings", "outline", "macros", "keepouts", "pins", "scan", "layers"],
                        action="append")
    parser.add_argument("--write-swapped", metavar="FILE",
                        help="write a copy of the placed DEF with two south pins exchanged, for the self-test")
    args = parser.parse_args()

    def wanted(group):
        return args.only is None or group in args.only

    report = Report()
    settings = read_settings(args.settings)
    pin_order = read_pin_order(args.pin_order or settings["pin_order_file"])
    if args.write_swapped:
        return write_swapped(args.placed, pin_order, args.write_swapped)
    arrangement = settings.get("macro_arrangement", "row_pairs")
    sizes = read_lef_sizes([settings["tech_lef"], settings["cell_lef"], settings["macro_lef"]])
    floorplan = Def(args.floorplan) if args.floorplan else None
    placed = Def(args.placed) if args.placed else None
    print(f"check_floorplan: {args.top}, settings {' then '.join(args.settings)}, memories as {arrangement}")
    print(f"check_floorplan: floorplan {args.floorplan}, placed {args.placed}")

    if wanted("settings"):
        check_settings(report, settings, args.top)
    if floorplan and wanted("outline"):
        check_outline(report, floorplan, sizes, args.top, args.limits)
    if floorplan and wanted("macros"):
        check_macros(report, floorplan, sizes, arrangement, settings)
    if floorplan and wanted("keepouts"):
        check_keepouts(report, floorplan, sizes, placed, arrangement)
    layout = placed or floorplan
    if layout and wanted("pins"):
        check_pins(report, layout, pin_order)
    if placed and wanted("scan"):
        check_chains(report, placed, settings)
    if layout and wanted("layers"):
        check_layers(report, layout)
    if not floorplan and not placed and any(wanted(group) for group in ("outline", "macros", "keepouts", "pins",
                                                                      "scan", "layers")):
        report.check("inputs", False, "no DEF given")

    if report.misses:
        print(f"check_floorplan: FAIL, {len(report.misses)} misses")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
