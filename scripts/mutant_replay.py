#!/usr/bin/env python3
"""Replay of power-only mutants against the RTL's assertions."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"


def say(text):
    print(f"mutant-replay: {text}", flush=True)


def read_case(path):
    """Mutant text, bench runs and expected assertion label from the lines above the diff."""
    mutant, runs, expect = None, [], None
    for line in path.read_text().splitlines():
        if line.startswith(("--- ", "diff ")):
            break
        key, _, value = line.partition(":")
        if key == "Mutant":
            mutant = value.strip()
        elif key == "Run":
            runs.append(value.split())
        elif key == "Expect":
            expect = value.strip()
    if not mutant or not runs or not expect:
        raise ValueError(f"{path} needs Mutant, Run and Expect lines above its diff")
    return mutant, runs, expect


def rtl_sources(file_list):
    lines = Path(file_list).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.strip().startswith("#")]


def prepare(folder, sources, models, bench):
    """Copy the RTL into folder/rtl and write a file list of the copy, the kit models and the bench."""
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    copies = []
    for source in sources:
        copy = folder / "rtl" / Path(source).name
        shutil.copyfile(source, copy)
        copies.append(copy)
    lines = ["-DFUNCTIONAL", *models, *map(str, copies), *bench]
    (folder / "files.f").write_text("\n".join(lines) + "\n")
    return copies


def simulate(args, folder, run, period_ns, top):
    """Run one bench run on the copy in folder. Returns the exit code (None on a time-out) and the log."""
    name = "_".join(word.lstrip("+").replace("=", "-") for word in run)
    log = folder / f"{name}.log"
    command = shlex.split(args.simulator) + ["-f", str(folder / "files.f"), "--top", top, *run,
                                             f"+period_ns={period_ns}"]
    (folder / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    with log.open("w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, log.read_text(errors="replace")


def bench_passed(status, text):
    lines = [line for line in text.splitlines() if line.strip()]
    return status == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", nargs="+", required=True, help="patch files, or folders of *.patch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--file-list", default="rtl/files.f")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    top = design["bench"]["top"]
    bench = design["bench"]["files"]
    period_ns = design["clocks"][0]["period_ns"]
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = [
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        kit / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    ]
    models = list(map(str, models))
    sources = rtl_sources(args.file_list)
    for path in [*models, *sources, *bench]:
        if not Path(path).is_file():
            say(f"FAIL {path} is missing")
            return 1

    # Collect the patches
    patches = []
    for item in map(Path, args.cases):
        patches.extend(sorted(item.glob("*.patch")) if item.is_dir() else [item])
    if not patches:
        say("FAIL no patch found in " + " ".join(args.cases))
        return 1
    cases = {}
    for patch in patches:
        try:
            cases[patch] = read_case(patch)
        except (OSError, ValueError) as error:
            say(f"FAIL {error}")
            return 1
    out = Path(args.out)
    labels = {label for source in sources
              for label in re.findall(r"(\w+)\s*:\s*assert\s+property", Path(source).read_text())}
    for patch, (_, _, expect) in cases.items():
        if expect not in labels:
            say(f"FAIL {patch.name} expects {expect}, which no assertion of the RTL is named")
            return 1

    # Run the unpatched RTL on every run that a patch names
    runs = sorted({tuple(run) for _, case_runs, _ in cases.values() for run in case_runs})
    say(f"{len(patches)} patches, unpatched RTL first on {len(runs)} runs")
    failures = []
    folder = out / "unpatched"
    prepare(folder, sources, models, bench)
    for run in runs:
        status, text = simulate(args, folder, list(run), period_ns, top)
        fired = sorted(label for label in labels if label in text)
        if bench_passed(status, text) and not fired:
            say(f"unpatched {' '.join(run)}: BENCH PASS")
        else:
            say(f"unpatched {' '.join(run)}: FAIL (exit {status}, assertions {', '.join(fired) or 'none'})")
            failures.append(f"unpatched RTL on {' '.join(run)}")

    # Apply each patch to its own copy and expect its assertion to fire in every run it names
    for patch, (mutant, case_runs, expect) in cases.items():
        say(f"{patch.name}: {mutant}")
        folder = out / patch.stem
        copies = prepare(folder, sources, models, bench)
        applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                  "-d", str(folder), "-i", str(patch.resolve())],
                                 capture_output=True, text=True)
        changed = [copy.name for copy, source in zip(copies, sources)
                   if copy.read_bytes() != Path(source).read_bytes()]
        if applied.returncode != 0 or not changed:
            say(f"{patch.name}: FAIL the patch does not apply")
            print(applied.stdout + applied.stderr, end="", flush=True)
            failures.append(f"{patch.name} does not apply")
            continue
        for run in case_runs:
            status, text = simulate(args, folder, run, period_ns, top)
            fired = sorted(label for label in labels if label in text)
            where = f"{patch.name} {' '.join(run)}"
            if status is None:
                say(f"{where}: FAIL no result within {args.timeout} s")
                failures.append(f"{where} timed out")
            elif bench_passed(status, text):
                say(f"{where}: FAIL the patched copy passed, no assertion fired")
                failures.append(f"{where} passed")
            elif expect not in fired:
                say(f"{where}: FAIL the copy failed for another reason (exit {status}, "
                    f"assertions {', '.join(fired) or 'none'})")
                failures.append(f"{where} failed without {expect}")
            else:
                first = next(line.strip() for line in text.splitlines() if expect in line)
                say(f"{where}: caught by {expect} ({first})")

    if failures:
        say(f"FAIL {len(failures)} problems: " + "; ".join(failures))
        return 1
    say(f"PASS every one of {len(patches)} patched copies fails on its assertion, the unpatched RTL passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
