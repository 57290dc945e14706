#!/usr/bin/env python3
"""Abort in the record hand-over of the one-lane block, on the RTL and on a patched copy."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = "tb/spd_records_abort_tb.sv"
WATCH = ["tb/spd_records_watch.sv", "tb/spd_records_watch_bind.sv"]
TOP = "spd_records_abort_tb"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CALIBRATION_DELAY = 30000
SEARCH_CYCLES = 24


def say(text):
    print(f"records-abort: {text}", flush=True)


def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    return [str(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            str(kit / "sg13g2_sram" / "verilog" / f"{SRAM}.v"),
            str(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"),
            str(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v")]


def rtl_sources(file_list):
    lines = Path(file_list).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.strip().startswith("#")]


def write_file_list(folder, sources):
    folder.mkdir(parents=True, exist_ok=True)
    lines = ["-DFUNCTIONAL", *kit_models(), *sources, BENCH, *WATCH]
    (folder / "files.f").write_text("\n".join(lines) + "\n")


def simulate(args, folder, delay, name):
    """One run with the abort written delay cycles after the last pair. Returns exit code, log and port log."""
    log = folder / f"{name}.log"
    ports = folder / f"{name}.ports"
    command = [*shlex.split(args.simulator), "-f", str(folder / "files.f"), "--top", TOP,
               f"+abort_delay={delay}", f"+port_log={ports}", "+records_watch_report", "+trace"]
    (folder / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    with log.open("w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    return status, log.read_text(errors="replace"), ports


def figure(pattern, text):
    found = re.search(pattern, text)
    return [int(value) for value in found.groups()] if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--file-list", default="rtl/files_one_lane.f")
    parser.add_argument("--patch", required=True, help="patch of the RTL that the watch must catch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    sources = rtl_sources(args.file_list)
    for path in [*kit_models(), *sources, BENCH, *WATCH, args.patch]:
        if not Path(path).is_file():
            say(f"FAIL {path} is missing")
            return 1

    # Copy the RTL and apply the patch
    patched = out / "patched"
    (patched / "rtl").mkdir(parents=True)
    copies = []
    for source in sources:
        copy = patched / "rtl" / Path(source).name
        shutil.copyfile(source, copy)
        copies.append(str(copy))
    applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(patched),
                              "-i", str(Path(args.patch).resolve())], capture_output=True, text=True)
    changed = [copy for copy, source in zip(copies, sources) if Path(copy).read_bytes() != Path(source).read_bytes()]
    if applied.returncode != 0 or not changed:
        say(f"FAIL {args.patch} does not apply")
        print(applied.stdout + applied.stderr, end="", flush=True)
        return 1
    say(f"{Path(args.patch).name} changes {', '.join(Path(copy).name for copy in changed)}")
    real = out / "rtl"
    write_file_list(real, sources)
    write_file_list(patched, copies)

    # Find the first record of the first sweep with the abort written long after it
    status, text, _ = simulate(args, real, CALIBRATION_DELAY, "calibration")
    times = figure(r"last pair at cycle (\d+), .* first record_valid at cycle (\d+)", text)
    if status != 0 or not times:
        say(f"FAIL the calibration run gave no record (exit {status}), see {real / 'calibration.log'}")
        return 1
    last_pair, first_valid = times
    say(f"first record_valid {first_valid - last_pair} cycles after the last pair")

    # Move the abort one cycle at a time until it meets the first hand-over with nothing held
    delay = None
    for trial in range(first_valid - last_pair - SEARCH_CYCLES, first_valid - last_pair + 1):
        status, text, _ = simulate(args, real, trial, "search")
        if status == 0 and "the abort landed in the hand-over" in text:
            delay = trial
            break
    if delay is None:
        say(f"FAIL no abort delay up to {first_valid - last_pair} met the hand-over")
        return 1
    say(f"the abort meets the hand-over when written {delay} cycles after the last pair")

    # The RTL must pass the watch with the stale-ready cycle checked
    status, real_text, real_ports = simulate(args, real, delay, "abort")
    real_faults = [line for line in real_text.splitlines() if "gate watch: " in line]
    checked = figure(r"records watch: \S+ (\d+) hand-overs, (\d+) ready-without-valid cycles checked", real_text)
    failures = []
    if status != 0 or real_faults or not checked:
        say(f"RTL: FAIL (exit {status}, {len(real_faults)} watch faults), see {real / 'abort.log'}")
        failures.append("the RTL failed")
    elif checked[1] == 0:
        say("RTL: FAIL the watch checked no cycle of record_ready without record_valid")
        failures.append("the RTL run missed the hand-over")
    else:
        say(f"RTL: PASS, {checked[0]} hand-overs, {checked[1]} ready-without-valid cycles checked")

    # The patched copy must fail the watch, and its ports are compared with the RTL's
    status, patched_text, patched_ports = simulate(args, patched, delay, "abort")
    faults = [line.strip() for line in patched_text.splitlines() if "gate watch: " in line]
    if faults:
        fired = "the RTL's assertions fired too" if "assertion failed" in patched_text else "no RTL assertion fired"
        say(f"patched copy: caught by the watch (exit {status}, {fired}): {faults[0]}")
    else:
        say(f"patched copy: FAIL the patched copy passed the watch (exit {status})")
        failures.append("the patched copy passed the watch")
    ours = real_ports.read_text().splitlines() if real_ports.is_file() else []
    theirs = patched_ports.read_text().splitlines() if patched_ports.is_file() else []
    differing = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b), None)
    if differing is None and len(ours) == len(theirs):
        say("ports: FAIL the same in every cycle")
        failures.append("the patched copy changes no port")
    else:
        index = differing if differing is not None else min(len(ours), len(theirs))
        say(f"ports: first difference at log line {index + 1}")
        say(f"  RTL:     {ours[index] if index < len(ours) else '(ends)'}")
        say(f"  patched: {theirs[index] if index < len(theirs) else '(ends)'}")

    if failures:
        say("FAIL " + "; ".join(failures))
        return 1
    say("PASS the watch passes the RTL and catches the patched copy, whose ports differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
