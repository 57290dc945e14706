#!/usr/bin/env python3
"""Bench runs with the clock gate watch bound, on the RTL or on a netlist."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from mutant_replay import SRAM, bench_defines, bench_passed, rtl_sources, watch_report  # noqa: E402

WATCH = "tb/spd_gate_watch.sv"
BIND_RTL = "tb/spd_gate_watch_bind.sv"
BIND_NETLIST = "tb/spd_gate_watch_bind_netlist.sv"


def say(text):
    print(f"gate-watch: {text}", flush=True)


def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    return [str(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            str(kit / "sg13g2_sram" / "verilog" / f"{SRAM}.v"),
            str(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"),
            str(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v")]


def simulate(args, out, run, period_ns, top):
    name = "_".join(word.lstrip("+").replace("=", "-") for word in run)
    log = out / f"{name}.log"
    command = shlex.split(args.simulator) + ["-f", str(out / "files.f"), "--top", top, *run,
                                             f"+period_ns={period_ns}"]
    (out / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    with log.open("w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return run, status, log.read_text(errors="replace"), log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--file-list", default="rtl/files.f")
    parser.add_argument("--netlist", help="a gate-level netlist of the block, in place of the RTL")
    parser.add_argument("--netlist-options", default="", help="simulator options for a gate-level netlist")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--runs", nargs="+", metavar="RUN", help="runs, each as one word; default: the design's")
    parser.add_argument("--quiet-run", default="+test=idle", help="run that must hold quiet windows")
    parser.add_argument("--idle-gates", type=int, default=0,
                        help="gates that the block builds under IDLE_GATES, each to be watched")
    parser.add_argument("--unit-gates", type=int, default=0,
                        help="gates below the engine gates, each judged against its unit's work on the RTL")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    top = design["bench"]["top"]
    period_ns = design["clocks"][0]["period_ns"]
    runs = [run.split() for run in (args.runs or design["bench"]["plusargs"])]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # List the kit models, the design, the bench and the watch
    if args.netlist:
        design_files = [args.netlist]
        watch = [WATCH, BIND_NETLIST]
        args.simulator += " " + args.netlist_options
        # Every gate cell of the netlist is watched, those that synthesis added too
        expected = len(re.findall(r"^\s*sg13g2_slgcp_1\s", Path(args.netlist).read_text(), re.M))
        say(f"netlist {args.netlist}, {expected} gate cells, unit gates not judged")
    else:
        design_files = rtl_sources(args.file_list)
        watch = [WATCH, BIND_RTL, "tb/spd_records_watch.sv", "tb/spd_records_watch_bind.sv"]
        expected = None
        say(f"RTL from {args.file_list}, {args.unit_gates} unit gates")
    defines = bench_defines(design)
    say(f"top {design['top']}, bench defines {' '.join(defines)}")
    files = [*defines, *kit_models(), *design_files, *design["bench"]["files"], *watch]
    for path in files[len(defines):]:
        if not Path(path).is_file():
            say(f"FAIL {path} is missing")
            return 1
    (out / "files.f").write_text("\n".join(files) + "\n")

    # Run every bench run with the watch
    say(f"{len(runs)} runs, {args.jobs} at a time, logs in {out}")
    failures = []
    gate_counts = set()
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(simulate, args, out, run, period_ns, top) for run in runs]
        for job in jobs:
            run, status, text, log = job.result()
            where = " ".join(run)
            figures, faults = watch_report(text)
            if status is None:
                say(f"{where}: FAIL no result within {args.timeout} s")
                failures.append(where)
                continue
            if figures is None:
                say(f"{where}: FAIL the watch did not run (exit {status}), see {log}")
                failures.append(where)
                continue
            gates = figures["gates"]
            idle_gates = figures["idle gates"]
            reset_edges = figures["edges checked in reset"]
            quiet_edges = figures["gate edges checked quiet"]
            gate_counts.add(gates)
            summary = (f"{gates} gates ({idle_gates} idle), {reset_edges} edges in reset, "
                       f"{figures['quiet cycles']} quiet cycles, {quiet_edges} gate edges checked quiet "
                       f"({figures['idle gate edges checked quiet']} idle), "
                       f"{figures['held-word edges allowed']} held-word and "
                       f"{figures['sweep-wait edges allowed']} sweep-wait edges allowed, "
                       f"{figures['product changes checked']} products and {figures['operand changes checked']} "
                       f"operand changes of {figures['multipliers']} multipliers, "
                       f"{figures['transform loads checked']} loads and "
                       f"{figures['transform product changes checked']} product changes of "
                       f"{figures['transforms']} transforms, "
                       f"{figures['accesses checked']} accesses and {figures['memory test accesses checked']} "
                       f"test accesses of {figures['memories']} memories, "
                       f"{figures['unit work edges checked']} work and {figures['unit idle edges checked']} "
                       f"idle edges of {figures['unit gates']} unit gates")
            if faults:
                say(f"{where}: FAIL {figures['faults']} faults, first: {faults[0]}")
                failures.append(where)
            elif not bench_passed(status, text):
                say(f"{where}: FAIL the bench did not pass (exit {status}), see {log}")
                failures.append(where)
            elif gates == 0 or reset_edges == 0:
                say(f"{where}: FAIL the watch checked no gate in reset ({summary})")
                failures.append(where)
            elif " ".join(run) == args.quiet_run and quiet_edges == 0:
                say(f"{where}: FAIL the run held no quiet window ({summary})")
                failures.append(where)
            elif idle_gates != args.idle_gates:
                say(f"{where}: FAIL the watch found {idle_gates} idle gates of {args.idle_gates} ({summary})")
                failures.append(where)
            elif (" ".join(run) == args.quiet_run and args.idle_gates
                  and figures["idle gate edges checked quiet"] == 0):
                say(f"{where}: FAIL no idle gate was judged in a quiet window ({summary})")
                failures.append(where)
            elif expected is None and figures["unit gates"] != args.unit_gates:
                say(f"{where}: FAIL the watch found {figures['unit gates']} unit gates of {args.unit_gates} "
                    f"({summary})")
                failures.append(where)
            elif expected is not None and gates != expected:
                say(f"{where}: FAIL the watch found {gates} gates of {expected} ({summary})")
                failures.append(where)
            else:
                say(f"{where}: PASS, {summary}")
    if len(gate_counts) > 1:
        say(f"FAIL the runs watched different numbers of gates: {sorted(gate_counts)}")
        failures.append("gate count")

    if failures:
        say(f"FAIL {len(failures)} of {len(runs)} runs: {', '.join(failures)}")
        return 1
    if args.netlist:
        say("the multiplier, transform and unit rules have no module to bind to on a netlist, and did not run")
    say(f"PASS all {len(runs)} runs: no gate clocked in a quiet window, closed in reset or unknown after it, "
        f"no product or operand change without its load, no crowded transform load, no transform product "
        f"register change outside its slots, no SRAM write read through, "
        f"no frame word read twice, no memory test access without its request and no unit clock out of step "
        f"with its work")
    return 0


if __name__ == "__main__":
    sys.exit(main())
