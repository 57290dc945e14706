#!/usr/bin/env python3
"""Replay of power-only mutants against the RTL's assertions, or with the clock gate watch bound."""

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


def read_case(path, watch=False):
    """Mutant text, bench runs and expected assertion label from the lines above the diff.

    With the watch, the runs are those of the Watch lines, and the Expect line is not needed.
    """
    mutant, runs, watch_runs, expect = None, [], [], None
    for line in path.read_text().splitlines():
        if line.startswith(("--- ", "diff ")):
            break
        key, _, value = line.partition(":")
        if key == "Mutant":
            mutant = value.strip()
        elif key == "Run":
            runs.append(value.split())
        elif key == "Watch":
            watch_runs.append(value.split())
        elif key == "Expect":
            expect = value.strip()
    if watch:
        if not mutant:
            raise ValueError(f"{path} needs a Mutant line above its diff")
        return mutant, watch_runs, None
    if not mutant or not runs or not expect:
        raise ValueError(f"{path} needs Mutant, Run and Expect lines above its diff")
    return mutant, runs, expect


def bench_defines(design):
    """Simulator defines: the kit's functional models, the bench's own defines and the top for the watch."""
    defines = {"FUNCTIONAL": None, **design["bench"].get("defines", {}), "SPD_WATCH_TOP": design["top"]}
    return [f"-D{name}" if value is None else f"-D{name}={value}" for name, value in defines.items()]


def rtl_sources(file_list):
    lines = Path(file_list).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.strip().startswith("#")]


def prepare(folder, sources, models, bench, defines):
    """Copy the RTL into folder/rtl and write a file list of the copy, the kit models and the bench."""
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    copies = []
    for source in sources:
        copy = folder / "rtl" / Path(source).name
        shutil.copyfile(source, copy)
        copies.append(copy)
    lines = [*defines, *models, *map(str, copies), *bench]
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


WATCH_SUMMARY = re.compile(r"^gate watch: \d+ gates, .* faults$")


def bench_passed(status, text):
    # The watch prints its figures after the bench's last line
    lines = [line for line in text.splitlines() if line.strip() and not WATCH_SUMMARY.match(line.strip())]
    return status == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"


def watch_report(text):
    """The watch's figures by name, None where it did not run, and its fault reports."""
    figures, faults = None, []
    for line in map(str.strip, text.splitlines()):
        if WATCH_SUMMARY.match(line):
            figures = {name: int(count) for count, name in re.findall(r"(\d+) ([a-z][a-z -]*)", line)}
        elif "gate watch: " in line:
            faults.append(line)
    return figures, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", nargs="+", required=True, help="patch files, or folders of *.patch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--file-list", default="rtl/files.f")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--watch", nargs="+", metavar="FILE",
                        help="bench files of the clock gate watch; the RTL's assertions are then left out")
    parser.add_argument("--watch-runs", nargs="+", default=["+test=idle"], metavar="RUN",
                        help="runs of a patch without Watch lines, each as one word")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    top = design["bench"]["top"]
    bench = design["bench"]["files"] + (args.watch or [])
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
    defines = bench_defines(design)
    say(f"top {design['top']} from {args.file_list}, bench defines {' '.join(defines)}")
    for path in [*models, *sources, *bench]:
        if not Path(path).is_file():
            say(f"FAIL {path} is missing")
            return 1

    # Leave the assertions out, so that only the watch can catch a mutant
    if args.watch:
        args.simulator += " --no-assert"
        say("clock gate watch bound, RTL assertions left out")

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
            mutant, case_runs, expect = read_case(patch, watch=bool(args.watch))
        except (OSError, ValueError) as error:
            say(f"FAIL {error}")
            return 1
        if args.watch and not case_runs:
            case_runs = [run.split() for run in args.watch_runs]
        cases[patch] = mutant, case_runs, expect
    out = Path(args.out)
    labels = {label for source in sources
              for label in re.findall(r"(\w+)\s*:\s*assert\s+property", Path(source).read_text())}
    for patch, (_, _, expect) in cases.items():
        if not args.watch and expect not in labels:
            say(f"FAIL {patch.name} expects {expect}, which no assertion of the RTL is named")
            return 1

    # Run the unpatched RTL on every run that a patch names
    runs = sorted({tuple(run) for _, case_runs, _ in cases.values() for run in case_runs})
    say(f"{len(patches)} patches, unpatched RTL first on {len(runs)} runs")
    failures = []
    folder = out / "unpatched"
    prepare(folder, sources, models, bench, defines)
    for run in runs:
        status, text = simulate(args, folder, list(run), period_ns, top)
        fired = sorted(label for label in labels if label in text)
        figures, faults = watch_report(text)
        where = f"unpatched {' '.join(run)}"
        if args.watch and (figures is None or not figures["gates"] or not figures["edges checked in reset"]):
            say(f"{where}: FAIL the watch did not run or checked no gate in reset")
            failures.append(f"{where} without the watch")
        elif bench_passed(status, text) and not fired and not faults:
            watched = (f", watch {figures['gates']} gates, {figures['gate edges checked quiet']} edges checked quiet"
                       if args.watch else "")
            say(f"{where}: BENCH PASS{watched}")
        else:
            say(f"{where}: FAIL (exit {status}, assertions {', '.join(fired) or 'none'}, "
                f"watch faults {len(faults)})")
            failures.extend([f"unpatched RTL on {' '.join(run)}"] + faults[:1])

    # Apply each patch to its own copy and expect its assertion, or the watch, to fail every run it names
    for patch, (mutant, case_runs, expect) in cases.items():
        say(f"{patch.name}: {mutant}")
        folder = out / patch.stem
        copies = prepare(folder, sources, models, bench, defines)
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
            figures, faults = watch_report(text)
            where = f"{patch.name} {' '.join(run)}"
            catcher = "the watch" if args.watch else expect
            if status is None:
                say(f"{where}: FAIL no result within {args.timeout} s")
                failures.append(f"{where} timed out")
            elif args.watch and figures is None:
                say(f"{where}: FAIL the watch did not run (exit {status})")
                failures.append(f"{where} without the watch")
            elif bench_passed(status, text) and not faults:
                missed = "the watch saw nothing" if args.watch else "no assertion fired"
                say(f"{where}: FAIL the patched copy passed, {missed}")
                failures.append(f"{where} passed")
            elif args.watch and faults:
                verdict = "the bench failed too" if "BENCH FAIL" in text else "the bench passed"
                say(f"{where}: caught by the watch, {figures['faults']} faults, {verdict} ({faults[0]})")
            elif args.watch or expect not in fired:
                say(f"{where}: FAIL the copy failed for another reason (exit {status}, "
                    f"assertions {', '.join(fired) or 'none'})")
                failures.append(f"{where} failed without {catcher}")
            else:
                first = next(line.strip() for line in text.splitlines() if expect in line)
                say(f"{where}: caught by {expect} ({first})")

    if failures:
        say(f"FAIL {len(failures)} problems: " + "; ".join(failures))
        return 1
    if args.watch:
        say(f"PASS every one of {len(patches)} patched copies fails on the watch, the unpatched RTL passes")
    else:
        say(f"PASS every one of {len(patches)} patched copies fails on its assertion, the unpatched RTL passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
