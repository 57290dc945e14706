#!/usr/bin/env python3
"""Hand-off package of a block for the chip."""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHECKS = [("inputs", "max", "input setup"), ("inputs", "min", "input hold"),
          ("outputs", "max", "clock to output, late"), ("outputs", "min", "clock to output, early")]
POWER_FIGURES = ["workload_std_cell_mw", "idle_pct", "one_lane_pct", "gated_flops_pct"]
EDGE_TOLERANCE_UM = 1.0

failures = []


def say(text):
    print(f"handoff: {text}", flush=True)


def fail(area, text):
    failures.append(f"{area}: {text}")
    say(f"FAIL {area}: {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    done = subprocess.run(["git", *words], capture_output=True, text=True)
    if done.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)}: {done.stderr.strip()}")
    return done.stdout


def simple_table(header, rows):
    """An RST simple table, which reads as plain text too."""
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule]


def ns(value):
    return "none" if value is None else f"{value:.3f}"


# Sign-off report and the layout it judged

def read_report(path):
    if not path.is_file():
        fail("report", f"{path} is missing")
        return None
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        fail("report", f"{path} cannot be read: {error}")
        return None
    verdict = report.get("verdict")
    if verdict != "PASS":
        fail("report", f"verdict of {path} is {verdict}, not PASS")
    else:
        say(f"sign-off report {path}: verdict PASS")
    return report


def check_layout(report, final, top):
    inputs = report.get("inputs", {}) if report else {}
    for name in [f"{top}.def", f"{top}.gds"]:
        path = final / name
        key = os.path.relpath(path)
        if not path.is_file():
            fail("layout", f"{path} is missing")
        elif key not in inputs:
            fail("layout", f"the sign-off report holds no hash of {key}")
        elif sha256(path) != inputs[key]:
            fail("layout", f"{key} differs from the one sign-off judged (sha256 {sha256(path)[:12]}, "
                           f"report {inputs[key][:12]})")
        else:
            say(f"{key} is the layout sign-off judged (sha256 {inputs[key][:12]})")


def check_views(report, views, final, top):
    """Every file that the views were made from is unchanged, and the DEF and constraints are the signed-off ones."""
    inputs = report.get("inputs", {}) if report else {}
    stamp = views / "inputs.sha"
    if not stamp.is_file():
        fail("views", f"{stamp} is missing")
        return
    listed = {}
    for line in stamp.read_text().splitlines():
        digest, path = line.split(maxsplit=1)
        listed[path] = digest
        if not Path(path).is_file() or sha256(path) != digest:
            fail("views", f"{path} changed since the views were made")
    definition = os.path.relpath(final / f"{top}.def")
    if definition not in listed:
        fail("views", f"the views' stamp {stamp} does not name {definition}")
    elif inputs.get(definition) != listed[definition]:
        fail("views", f"the views were made from another {definition} than sign-off judged")
    for path, digest in sorted(listed.items()):
        if path.startswith("constraints/"):
            if path not in inputs:
                say(f"note: {path} is not among the sign-off report's inputs, so only the views' stamp covers it")
            elif inputs[path] != digest:
                fail("views", f"the views were made from another {path} than sign-off judged")
    copy = views / f"{top}.gds"
    key = os.path.relpath(final / f"{top}.gds")
    if copy.is_file() and key in inputs and sha256(copy) != inputs[key]:
        fail("views", f"{copy} is not the GDS that sign-off judged")
    say(f"views' stamp {stamp}: {len(listed)} files unchanged")


def source_provenance(report):
    """Tracked files among the sign-off inputs, and the newest run of commits whose files equal them all."""
    inputs = report.get("inputs", {}) if report else {}
    tracked = set(git("ls-files").splitlines())
    paths = sorted(path for path in inputs if path in tracked)
    changed = [path for path in paths if not Path(path).is_file() or sha256(path) != inputs[path]]
    commits = git("rev-list", "--max-count=500", "HEAD").split()
    matching = []
    with subprocess.Popen(["git", "cat-file", "--batch"], stdin=subprocess.PIPE, stdout=subprocess.PIPE) as batch:
        for commit in commits:
            equal = True
            for path in paths:
                batch.stdin.write(f"{commit}:{path}\n".encode())
                batch.stdin.flush()
                header = batch.stdout.readline().split()
                if len(header) < 3 or header[1] != b"blob":
                    equal = False
                    continue
                content = batch.stdout.read(int(header[2]) + 1)[:-1]
                equal = equal and hashlib.sha256(content).hexdigest() == inputs[path]
            if equal:
                matching.append(commit[:7])
            elif matching:
                break
        batch.stdin.close()
    return paths, changed, matching


# Files of the hand-off

def collect_files(args, out):
    top = args.top
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v"]
    names += [f"{top}_{mode}_{corner}.lib" for mode in args.modes for corner in args.corners]
    names += [f"{top}_{corner}.spef" for corner in args.corners]
    names += [f"{top}_{mode}.sdc" for mode in args.modes]
    copied = []
    for name in names:
        source = args.views / name
        if not source.is_file() or source.stat().st_size == 0:
            fail("files", f"{source} is missing or empty")
            continue
        shutil.copyfile(source, out / name)
        copied.append(name)
    say(f"copied {len(copied)} of {len(names)} views into {out}")


def power_figures(args, report, out, provenance):
    figures = report.get("figures", {}) if report else {}
    rows = []
    for key, text in [("power_mw", "workload power, cells and SRAMs"), ("macro_power_mw", "of which in the SRAMs")]:
        if key not in figures:
            fail("power", f"the sign-off report has no figure {key}")
            continue
        rows.append([text, f"{figures[key]:.2f} mW", "sign-off", f"report.json figure {key}"])
    power_file = args.power / "power.txt"
    layout = args.power / "layout.def"
    found = {}
    unjudged = {}
    if not power_file.is_file():
        fail("power", f"{power_file} is missing")
    else:
        text = power_file.read_text()
        for name in POWER_FIGURES:
            match = re.search(rf"^{name} ([0-9.]+|none)( not judged \((.*)\))?", text, re.M)
            if match and match.group(1) != "none":
                found[name] = float(match.group(1))
            elif not match or not match.group(2):
                fail("power", f"{power_file} has no figure {name}")
            if match and match.group(2):
                unjudged[name] = match.group(3)
                say(f"power: {name} {match.group(1)} is not judged: {match.group(3)}")
        for line in text.splitlines():
            if "FAIL" in line:
                fail("power", f"{power_file}: {line}")
        # The power runs must be the grade's own, at the core period that sign-off timed
        period = figures.get("period_ns")
        match = re.search(r"^core period ([0-9.]+) ns$", text, re.M)
        if not match:
            fail("power", f"{power_file} gives no core period")
        elif period is None or abs(float(match.group(1)) - period) > 1e-6:
            fail("power", f"{power_file} ran at {match.group(1)} ns, the sign-off report at {period} ns")
        definition = os.path.relpath(args.final / f"{args.top}.def")
        signed = (report or {}).get("inputs", {}).get(definition)
        if not layout.is_file():
            fail("power", f"{layout}, the layout that the power run read, is missing")
        elif sha256(layout) != signed:
            fail("power", f"the power run read another layout than sign-off judged ({layout})")
        else:
            say(f"power figures were made on the signed-off layout ({layout})")
    labels = {"workload_std_cell_mw": ("workload power, standard cells", "mW"),
              "idle_pct": ("idle, share of the workload's standard-cell power", "%"),
              "one_lane_pct": ("one lane, share of the workload's standard-cell power", "%"),
              "gated_flops_pct": ("flops behind a clock gate", "%")}
    for name in POWER_FIGURES:
        if name not in found and name not in unjudged:
            continue
        label, unit = labels[name]
        value = found.get(name)
        text = "none" if value is None else f"{value:.2f} {unit}" if unit == "mW" else f"{value:.1f} {unit}"
        if name in unjudged:
            text += f", not judged ({unjudged[name]})"
        rows.append([label, text, "power run", f"power.txt figure {name}"])
    title = f"Power figures of {args.top}"
    lines = [title, "=" * len(title), "",
              f"Generated by scripts/handoff.py at {provenance['run']}.", ""]
    lines += simple_table(["Figure", "Value", "Run", "Source"], rows)
    parasitics = "unknown parasitics"
    if power_file.is_file():
        match = re.search(r"^parasitics (.+)$", power_file.read_text(), re.M)
        parasitics = match.group(1) if match else parasitics
    version = report.get("version") if report else "unknown"
    release = "yes" if report and report.get("release") else "no"
    lines += ["", "Runs", "----", "",
              f"The sign-off figures come from ``signoff run signoff/{(report or {}).get('name', args.top)}.toml``, "
              f"report {args.report} "
              f"(version {version}, release run {release}). The tracked inputs of that report equal the files "
              f"of {provenance['signed_commit']}.", "",
              f"The other figures come from ``make power`` (scripts/power.py), {power_file}. That run does not "
              f"record its commit. It read {layout}, whose sha256 equals the DEF that sign-off judged, "
              f"with the parasitics {parasitics}."]
    (out / "power.rst").write_text("\n".join(lines) + "\n")


def pin_list(final, out, top):
    definition = final / f"{top}.def"
    text = definition.read_text() if definition.is_file() else ""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    outline = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and outline and section):
        fail("pins", f"{definition} is missing or lacks its units, outline or pins")
        return
    scale = float(units.group(1))
    die = [float(value) / scale for value in outline.groups()]
    count = int(section.group(1))
    rows = []
    pins = 0
    for entry in section.group(2).split(";"):
        head = re.search(r"- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)(?: \+ USE (\w+))?", entry, re.S)
        if not head:
            continue
        pins += 1
        name, direction, use = head.group(1), head.group(2).lower(), (head.group(3) or "signal").lower()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place or place.group(3) != "N":
            fail("pins", f"pin {name} has no placement in north orientation")
            continue
        origin_x, origin_y = float(place.group(1)) / scale, float(place.group(2)) / scale
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x1, y1, x2, y2 = (float(value) / scale for value in (x1, y1, x2, y2))
            shapes.append((layer, origin_x + x1, origin_y + y1, origin_x + x2, origin_y + y2))

        # Leave out shapes that another shape of the pin covers, such as the end pieces of a strap
        kept = [shape for shape in shapes if not any(
            other != shape and other[0] == shape[0] and other[1] <= shape[1] and other[2] <= shape[2]
            and other[3] >= shape[3] and other[4] >= shape[4] for other in shapes)]
        for layer, x1, y1, x2, y2 in sorted(set(kept), key=lambda shape: (shape[1], shape[2])):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if x1 <= die[0] + EDGE_TOLERANCE_UM:
                edge = "west"
            elif x2 >= die[2] - EDGE_TOLERANCE_UM:
                edge = "east"
            elif y1 <= die[1] + EDGE_TOLERANCE_UM and y2 < die[3] - EDGE_TOLERANCE_UM:
                edge = "south"
            elif y2 >= die[3] - EDGE_TOLERANCE_UM and y1 > die[1] + EDGE_TOLERANCE_UM:
                edge = "north"
            else:
                edge = "over the block"
            rows.append([name, direction, use, edge, layer, f"{x:.3f}", f"{y:.3f}", f"{x2 - x1:.3f}", f"{y2 - y1:.3f}"])
    if pins != count:
        fail("pins", f"read {pins} pins of the {count} that the DEF lists")
    lines = ["name,direction,use,edge,layer,x_um,y_um,width_um,height_um"] + [",".join(row) for row in rows]
    (out / "pins.csv").write_text("\n".join(lines) + "\n")
    say(f"pins.csv: {pins} pins, {len(rows)} shapes, outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")


# Parasitics

def check_parasitics(args, corners):
    """The corner files may differ in their capacitance unit alone."""
    paths = [args.views / f"{args.top}_{corner}.spef" for corner in corners]
    if not all(path.is_file() for path in paths):
        return
    streams = [open(path) for path in paths]
    units = [None] * len(paths)
    for number, lines in enumerate(zip(*streams), 1):
        if lines[0].startswith("*C_UNIT"):
            units = [line.split()[1] for line in lines]
            continue
        if any(line != lines[0] for line in lines[1:]):
            fail("parasitics", f"the corner files differ at line {number}, beyond their capacitance unit")
            break
    else:
        if any(stream.readline() for stream in streams):
            fail("parasitics", "the corner files differ in length")
    for stream in streams:
        stream.close()
    say("parasitics: " + ", ".join(f"{corner} *C_UNIT {unit}" for corner, unit in zip(corners, units)))
    return dict(zip(corners, units))


def net_totals(path):
    """{net: (capacitance in pF, summed resistance in ohm)} of a SPEF file."""
    names, nets = {}, {}
    unit, section, net = 1.0, None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CONN", "*CAP", "*END")):
                section = None
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*C_UNIT"):
                unit = float(line.split()[1]) * {"PF": 1.0, "FF": 1e-3}[line.split()[2]]
            elif section == "map" and re.match(r"\*\d+ ", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif section == "res" and net:
                nets[net][1] += float(line.split()[3])
    return nets


def compare_extraction(delivered, signed):
    """Capacitance and resistance of the delivered typical file against sign-off's, over the nets of both."""
    ours, theirs = net_totals(delivered), net_totals(signed)
    common = [net for net in ours if net in theirs]
    if not common or len(common) < len(theirs):
        fail("parasitics", f"{delivered} holds {len(common)} of the {len(theirs)} nets of {signed}")
    capacitance = sum(ours[net][0] for net in common) / sum(theirs[net][0] for net in common)
    resistance = sum(ours[net][1] for net in common) / sum(theirs[net][1] for net in common)
    ratios = sorted(ours[net][0] / theirs[net][0] for net in common if theirs[net][0] > 0)
    median = ratios[len(ratios) // 2]
    return (f"Against sign-off's own extraction ({signed}), the delivered typical file holds "
            f"{100 * (capacitance - 1):+.1f}% capacitance over all {len(common)} nets ({100 * (median - 1):+.1f}% on "
            f"the median net) and {100 * (resistance - 1):+.1f}% resistance.")


# Slack of the delivered parasitics against sign-off's

def slack_comparison(args, report, out, provenance):
    figures = report.get("figures", {}) if report else {}
    period = figures.get("period_ns")
    if period is None:
        fail("slack", "the sign-off report has no figure period_ns")
        return
    tolerance = args.tolerance_pct / 100 * period
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            path = args.checks / f"slack_{mode}_{corner}.txt"
            ours = {}
            if path.is_file():
                ours = dict(re.findall(r"^(setup|hold)_slack_ns (-?[0-9.]+)$", path.read_text(), re.M))
            row = [mode, corner]
            for check in ["setup", "hold"]:
                theirs = figures.get(f"{check}_slack_{mode}_{corner}_ns")
                value = float(ours[check]) if check in ours else None
                if value is None:
                    fail("slack", f"{check} {mode} {corner}: no slack in {path}")
                if theirs is None:
                    fail("slack", f"{check} {mode} {corner}: the sign-off report has no figure")
                difference = None if value is None or theirs is None else value - theirs
                if difference is not None and abs(difference) > tolerance:
                    fail("slack", f"{check} {mode} {corner}: delivered {value:.3f} ns, sign-off {theirs:.3f} ns, "
                                  f"difference {difference:+.3f} ns outside {tolerance:.3f} ns")
                row += [ns(value), ns(theirs), "none" if difference is None else f"{difference:+.3f}"]
            rows.append(row)
    worst = max((abs(float(cell)) for row in rows for cell in (row[4], row[7]) if cell != "none"), default=None)
    lines = ["Slack on the delivered parasitics", "=================================", "",
             f"Generated by scripts/handoff.py at {provenance['run']}. Each mode is timed flat in OpenROAD, as",
             "sign-off times it, with its constraints as signed off (port drivers included), on the delivered SPEF",
             "of the corner and that corner's libraries alone, and compared with the sign-off report. The bar is "
             f"{args.tolerance_pct:g}% of the {period:g} ns period, {tolerance:.3f} ns.", ""]
    lines += simple_table(["Mode", "Corner", "Setup (ns)", "Sign-off", "Difference",
                           "Hold (ns)", "Sign-off", "Difference"], rows)
    lines += ["", f"Largest difference: {ns(worst)} ns."]
    units = check_parasitics(args, args.corners)
    if units:
        lines += ["", "The delivered files differ in their capacitance unit alone: "
                  + ", ".join(f"{corner} {unit} PF" for corner, unit in units.items()) + "."]
    signed = args.report.parent / "parasitics" / "typ_1p20V_25C.spef"
    delivered = args.views / f"{args.top}_typ_1p20V_25C.spef"
    if signed.is_file() and delivered.is_file():
        text = compare_extraction(delivered, signed)
        lines += [text]
        say(f"parasitics: {text}")
    else:
        lines += [f"{signed} was not found, so the extractions were not compared."]
    (out / "slack_comparison.rst").write_text("\n".join(lines) + "\n")
    say(f"slack_comparison.rst: largest difference {ns(worst)} ns against a bar of {tolerance:.3f} ns")


# Timing models against flat timing at the ports

JSON_NAME = re.compile(r"^(flat_driven|flat|model)_([a-z]+)_(inputs|outputs)_(max|min)_(\w+)\.json$")


def path_figure(kind, check, path):
    """Setup or hold time at an input, or clock-to-output time, of one reported path."""
    arrival = path["data_arrival_time"]
    latency = path["target_clock_path"][-1]["arrival"] if path.get("target_clock_path") else 0.0
    margin = path.get("margin", 0.0)
    crpr = path.get("crpr", 0.0)
    if kind == "outputs":
        return arrival * 1e9
    if check == "max":
        return (arrival - latency + margin - crpr) * 1e9
    return (latency - margin - crpr - arrival) * 1e9


def read_port_figures(folder, own_clocks):
    """{(prefix, group, kind, check, clock): worst figure or None} from the JSON reports of one session."""
    figures = {}
    files = sorted(folder.glob("*.json")) if folder.is_dir() else []
    for file in files:
        match = JSON_NAME.match(file.name)
        if not match:
            continue
        prefix, group, kind, check, clock = match.groups()
        try:
            paths = json.loads(file.read_text()).get("checks", [])
        except ValueError as error:
            fail("models", f"{file} cannot be read: {error}")
            continue
        values = []
        for path in paths:
            if path.get("path_group") != clock:
                continue
            related = path.get("target_clock") if kind == "inputs" else path.get("source_clock")
            if related != clock:
                continue
            if own_clocks and path.get("source_clock") != path.get("target_clock"):
                continue
            if path.get("source_clock_edge") != "rise" or path.get("target_clock_edge") != "rise":
                fail("models", f"{file}: a path on a falling clock edge, which the comparison does not handle")
                continue
            values.append(path_figure(kind, check, path))
        worst = None
        if values:
            worst = min(values) if (kind, check) == ("outputs", "min") else max(values)
        figures[(prefix, group, kind, check, clock)] = worst
    if not figures:
        fail("models", f"no port timing found in {folder}")
    return figures


def model_comparison(args, out, provenance):
    rows = []
    worst = {}
    driver = {}
    for mode in args.modes:
        for corner in args.corners:
            figures = read_port_figures(args.view_work / f"{args.top}_{mode}_{corner}", True)
            figures.update(read_port_figures(args.checks / f"model_{mode}_{corner}", False))
            clocks = sorted({key[4] for key in figures})
            for group in sorted({key[1] for key in figures}):
                for kind, check, label in CHECKS:
                    for clock in clocks:
                        model = figures.get(("model", group, kind, check, clock))
                        flat = figures.get(("flat", group, kind, check, clock))
                        driven = figures.get(("flat_driven", group, kind, check, clock))
                        if model is None and flat is None:
                            continue
                        difference = None if model is None or flat is None else model - flat
                        if difference is not None and abs(difference) > abs(worst.get(label, (0,))[0]):
                            worst[label] = (difference, mode, corner, f"{group}_*", clock)
                        change = None if driven is None or flat is None else driven - flat
                        if change is not None and abs(change) > abs(driver.get(label, (0,))[0]):
                            driver[label] = (change, mode, corner, f"{group}_*", clock)
                        note = "only in the model" if flat is None else "only flat" if model is None else ""
                        rows.append([mode, corner, f"{group}_*", label, clock, ns(model), ns(flat),
                                     "" if difference is None else f"{difference:+.3f}", ns(driven), note])
    lines = ["Timing models against flat timing", "=================================", "",
             f"Generated by scripts/handoff.py at {provenance['run']}. Each row is the worst port of a",
             "group: setup and hold time at the input against the clock edge at the block's clock pin, and",
             "clock-to-output time with the 10 fF load of the constraints. 'Model' is the Liberty model read",
             "back under a top of its own with the mode's derates, as a chip reads it. 'Flat' is the routed",
             "block on the same parasitics and constraints without port drivers, as the model was written, and",
             "'Flat, driven' the same with the constraints' driver on every input, the clock pins included.",
             "The flat block times each group against the clocks of its own constraints only.", ""]
    summary = []
    for label in [check[2] for check in CHECKS]:
        if label in worst:
            difference, mode, corner, ports, clock = worst[label]
            summary.append([label, f"{difference:+.3f}", f"{ports} on {clock}, {mode}, {corner}"])
    lines += ["Largest model-flat difference of each check:", ""]
    lines += simple_table(["Check", "Model - flat (ns)", "Where"], summary)
    summary = []
    for label in [check[2] for check in CHECKS]:
        if label in driver:
            difference, mode, corner, ports, clock = driver[label]
            summary.append([label, f"{difference:+.3f}", f"{ports} on {clock}, {mode}, {corner}"])
    lines += ["", "Largest change that the port drivers make in flat timing:", ""]
    lines += simple_table(["Check", "Driven - flat (ns)", "Where"], summary)
    lines += ["", "Every group, mode and corner:", ""]
    lines += simple_table(["Mode", "Corner", "Ports", "Check", "Clock", "Model (ns)", "Flat (ns)",
                           "Model - flat", "Flat, driven", "Note"], rows)
    (out / "model_comparison.rst").write_text("\n".join(lines) + "\n")
    for label, (difference, mode, corner, ports, clock) in worst.items():
        say(f"model_comparison.rst: {label}, largest model-flat difference {difference:+.3f} ns "
            f"({ports} on {clock}, {mode}, {corner})")
    say(f"model_comparison.rst: {len(rows)} rows")


def manifest(out, top, provenance, command):
    lines = [f"{top} hand-off", "",
             f"commit: {provenance['commit']}",
             f"work tree: {provenance['tree']}",
             f"command: {command}",
             f"written: {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
             f"signed-off sources: {provenance['sources']}",
             f"result: {'FAIL, ' + str(len(failures)) + ' problems' if failures else 'PASS'}"]
    lines += [f"problem: {failure}" for failure in failures]
    lines += ["", "sha256  bytes  file"]
    files = [path for path in sorted(out.iterdir()) if path.name != "manifest.txt"]
    lines += [f"{sha256(path)}  {path.stat().st_size}  {path.name}" for path in files]
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    say(f"manifest.txt: {len(files)} files")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="spd", help="block name, the stem of its files and its cell name")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True, help="the sign-off command's report.json")
    parser.add_argument("--final", type=Path, required=True, help="folder of the final DEF and GDS")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--view-work", type=Path, required=True, help="work folder of the view sessions")
    parser.add_argument("--checks", type=Path, required=True, help="folder of the slack and model sessions")
    parser.add_argument("--power", type=Path, required=True, help="output folder of make power")
    parser.add_argument("--modes", type=str.split, required=True)
    parser.add_argument("--corners", type=str.split, required=True)
    parser.add_argument("--tolerance-pct", type=float, required=True)
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)

    # Commit and work tree
    provenance = {"commit": "unknown", "run": "an unknown commit", "tree": "unknown", "sources": "unknown",
                  "signed_commit": "an unknown commit"}
    try:
        provenance["commit"] = git("rev-parse", "HEAD").strip()
        changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
        provenance["tree"] = "clean" if not changed else \
            f"dirty, {len(changed)} tracked files changed: " + ", ".join(line[3:] for line in changed)
        provenance["run"] = f"commit {provenance['commit'][:7]}" + (", with a dirty work tree" if changed else "")
    except RuntimeError as error:
        fail("manifest", f"the commit cannot be read: {error}")
    say(f"commit {provenance['commit']}, work tree {provenance['tree']}")

    # Sign-off report, layout and views
    report = read_report(args.report)
    check_layout(report, args.final, args.top)
    check_views(report, args.views, args.final, args.top)
    if report:
        try:
            paths, changed, matching = source_provenance(report)
            if not matching:
                provenance["signed_commit"] = "none of the last 500 commits"
            elif len(matching) == 1:
                provenance["signed_commit"] = f"commit {matching[0]}"
            else:
                provenance["signed_commit"] = f"every commit from {matching[-1]} to {matching[0]}"
            provenance["sources"] = (f"the {len(paths)} tracked inputs of the sign-off report equal the files of "
                                     f"{provenance['signed_commit']}"
                                     + (f"; the work tree differs in {', '.join(changed)}" if changed else
                                        " and of the work tree"))
            say(f"signed-off sources: {provenance['sources']}")
        except RuntimeError as error:
            fail("manifest", f"the signed-off sources cannot be traced: {error}")

    # Files, figures and comparisons
    collect_files(args, args.out)
    power_figures(args, report, args.out, provenance)
    pin_list(args.final, args.out, args.top)
    slack_comparison(args, report, args.out, provenance)
    model_comparison(args, args.out, provenance)
    manifest(args.out, args.top, provenance, " ".join(sys.argv))

    if failures:
        say(f"FAIL, {len(failures)} problems, see {args.out / 'manifest.txt'}")
        sys.exit(1)
    say(f"PASS, hand-off in {args.out}")


if __name__ == "__main__":
    main()
