#!/usr/bin/env python3
"""Idle, one-lane and clock-gating figures of a block."""

import argparse
import concurrent.futures
import filecmp
import glob
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

import power_breakdown

POWER_RUNS = ["workload", "idle", "one_lane"]
UNIT_RUNS = ["workload", "idle"]
LIMITS = {"idle_pct": 15.0, "one_lane_pct": 60.0, "gated_flops_pct": 85.0}
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SCOPE_TOP = "power_tb_top"
POWER_TCL = Path(__file__).resolve().with_name("power.tcl")
HARNESS_BENCH = re.compile(r"^(\s*)\w+(\s+bench\s*\(\s*\)\s*;)", re.M)


def say(text):
    print(f"power: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def kit_models():
    refs = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    files = [refs / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             refs / f"sg13g2_sram/verilog/{SRAM}.v",
             refs / "sg13g2_stdcell/verilog/sg13g2_udp.v",
             refs / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
    for path in files:
        if not path.is_file():
            fail(f"kit model {path} is missing")
    return ["-DFUNCTIONAL"] + [str(path) for path in files]


def run_logged(command, log, timeout, env=None):
    with open(log, "w") as out:
        try:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            return None
    return done.returncode


def simulate(args, name, files, top, plusargs, log):
    list_file = log.with_suffix(".f")
    list_file.write_text("\n".join(files) + "\n")
    command = shlex.split(args.simulator) + ["-f", str(list_file), "--top", top] + plusargs
    code = run_logged(command, log, args.sim_timeout)
    return name, code, log.read_text(errors="replace")


def figure(text, name):
    found = re.findall(rf"^FIGURE {name} ([0-9.]+)", text, re.M)
    return float(found[-1]) if found else None


def bench_errors(text):
    return [line for line in text.splitlines() if line.startswith("ERROR") or "BENCH FAIL" in line]


def bench_runs(design_file, lanes):
    """Bench top, its defines and files, and the power runs that the design's bench lists as plain +test runs."""
    try:
        bench = json.loads(Path(design_file).read_text())["bench"]
        top, files, plusargs = bench["top"], bench["files"], bench["plusargs"]
        defines = [f"-D{name}={value}" for name, value in bench.get("defines", {}).items()]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        fail(f"the bench of {design_file} cannot be read: {error}")
    if bench.get("inc"):
        fail(f"the bench of {design_file} names include folders, which this script does not pass on")
    listed = {entry.split("=", 1)[1] for entry in plusargs if re.fullmatch(r"\+test=\w+", entry)}
    wanted = POWER_RUNS if lanes > 1 else ["workload", "idle"]
    missing = [run for run in wanted if run not in listed]
    if missing:
        fail(f"the bench of {design_file} lists no run {', '.join(missing)}")
    runs = [run for run in POWER_RUNS if run in wanted or run in listed]
    return top, defines, files, runs


def write_harness(source, bench_top, path):
    """Copy the power harness with the bench's top module in place of the one it names."""
    text, count = HARNESS_BENCH.subn(rf"\g<1>{bench_top}\g<2>", Path(source).read_text())
    if count != 1:
        fail(f"{source} holds {count} bench instances, expected one")
    path.write_text(text)
    return path


def pick_layout(args):
    if args.placed_estimate:
        if not Path(args.placed_estimate).is_file():
            fail(f"placed layout {args.placed_estimate} is missing")
        say(f"ESTIMATE only: the placed layout {args.placed_estimate} with estimated parasitics")
        return Path(args.placed_estimate), False
    if not Path(args.routed_def).is_file():
        fail(f"routed layout {args.routed_def} is missing")
    return Path(args.routed_def), True


def pick_parasitics(args, layout, routed):
    """Signoff's typical extraction of this very layout: its run holds the layout it extracted."""
    if not routed:
        return None
    if args.spef:
        return Path(args.spef)
    for path in sorted(Path(path) for path in glob.glob(args.spef_glob)):
        extracted = path.parent.parent / "layout" / "final.def"
        if extracted.is_file() and filecmp.cmp(extracted, layout, shallow=False):
            return path
    fail(f"no parasitics matching {args.spef_glob} were extracted from {layout}")


def run_figures(text):
    """Standard-cell and SRAM power of each run, in mW, from the POWER lines of the analysis."""
    return {run: (float(cells), float(macro)) for run, cells, macro in re.findall(
        r"^POWER run=(\w+) std_cell_mw=(\S+) clock_mw=\S+ macro_mw=(\S+) total_mw=\S+", text, re.M)}


def read_instances(path):
    """Instance, cell and total power in mW of each row of an instance table that power.tcl wrote.

    Internal power can come out slightly below zero (antenna diodes), so only the sum of the three parts is
    held to the total, not their sign.
    """
    rows = []
    with open(path) as table:
        if table.readline().split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise power_breakdown.Refused(f"{path} does not begin with the heading of an instance table")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise power_breakdown.Refused(f"{path} line {number}: unparsed row {line.strip()!r}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)) \
                    or not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise power_breakdown.Refused(f"{path} line {number}: unparsed row {line.strip()!r}")
            rows.append((fields[0].replace("\\", ""), fields[1], total * 1e3))
    if not rows:
        raise power_breakdown.Refused(f"{path} holds no instance")
    return rows


def split_by_unit(out, lanes, figures):
    """Workload and idle power by the units of power_breakdown.py, held to the analysis's own totals."""
    power_breakdown.set_lanes(lanes)
    split = {}
    for run in UNIT_RUNS:
        if run not in figures:
            raise power_breakdown.Refused(f"the analysis gives no figures for the run {run}")
        by_unit = {unit: 0.0 for unit in power_breakdown.UNITS}
        for name, cell, total in read_instances(out / f"{run}.instances.tsv"):
            by_unit[power_breakdown.unit_of(name, cell)] += total

        # Hold the sums to the analysis's totals
        cells_mw, macro_mw = figures[run]
        cells_sum = sum(value for unit, value in by_unit.items() if unit != "SRAMs")
        for part, found, expected in (("standard cells", cells_sum, cells_mw), ("SRAMs", by_unit["SRAMs"], macro_mw)):
            if abs(found - expected) > power_breakdown.TOLERANCE_MW:
                raise power_breakdown.Refused(f"{run}: the units' {part} sum to {found:.4f} mW, "
                                              f"the analysis gives {expected:.4f} mW")
        split[run] = by_unit

    workload = figures["workload"][0]
    idle = figures["idle"][0]
    rows = []
    for unit in power_breakdown.UNITS:
        if unit == "SRAMs":
            continue
        rows.append([unit, f"{split['workload'][unit]:.3f}", f"{split['idle'][unit]:.3f}",
                     f"{100 * split['idle'][unit] / workload:.2f}",
                     f"{100 * split['idle'][unit] / idle:.1f}" if idle > 0 else "none"])
    rows.append(["standard cells", f"{workload:.3f}", f"{idle:.3f}", f"{100 * idle / workload:.2f}",
                 "100.0" if idle > 0 else "none"])
    rows.append(["SRAMs, not in the above", f"{split['workload']['SRAMs']:.3f}", f"{split['idle']['SRAMs']:.3f}",
                 "", ""])
    headings = ["unit", "workload mW", "idle mW", "idle % of workload", "% of idle"]
    return "\n".join(["Standard-cell power by unit", "", power_breakdown.rst_table(headings, rows), ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="spd", help="block name")
    parser.add_argument("--lanes", type=int, default=2, help="lanes of the block")
    parser.add_argument("--design", default="design.json", help="design file whose bench gives the runs")
    parser.add_argument("--harness", default="tests/power/power_tb_top.sv", help="activity harness around the bench")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--netlist-options", default="", help="simulator options for a gate-level netlist")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--routed-def", default="build/spd/final/spd.def")
    parser.add_argument("--placed-estimate", metavar="DEF",
                        help="estimate from this placed layout instead; gives figures and never a pass")
    parser.add_argument("--spef", default="", help="parasitics to use instead of the extracted ones")
    parser.add_argument("--spef-glob", default="build/signoff/*/parasitics/typ_1p20V_25C.spef")
    parser.add_argument("--sdc", default="constraints/spd_func.sdc")
    parser.add_argument("--period-ns", type=float, required=True,
                        help="core clock period of the speed grade, for the bench runs and the constraints")
    parser.add_argument("--file-list", default="rtl/files.f")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--sim-timeout", type=int, default=1800)
    parser.add_argument("--split-only", action="store_true",
                        help="split the workload and idle power of the earlier run in --out by unit again, and stop")
    args = parser.parse_args()

    out = Path(args.out)
    if args.split_only:
        try:
            table = split_by_unit(out, args.lanes, run_figures((out / "analysis.log").read_text(errors="replace")))
        except (power_breakdown.Refused, OSError) as error:
            fail(f"units: {error}")
        (out / "power_units.rst").write_text(table)
        print(table, end="", flush=True)
        say(f"units add up to the totals of the analysis in {out}")
        return
    out.mkdir(parents=True, exist_ok=True)
    stale_files = list(out.glob("*.vcd")) + list(out.glob("*.instances.tsv"))
    for stale in stale_files + [out / "power.txt", out / "power_units.rst"]:
        stale.unlink(missing_ok=True)
    models = kit_models()
    bench_top, defines, bench, runs = bench_runs(args.design, args.lanes)
    models = defines + models
    harness = write_harness(args.harness, bench_top, out / "power_tb_top.sv")
    say(f"{args.top}, {args.lanes} lane(s): runs {', '.join(runs)} of the bench {bench_top} in {args.design}")
    rtl = [line.strip() for line in Path(args.file_list).read_text().splitlines()
           if line.strip() and not line.strip().startswith("#")]

    # Copy the layout and its parasitics, since the flow and signoff may write new ones during the run
    layout, routed = pick_layout(args)
    kind = "routed" if routed else "placed"
    snapshot = out / "layout.def"
    shutil.copy2(layout, snapshot)
    spef = pick_parasitics(args, snapshot, routed)
    if routed and not spef.is_file():
        fail(f"parasitics {spef} are missing")
    parasitics = out / "parasitics.spef"
    parasitics.unlink(missing_ok=True)
    if spef:
        shutil.copy2(spef, parasitics)
        extracted = spef.parent.parent / "layout" / "final.def"
        if not args.spef and not filecmp.cmp(extracted, snapshot, shallow=False):
            fail(f"{spef} was rewritten while it was copied")
    say(f"layout {layout} ({kind}), parasitics {spef if spef else 'estimated from the placement'}")

    # Write the netlist of that layout
    netlist = out / f"{args.top}_netlist.v"
    env = dict(os.environ, POWER_STEP="netlist", POWER_DEF=str(snapshot), POWER_NETLIST=str(netlist))
    code = run_logged([args.openroad, "-exit", "-no_init", str(POWER_TCL)], out / "netlist.log", 600, env)
    if code != 0 or not netlist.is_file():
        fail(f"the netlist was not written from {snapshot}, see {out / 'netlist.log'}")

    # Find each run's window on the RTL
    period = f"+period_ns={args.period_ns:g}"
    say(f"RTL runs {', '.join(runs)} for their windows, clk at {args.period_ns:g} ns")
    windows = {}
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        jobs = [pool.submit(simulate, args, run, models + rtl + bench, bench_top, [f"+test={run}", period],
                            out / f"rtl_{run}.log") for run in runs]
        for job in jobs:
            run, code, text = job.result()
            start, end = figure(text, "window_from_ns"), figure(text, "window_to_ns")
            if code != 0 or "BENCH PASS" not in text or bench_errors(text):
                fail(f"RTL run {run} did not pass (exit {code}), see {out / f'rtl_{run}.log'}")
            if start is None or end is None or end <= start:
                fail(f"RTL run {run} gave no window")
            windows[run] = (start, end)
            say(f"RTL run {run} passed, window {start:.1f} to {end:.1f} ns")

    # Dump the netlist's activity in each window
    say(f"gate-level runs on the {kind} netlist")
    gate_files = models + [str(netlist)] + bench + [str(harness)]
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        jobs = []
        for run in runs:
            start, end = windows[run]
            plusargs = shlex.split(args.netlist_options) + [
                f"+test={run}", period, f"+power_from_ns={start}", f"+power_to_ns={end}", f"+power_vcd={out / run}.vcd"]
            jobs.append(pool.submit(simulate, args, run, gate_files, SCOPE_TOP, plusargs, out / f"gate_{run}.log"))
        for job in jobs:
            run, code, text = job.result()
            log = out / f"gate_{run}.log"
            if code != 0 or "power harness: dump to" not in text:
                fail(f"gate-level run {run} did not reach the end of its window (exit {code}), see {log}")
            if bench_errors(text):
                fail(f"gate-level run {run} failed in the bench: {bench_errors(text)[0]}")
            if figure(text, "window_from_ns") != windows[run][0]:
                fail(f"gate-level run {run} opened its window at {figure(text, 'window_from_ns')} ns, "
                     f"the RTL at {windows[run][0]} ns")
            vcd = out / f"{run}.vcd"
            if not vcd.is_file() or vcd.stat().st_size == 0:
                fail(f"gate-level run {run} wrote no activity")
            say(f"gate-level run {run} matched the RTL window, {vcd.stat().st_size / 1e6:.0f} MB of activity")

    # Compute power at the typical corner
    say("power analysis at typ_1p20V_25C")
    env = dict(os.environ, POWER_STEP="analysis", POWER_DEF=str(snapshot), POWER_SDC=args.sdc,
               SPD_CORE_PERIOD=f"{args.period_ns:g}",
               POWER_SPEF=str(parasitics) if spef else "", POWER_ROUTED="1" if routed else "0",
               POWER_RUNS=" ".join(runs), POWER_UNIT_RUNS=" ".join(UNIT_RUNS), POWER_VCD_DIR=str(out))
    log = out / "analysis.log"
    code = run_logged([args.openroad, "-exit", "-no_init", str(POWER_TCL)], log, 3600, env)
    text = log.read_text(errors="replace")
    if code != 0:
        fail(f"power analysis failed (exit {code}), see {log}")
    unfit = re.findall(r"\.spef line \d+, (.* not found)", text) if spef else []

    power = {}
    for run, cells, clock, macro, total in re.findall(
            r"^POWER run=(\w+) std_cell_mw=(\S+) clock_mw=(\S+) macro_mw=(\S+) total_mw=(\S+)", text, re.M):
        power[run] = float(cells)
        say(f"{run}: standard cells {float(cells):.3f} mW (clock tree {float(clock):.3f}), "
            f"SRAMs {float(macro):.3f} mW, total {float(total):.3f} mW")
    annotation = re.findall(r"^vcd\s+(\d+)\s*\n\s*unannotated\s+(\d+)", text, re.M)
    if sorted(power) != sorted(runs) or len(annotation) != len(runs):
        fail(f"power analysis gave no figures for every run, see {log}")
    for run, (annotated, missing) in zip(runs, annotation):
        share = int(annotated) / max(1, int(annotated) + int(missing))
        if share < 0.95:
            fail(f"{run}: activity on only {100 * share:.1f}% of the pins")
    gating = re.search(r"^GATING flops=(\d+) gated=(\d+) ungated_example=(\S*)", text, re.M)
    if not gating or int(gating.group(1)) == 0:
        fail(f"no flops found, see {log}")
    if power["workload"] <= 0:
        fail("the workload gives no standard-cell power")

    # Split the workload and idle power by unit
    try:
        units = split_by_unit(out, args.lanes, run_figures(text))
        units_error = None
    except (power_breakdown.Refused, OSError) as error:
        units, units_error = None, str(error)
        say(f"FAIL units: {units_error}")

    # Judge the figures
    # With one lane the full load is one lane, so the one-lane share has no bar and is only reported.
    flops, gated = int(gating.group(1)), int(gating.group(2))
    figures = {
        "idle_pct": 100 * power["idle"] / power["workload"],
        "one_lane_pct": 100 * power["one_lane"] / power["workload"] if "one_lane" in power else None,
        "gated_flops_pct": 100 * gated / flops,
    }
    say(f"{gated} of {flops} flops are clocked through clock gates"
        + (f", ungated for example {gating.group(3)}" if gated < flops else ""))
    misses = 0
    lines = [f"layout {layout} ({kind})", f"parasitics {spef if spef else 'estimated from the placement'}",
             f"core period {args.period_ns:g} ns"]
    for run in runs:
        lines.append(f"{run}_std_cell_mw {power[run]:.4f} window {windows[run][0]:.1f} {windows[run][1]:.1f} ns")
    for name, value in figures.items():
        if name == "one_lane_pct" and args.lanes == 1:
            reason = "full load is one lane" + ("" if value is not None else ", and the bench has no one_lane run")
            lines.append(f"{name} {'none' if value is None else f'{value:.1f}'} not judged ({reason})")
            continue
        limit = LIMITS[name]
        good = value >= limit if name == "gated_flops_pct" else value <= limit
        misses += not good
        bound = ">=" if name == "gated_flops_pct" else "<="
        verdict = ("PASS" if good else "FAIL") if routed else ("within" if good else "over")
        lines.append(f"{name} {value:.1f} {verdict} (limit {bound} {limit:g})")
    if not layout.is_file() or not filecmp.cmp(layout, snapshot, shallow=False):
        misses += 1
        lines.append(f"layout FAIL ({layout} changed during the run)")
    if unfit:
        misses += 1
        lines.append(f"parasitics FAIL ({len(unfit)} or more names not found, first: {unfit[0]})")
    if units_error:
        misses += 1
        lines.append(f"units FAIL ({units_error})")
    (out / "power.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line, flush=True)
    if units:
        (out / "power_units.rst").write_text(units)
        print(units, end="", flush=True)
    if misses:
        fail(f"{misses} results miss, see {out / 'power.txt'}")
    if not routed:
        say("ESTIMATE from the placed layout, not a result of the routed block")
        return
    say("PASS")


if __name__ == "__main__":
    main()
