#!/usr/bin/env python3
"""Floorplan picture of the routed block."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Unit groups, matched in order against the instance name
UNITS = [
    ("lane 0 engine", 0x2f6db5, r"g_lane\[0\]\.u_lane\."),
    ("lane 1 engine", 0x7a55b8, r"g_lane\[1\]\.u_lane\."),
    ("lane 0 zoom", 0xe8771e, r"g_lane\[0\]\.u_zoom\."),
    ("lane 1 zoom", 0xc9a100, r"g_lane\[1\]\.u_zoom\."),
    ("input stage", 0xd62f45, r"u_input\."),
    ("record arbiter", 0x2e9c4a, r"u_records\."),
    ("register file and port", 0x8a5532, r"u_(regfile|cfg_port)\."),
    ("sequencer", 0xdb5fb4, r"u_sequencer\."),
    ("BIST", 0x1aa3b8, r"u_mbist\."),
    ("spare cells", 0x101010, r"spare_"),
    ("clock tree and other", 0xb4b4b4,
     r"(clkbuf_|u_rst_sync_|u_cfg_clock_mux\.|scan_en_buf_|lane\d_memory_trunk|"
     r"(rebuffer|fanout|hold|load_slew|max_cap|input|output|remap|memory_drive)\d+$|_\d+_$)"),
]

# Pin groups. The clocks and resets come last, so that their marks are drawn over the register port's band.
PINS = [
    ("phase streams", 0xd62f45, r"phase_[ab]_"),
    ("spur records", 0x2e9c4a, r"spur_"),
    ("BIST bus", 0x1aa3b8, r"mbist_"),
    ("register port", 0x8a5532, r"cfg_(?!clk$|rst_n$)"),
    ("scan", 0x6f7d1c, r"(scan_|test_mode$)"),
    ("clocks and resets", 0x000000, r"(cfg_)?(clk|rst_n)$"),
]

MEMORY_ROLES = {
    "u_frame_ping": "frame ping",
    "u_frame_pong": "frame pong",
    "u_acc_cross": "accumulator cross",
    "u_acc_mag": "accumulator magnitude",
}
PHYSICAL_CLASSES = ("SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP")


def say(text):
    print(f"floorplan-picture: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_lef(paths):
    sizes, classes, sites = {}, {}, {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                kind, name = words[0], words[1]
            elif words[:1] == ["CLASS"] and name and kind == "MACRO":
                classes.setdefault(name, " ".join(words[1:]).rstrip(" ;"))
            elif words[:1] == ["SIZE"] and name:
                size = (float(words[1]), float(words[3]))
                (sizes if kind == "MACRO" else sites)[name] = size
    return sizes, classes, sites


def statements(lines):
    """DEF statements of one section, each as a list of words."""
    words = []
    for line in lines:
        if line.startswith("END "):
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path, sites):
    die, rows, cells, pins = None, [], [], []
    units = 1000
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                x0, y0, x1, y1 = (int(words[i]) / units for i in (2, 3, 6, 7))
                die = db.DBox(x0, y0, x1, y1)
            elif words[:1] == ["ROW"]:
                x, y = int(words[3]) / units, int(words[4]) / units
                site_count, row_count, step_x, step_y = (int(words[i]) for i in (7, 9, 11, 12))
                width, height = sites[words[2]]
                rows.append(db.DBox(x, y, x + (site_count - 1) * step_x / units + width,
                                    y + (row_count - 1) * step_y / units + height))
            elif words[:1] == ["COMPONENTS"]:
                for item in statements(lines):
                    if "PLACED" not in item and "FIXED" not in item:
                        fail(f"component {item[1]} is not placed")
                    at = item.index("PLACED" if "PLACED" in item else "FIXED")
                    cells.append((item[1].replace("\\", ""), item[2],
                                  int(item[at + 2]) / units, int(item[at + 3]) / units, item[at + 5]))
            elif words[:1] == ["PINS"]:
                for item in statements(lines):
                    use = item[item.index("USE") + 1] if "USE" in item else "SIGNAL"
                    at = next((i for i, word in enumerate(item) if word in ("PLACED", "FIXED")), None)
                    if at is None:
                        fail(f"pin {item[1]} is not placed")
                    pins.append((item[1], use, int(item[at + 2]) / units, int(item[at + 3]) / units))
                break
    if die is None or not rows or not cells or not pins:
        fail(f"{path} lacks the die area, rows, components or pins")
    core = db.DBox()
    for row in rows:
        core += row
    return die, core, cells, pins


def group_of(name, groups):
    return next((index for index, (_, _, pattern) in enumerate(groups) if re.match(pattern, name)), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--overflow", help="congestion report of a global route, whose overflowing gcells are drawn")
    args = parser.parse_args()

    # Read the views and the placement
    sizes, classes, sites = read_lef(args.lef)
    say(f"{len(sizes)} macros and {len(sites)} sites from {len(args.lef)} LEF files")
    die, core, cells, pins = read_def(args.def_file, sites)
    say(f"die {die.width():.2f} x {die.height():.2f} um, core {core.width():.2f} x {core.height():.2f} um, "
        f"{len(cells)} components, {len(pins)} pins")

    # Sort the components into memories, physical cells and units
    memories, placed, skipped, strays = {}, [[] for _ in UNITS], 0, []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            fail(f"{name}: master {master} is in no LEF")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            found = re.match(r"g_lane\[(\d)\]\.u_lane\.(u_\w+)\.u_macro$", name)
            if not found or found.group(2) not in MEMORY_ROLES:
                fail(f"macro {name} is not a lane memory")
            memories[(int(found.group(1)), found.group(2))] = box
        elif kind.split()[-1:] and kind.split()[-1] in PHYSICAL_CLASSES:
            skipped += 1
        else:
            index = group_of(name, UNITS)
            if index is None:
                strays.append(name)
            else:
                placed[index].append(box)
    say(f"{skipped} filler, decap and antenna cells left out")
    for (label, _, _), boxes in zip(UNITS, placed):
        say(f"{label}: {len(boxes)} cells")
    if strays:
        fail(f"{len(strays)} cells belong to no unit, such as {', '.join(strays[:5])}")
    lanes = sorted({lane for lane, _ in memories}) or [0]
    absent = [f"lane {lane} " for lane in (0, 1) if lane not in lanes]
    empty = [label for (label, _, _), boxes in zip(UNITS, placed)
             if not boxes and not any(label.startswith(prefix) for prefix in absent)]
    if empty:
        fail("units without cells: " + ", ".join(empty))
    expected = {(lane, role) for lane in lanes for role in MEMORY_ROLES}
    if set(memories) != expected:
        missing = sorted(expected - set(memories))
        fail("memories missing: " + ", ".join(f"lane {lane} {MEMORY_ROLES[role]}" for lane, role in missing))
    say(f"{len(memories)} memories found")

    # Sort the signal pins into interface groups
    marks = [[] for _ in PINS]
    for name, use, x, y in pins:
        if use in ("POWER", "GROUND"):
            continue
        index = group_of(name, PINS)
        if index is None:
            fail(f"pin {name} belongs to no interface group")
        marks[index].append((x, y))
    for (label, _, _), points in zip(PINS, marks):
        say(f"pins, {label}: {len(points)}")
    if not all(marks):
        empty = [label for (label, _, _), points in zip(PINS, marks) if not points]
        fail("pin groups without pins: " + ", ".join(empty))

    # Set the scale from the picture width, leaving room for the west pin marks
    margin_west, margin_east = 34, 14
    scale = (args.width - margin_west - margin_east) / die.width()

    def um(pixels):
        return pixels / scale

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spd_floorplan")
    styles = []

    def layer(color, fill=True, width=1, line_style=0):
        index = layout.layer(len(styles) + 1, 0)
        style = lay.LayerPropertiesNode()
        style.source = f"{len(styles) + 1}/0@1"
        style.frame_color = color
        style.width = width
        style.line_style = line_style
        if fill:
            style.fill_color = color
            style.dither_pattern = 0
        else:
            style.dither_pattern = 1
        styles.append(style)
        return top.shapes(index)

    def text(shapes, string, x, y, size, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.size, label.font = um(size), 2
        label.halign, label.valign = halign, valign
        shapes.insert(label)

    # Draw the units. Each unit's cells are merged first, because a frame around every cell darkens the rows.
    for (_, color, _), boxes in zip(UNITS, placed):
        region = db.Region()
        for box in boxes:
            region.insert(box.to_itype(layout.dbu))
        layer(color).insert(region.merged())

    # Draw the memories and the outlines
    memory_fill, memory_frame, ink = layer(0xececec), layer(0x303030, fill=False, width=2), layer(0x202020, width=1)
    for (lane, role), box in sorted(memories.items()):
        memory_fill.insert(box)
        memory_frame.insert(box)
        text(ink, f"lane {lane}", box.center().x, box.center().y + um(9), 14, db.HAlign.HAlignCenter)
        text(ink, MEMORY_ROLES[role], box.center().x, box.center().y - um(9), 14, db.HAlign.HAlignCenter)
    layer(0x606060, fill=False, line_style=2).insert(core)
    layer(0x000000, fill=False, width=2).insert(die)

    # Mark the pins outside the die edge they sit on
    half = um(1)
    for (label, color, _), points in zip(PINS, marks):
        shapes = layer(color)
        length = um(16 if label == "clocks and resets" else 10)
        for x, y in points:
            edge = min((x - die.left, "west"), (die.right - x, "east"),
                       (y - die.bottom, "south"), (die.top - y, "north"))[1]
            if edge == "west":
                shapes.insert(db.DBox(die.left - length, y - half, die.left, y + half))
            elif edge == "east":
                shapes.insert(db.DBox(die.right, y - half, die.right + length, y + half))
            elif edge == "south":
                shapes.insert(db.DBox(x - half, die.bottom - length, x + half, die.bottom))
            else:
                shapes.insert(db.DBox(x - half, die.top, x + half, die.top + length))

    # Mark the gcells where global routing overflowed, by the report's boxes
    legend_extra = []
    if args.overflow:
        report = Path(args.overflow).read_text()
        found = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
        if report.count("violation type") != len(found):
            fail(f"{args.overflow}: {report.count('violation type')} violations but {len(found)} boxes")
        overflow = layer(0xff0000)
        grow = um(1.5)
        for x0, y0, x1, y1 in found:
            overflow.insert(db.DBox(float(x0) - grow, float(y0) - grow, float(x1) + grow, float(y1) + grow))
        say(f"{len(found)} overflowing gcell edges from {args.overflow}")
        legend_extra.append(("global route overflow", 0xff0000, ""))

    # Draw the legend below the die, three entries a row
    column_width, row_height = (args.width - 20) / 3, 21
    left = die.left - um(margin_west - 10)
    y = die.bottom - um(30)
    shown_units = [unit for unit in UNITS if not any(unit[0].startswith(prefix) for prefix in absent)]
    for heading, groups, is_pin in (("Standard cells by unit", shown_units + legend_extra, False),
                                    ("Pins by interface", PINS, True)):
        text(ink, heading, left, y, 14)
        for number, (label, color, _) in enumerate(groups):
            x = left + um(number % 3 * column_width)
            middle = y - um((number // 3 + 1) * row_height)
            if is_pin:
                layer(color).insert(db.DBox(x + um(4), middle - um(7), x + um(8), middle + um(7)))
            else:
                layer(color).insert(db.DBox(x, middle - um(6), x + um(12), middle + um(6)))
            text(ink, label, x + um(20), middle, 14)
        y -= um(((len(groups) + 2) // 3 + 1) * row_height + 8)
    bottom = y + um(row_height - 4)

    # Render without hierarchy frames or grid
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("apply-text-trans", "true")
    for style in styles:
        view.insert_layer(view.end_layers(), style)
    frame = db.DBox(die.left - um(margin_west), bottom, die.right + um(margin_east), die.top + um(12))
    height = round(frame.height() * scale)
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, frame, False)
    say(f"wrote {args.out}, {args.width} x {height} px, {Path(args.out).stat().st_size} bytes")


if __name__ == "__main__":
    main()
