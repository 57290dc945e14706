#!/usr/bin/env python3
"""Directed tests of requests that meet, on the RTL or on a patched copy."""

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from dataclasses import dataclass, field
from pathlib import Path

BENCH = "tb/spd_directed_tb.sv"
TOP = "spd_directed_tb"
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Writes of one to each W1C bit of STATUS, and a write to DROPPED, against the hardware event
MEET_CASES = ["done", "mbist_abort", "drop", "dropped"]

# Stops of a sweep around a lane's frame take or the start of its coherence pass: (start, FRAMES)
STOP_WINDOWS = [("take", 1), ("take", 2), ("test_start", 1)]
STOP_KINDS = ["mbist", "abort"]

# Lines of the bench by their first word
LINE_FORMS = {
    "start": re.compile(r"case=(\S+) lanes=(\d+) period_ns=([\d.]+)"),
    "previous": re.compile(r"value=([0-9a-f]{8})"),
    "edges": re.compile(r"event=(-?\d+) request=(-?\d+) access=(-?\d+) commit=(-?\d+) ack=(-?\d+) "
                        r"set=(-?\d+) sets=(\d+)"),
    "result": re.compile(r"returned=([0-9a-f]{8}) after=([0-9a-f]{8})"),
    "lane": re.compile(r"(\d+) take=(-?\d+) test_start=(-?\d+) abort=(-?\d+)"),
    "stream": re.compile(r"start=(-?\d+) frame_pair=(-?\d+)"),
    "sweep": re.compile(r"status=([0-9a-f]{8}) records=(\d+) beats=(\d+) sum=([0-9a-f]{16})"),
    "next": re.compile(r"status=([0-9a-f]{8}) records=(\d+) beats=(\d+) sum=([0-9a-f]{16})"),
    "FAIL": re.compile(r"(.+)"),
    "end": re.compile(r"errors=(\d+)"),
}
REQUIRED = {
    "meet": ["start", "previous", "edges", "result", "end"],
    "sweep": ["start", "lane", "stream", "sweep", "end"],
    "stop": ["start", "lane", "stream", "sweep", "next", "end"],
}
NO_SET = -9999

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(f"directed: {text}", flush=True)


def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    return [str(kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            str(kit / "sg13g2_sram" / "verilog" / f"{SRAM}.v"),
            str(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"),
            str(kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v")]


def rtl_sources(file_list):
    lines = Path(file_list).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.strip().startswith("#")]


def signed(value):
    return f"{value:+d}"


@dataclass
class Result:
    """One run's log, read line by line."""
    name: str
    status: int | None
    lines: dict = field(default_factory=dict)
    failures: list = field(default_factory=list)
    assertions: list = field(default_factory=list)
    broken: list = field(default_factory=list)

    def first(self, kind):
        return self.lines[kind][0] if self.lines.get(kind) else None

    @property
    def passed(self):
        return not (self.failures or self.assertions or self.broken)

    def verdict(self):
        if self.broken:
            return f"BROKEN {self.broken[0]}"
        if self.assertions:
            return f"FAIL assertion {self.assertions[0]}"
        if self.failures:
            return f"FAIL {self.failures[0]}"
        return "pass"


class Copy:
    """The RTL, or a patched copy of it, with its file list, compiled image and logs."""

    def __init__(self, args, name, sources):
        self.args = args
        self.name = name
        self.folder = Path(args.out) / name
        self.sources = sources
        self.labels = sorted({label for source in sources
                              for label in re.findall(r"(\w+)\s*:\s*assert\s+property", Path(source).read_text())})
        self.folder.mkdir(parents=True, exist_ok=True)
        defines = ["-DFUNCTIONAL", f"-DSPD_DIRECTED_LANES={args.lanes}"]
        (self.folder / "files.f").write_text("\n".join([*defines, *kit_models(), *sources, BENCH]) + "\n")
        self.cache = self.folder / "cache"

    def simulate(self, period, name, plusargs, kind):
        """One run of the bench; the log is read and judged line by line."""
        folder = self.folder / period
        folder.mkdir(exist_ok=True)
        log = folder / f"{name}.log"
        command = [*shlex.split(self.args.simulator)]
        if self.args.cache_option:
            command += [self.args.cache_option, str(self.cache)]
        command += ["-f", str(self.folder / "files.f"), "--top", TOP, *plusargs, f"+period_ns={period}"]
        (folder / f"{name}.cmd").write_text(shlex.join(command) + "\n")
        with log.open("w") as output:
            try:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=self.args.timeout).returncode
            except subprocess.TimeoutExpired:
                status = None
        return self.judge(f"{self.name} {period} ns {name}", log, status, kind)

    def judge(self, name, log, status, kind):
        result = Result(name, status)
        if not log.is_file():
            result.broken.append(f"no log {log}")
            return result
        simulator_lines = []
        for line in log.read_text(errors="replace").splitlines():
            if not line.strip():
                continue
            if not line.startswith("directed: "):
                simulator_lines.append(line.strip())
                continue
            word, _, rest = line[len("directed: "):].partition(" ")
            form = LINE_FORMS.get(word)
            found = form.fullmatch(rest) if form else None
            if not found:
                result.broken.append(f"unparsed line in {log}: {line.strip()}")
                continue
            result.lines.setdefault(word, []).append(found.groups())
            if word == "FAIL":
                result.failures.append(rest)

        # The simulator's own lines count only as reports of the RTL's assertions, found by their labels
        for line in simulator_lines:
            for label in self.labels:
                named = re.search(r"([\w.\[\]]*\b" + label + r")\b", line)
                if named and named.group(1) not in result.assertions:
                    result.assertions.append(named.group(1))
        if simulator_lines and not result.assertions:
            result.broken.append(f"unparsed line in {log}: {simulator_lines[0]}")
        if status is None:
            result.broken.append(f"time-out after {self.args.timeout} s, see {log}")
        elif status != 0 and not result.assertions and not result.failures:
            result.broken.append(f"exit {status} with no report, see {log}")
        for word in REQUIRED[kind]:
            if word not in result.lines:
                result.broken.append(f"no '{word}' line in {log}")
        if "end" in result.lines and int(result.first("end")[0]) != len(result.failures):
            result.broken.append(f"the end line counts {result.first('end')[0]} errors, the log "
                                 f"{len(result.failures)}, in {log}")
        return result


def run_all(pool, jobs):
    """Run every (label, function) job in the pool and return the results by label."""
    futures = {label: pool.submit(function) for label, function in jobs}
    return {label: future.result() for label, future in futures.items()}


def run_one(pool, function):
    return pool.submit(function).result()


def meet_line(result):
    edges = [int(value) for value in result.first("edges")] if result.first("edges") else None
    returned, after = result.first("result") if result.first("result") else ("-", "-")
    if not edges:
        return result.verdict()
    event, _, access, commit, _, set_at, _ = edges
    if set_at == NO_SET:
        where = "no set"
    elif set_at <= access:
        where = f"set at access{signed(set_at - access)}"
    else:
        where = f"set at commit{signed(set_at - commit)}"
    return f"event {signed(event)}, {where}, returned {returned}, left {after}: {result.verdict()}"


class Checks:
    """Failures of the design, and faults of the test itself, over all runs."""

    def __init__(self):
        self.failures = []
        self.broken = []
        self.runs = 0
        self.lock = threading.Lock()

    def take(self, result):
        with self.lock:
            self.runs += 1
        if result.broken:
            self.broken.append(f"{result.name}: {result.broken[0]}")
        for label in result.assertions:
            self.failures.append(f"{result.name}: assertion {label}")
        for text in result.failures:
            self.failures.append(f"{result.name}: {text}")


def meet_case(copy, pool, checks, period, case, records):
    """A write to one register in each cycle around its hardware event."""
    plus = [f"+case={case}"] + ([f"+records={records}"] if case == "done" else [])

    # Find the request and acknowledge edges with the event at the anchor
    first = run_one(pool, lambda: copy.simulate(period, f"{case}_event+0", [*plus, "+position=0"], "meet"))
    checks.take(first)
    say(f"{period} ns {case} {meet_line(first)}")
    if not first.first("edges"):
        checks.broken.append(f"{copy.name} {period} ns {case}: the first run gave no edges")
        return
    _, request, access, commit, ack, _, _ = map(int, first.first("edges"))
    positions = [position for position in range(request - 3, ack + 4) if position != 0]

    # Move the event one edge at a time from before the request to after the acknowledge
    def one(position):
        result = copy.simulate(period, f"{case}_event{signed(position)}", [*plus, f"+position={position}"], "meet")
        say(f"{period} ns {case} {meet_line(result)}")
        return result

    results = {0: first, **run_all(pool, [(position, lambda p=position: one(p)) for position in positions])}
    offsets = set()
    lost = []
    for position, result in sorted(results.items()):
        if result is not first:
            checks.take(result)
        if not result.first("edges"):
            continue
        event, _, run_access, run_commit, _, set_at, _ = map(int, result.first("edges"))
        if event != position:
            checks.broken.append(f"{result.name}: the event fell at edge {event}, not {position}")
        if (run_access, run_commit) != (access, commit):
            checks.broken.append(f"{result.name}: access and commit at {run_access} and {run_commit}, "
                                 f"not {access} and {commit} as in the first run")
        if set_at != NO_SET:
            offsets.add(set_at - access)
        if not result.passed:
            lost.append(position)

    # The hardware set must fall in every cycle from before the access to after the commit
    need = range(-1, commit - access + 2)
    missing = [offset for offset in need if offset not in offsets]
    covered = f"set from access{signed(min(offsets))} to access{signed(max(offsets))}" if offsets else "no set seen"
    if missing:
        checks.broken.append(f"{copy.name} {period} ns {case}: the window misses the set at access"
                             f"{', access'.join(signed(offset) for offset in missing)} ({covered})")
    verdict = ("NOT COVERED" if missing
               else f"FAIL at event {', '.join(map(signed, lost))}" if lost else "PASS")
    say(f"summary {period} ns {case}: {len(results)} positions, event {signed(min(results))} to "
        f"{signed(max(results))}, request {signed(request)}, access {signed(access)}, commit {signed(commit)}, "
        f"ack {signed(ack)}, {covered}: {verdict}")


def lane_figures(result):
    """Take, test start and abort edges by lane."""
    return {int(lane): (int(take), int(test_start), int(abort))
            for lane, take, test_start, abort in result.lines["lane"]}


def compare_next(result, reference_records):
    """The sweep after a stop must give the reference sweep's records."""
    if result.first("next") and result.first("next")[1:] != reference_records:
        result.failures.append(f"the sweep after the stop gave records, beats and sum {result.first('next')[1:]}, "
                               f"not {reference_records} as the reference sweep")


def stop_case(copy, pool, checks, period, window, frames, kind, reference):
    """A stop by ABORT or a rise of mbist_en in each cycle of a window around a lane's start."""
    args = copy.args
    label = f"{kind} at {window}, FRAMES={frames}"
    if not (reference.lines.get("lane") and reference.first("stream") and reference.first("sweep")):
        checks.broken.append(f"{copy.name} {period} ns {label}: no reference sweep to place the stop by")
        return
    index = 0 if window == "take" else 1
    starts = {lane: figures[index] for lane, figures in lane_figures(reference).items()}
    reference_pair = int(reference.first("stream")[1])
    reference_records = reference.first("sweep")[1:]

    # Stop at a fixed edge past the window with the stream unmoved, to learn where the stop reaches the lanes
    stop_edge = max(starts.values()) + args.window + 8
    plus = ["+case=sweep", f"+frames={frames}", f"+stop={kind}", f"+stop_edge={stop_edge}"]
    name = f"{window}{frames}_{kind}"
    first = run_one(pool, lambda: copy.simulate(period, f"{name}_delay0", [*plus, "+stream_delay=0"], "stop"))
    compare_next(first, reference_records)
    checks.take(first)
    if not first.lines.get("lane"):
        checks.broken.append(f"{copy.name} {period} ns {label}: the first run gave no lane figures")
        say(f"{period} ns {label}: {first.verdict()}")
        return
    aborts = {lane: figures[2] for lane, figures in lane_figures(first).items()}
    say(f"{period} ns {label}: stop at edge {stop_edge} reaches the lanes at edge {aborts[0]}, "
        f"{window} at edge {starts[0]} unmoved: {first.verdict()}")

    # Move the stream so that the stop meets each offset in turn
    def one(offset):
        delay = aborts[0] - starts[0] - offset
        result = copy.simulate(period, f"{name}_delay{delay}", [*plus, f"+stream_delay={delay}"], "stop")
        return offset, delay, result

    runs = run_all(pool, [(offset, lambda o=offset: one(o)) for offset in range(-args.window, args.window + 1)])
    hit = {lane: set() for lane in starts}
    failed = []
    for offset, (_, delay, result) in sorted(runs.items()):
        compare_next(result, reference_records)
        checks.take(result)
        reached = []
        if result.lines.get("lane") and result.first("stream"):
            shift = int(result.first("stream")[1]) - reference_pair
            for lane, (take, test_start, abort) in lane_figures(result).items():
                expected = starts[lane] + shift
                seen = take if window == "take" else test_start
                if seen >= 0 and seen != expected:
                    checks.broken.append(f"{result.name}: lane {lane} {window} at edge {seen}, not {expected}")
                hit[lane].add(abort - expected)
                reached.append(f"lane {lane} abort at {window}{signed(abort - expected)}")
                if abort - expected != offset:
                    checks.broken.append(f"{result.name}: lane {lane} abort at {window}{signed(abort - expected)}, "
                                         f"not {signed(offset)}")
        if not result.passed:
            failed.append(offset)
        say(f"{period} ns {label} delay {delay}: {', '.join(reached) or 'no lane figures'}: {result.verdict()}")

    missing = {lane: [offset for offset in range(-args.window, args.window + 1) if offset not in offsets]
               for lane, offsets in hit.items()}
    for lane, offsets in missing.items():
        if offsets:
            checks.broken.append(f"{copy.name} {period} ns {label}: lane {lane} never saw the abort at "
                                 f"{window}{', '.join(map(signed, offsets))}")
    verdict = ("NOT COVERED" if any(missing.values())
               else f"FAIL at {window}{', '.join(map(signed, failed))}" if failed else "PASS")
    seen = ", ".join(f"lane {lane} from {window}{signed(min(offsets))} to {window}{signed(max(offsets))}"
                     if offsets else f"lane {lane} never" for lane, offsets in sorted(hit.items()))
    say(f"summary {period} ns {label}: {len(runs)} positions, abort seen in {seen}: {verdict}")


def run_copy(copy, pool, groups):
    """Every case and position on one copy. The first run compiles the copy, every later run reuses it."""
    args = copy.args
    checks = Checks()
    periods = args.periods

    # Compile with the first reference sweep
    say(f"{copy.name}: compiling {len(copy.sources)} sources with the bench, {args.lanes} lane(s)")
    started = time.monotonic()
    references = {}
    references[(periods[0], 1)] = copy.simulate(periods[0], "sweep_frames1", ["+case=sweep", "+frames=1"], "sweep")
    say(f"{copy.name}: first run in {time.monotonic() - started:.0f} s: {references[(periods[0], 1)].verdict()}")
    if references[(periods[0], 1)].broken:
        checks.take(references[(periods[0], 1)])
        return checks

    # Reference sweeps, which the stops are placed by and compared with
    others = [(period, frames) for period in periods for frames in sorted({1, *(f for _, f in STOP_WINDOWS)})
              if (period, frames) != (periods[0], 1)]
    references.update(run_all(pool, [(key, lambda k=key: copy.simulate(
        k[0], f"sweep_frames{k[1]}", ["+case=sweep", f"+frames={k[1]}"], "sweep")) for key in others]))
    for (period, frames), result in sorted(references.items()):
        checks.take(result)
        figures = lane_figures(result) if result.lines.get("lane") else {}
        records = int(result.first("sweep")[1]) if result.first("sweep") else 0
        text = ", ".join(f"lane {lane} take {take} test_start {test_start}"
                         for lane, (take, test_start, _) in figures.items())
        pair = result.first("stream")[1] if result.first("stream") else "-"
        say(f"{period} ns reference sweep, FRAMES={frames}: {text}, pair {pair}, {records} records: {result.verdict()}")
        if records == 0 or any(take < 0 or test_start < 0 for take, test_start, _ in figures.values()):
            checks.broken.append(f"{result.name}: the reference sweep gave no record, take or test start")

    # Cases of the chosen groups at every period
    jobs = []
    for period in periods:
        reference = references[(period, 1)]
        records = int(reference.first("sweep")[1]) if reference.first("sweep") else 0
        if "meet" in groups:
            for case in MEET_CASES:
                jobs.append(lambda p=period, c=case, r=records: meet_case(copy, pool, checks, p, c, r))
        if "stop" in groups:
            for window, frames in STOP_WINDOWS:
                for kind in STOP_KINDS:
                    jobs.append(lambda p=period, w=window, f=frames, k=kind: stop_case(
                        copy, pool, checks, p, w, f, k, references[(p, f)]))

    # Every case at once. Their runs all go through the pool, so no more than --jobs simulations run.
    with concurrent.futures.ThreadPoolExecutor(len(jobs)) as cases:
        for future in [cases.submit(job) for job in jobs]:
            future.result()
    images = {path.stem for path in copy.cache.iterdir()} if copy.cache.is_dir() else set()
    compiled = f"{len(images)} compiled image(s) in {copy.cache}" if images else "no compiled image kept"
    say(f"{copy.name}: {checks.runs} runs in {time.monotonic() - started:.0f} s, {compiled}")
    return checks


def patched_copy(args, sources):
    folder = Path(args.out) / "patched"
    (folder / "rtl").mkdir(parents=True)
    copies = []
    for source in sources:
        copy = folder / "rtl" / Path(source).name
        shutil.copyfile(source, copy)
        copies.append(str(copy))
    applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", str(folder),
                              "-i", str(Path(args.patch).resolve())], capture_output=True, text=True)
    changed = [copy for copy, source in zip(copies, sources) if Path(copy).read_bytes() != Path(source).read_bytes()]
    if applied.returncode != 0 or not changed:
        print(applied.stdout + applied.stderr, end="", flush=True)
        return None
    say(f"{Path(args.patch).name} changes {', '.join(Path(copy).name for copy in changed)}")
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--cache-option", default="", help="simulator option, followed by a folder, that keeps "
                        "the compiled copy for the later runs")
    parser.add_argument("--file-list", default="rtl/files.f")
    parser.add_argument("--lanes", type=int, choices=[1, 2], required=True)
    parser.add_argument("--patch", help="patch of the RTL whose copy must fail the tests")
    parser.add_argument("--expect", help="text that a failure of the patched copy must hold")
    parser.add_argument("--groups", default="meet,stop", help="meet (W1C writes), stop (ABORT and mbist_en), or both")
    parser.add_argument("--periods", default="6.66,7.52", help="core clock periods in ns")
    parser.add_argument("--window", type=int, default=6, help="cycles each side of a lane's start")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.periods = args.periods.split(",")
    groups = set(args.groups.split(","))
    if not groups or groups - {"meet", "stop"}:
        say(f"FAIL unknown group in {args.groups}")
        return 1

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    sources = rtl_sources(args.file_list)
    for path in [*kit_models(), *sources, BENCH, *([args.patch] if args.patch else [])]:
        if not Path(path).is_file():
            say(f"FAIL {path} is missing")
            return 1

    started = time.monotonic()
    if args.patch:
        copies = patched_copy(args, sources)
        if copies is None:
            say(f"FAIL {args.patch} does not apply")
            return 1
        copy = Copy(args, "patched", copies)
    else:
        copy = Copy(args, "rtl", sources)
    say(f"{copy.name}: groups {', '.join(sorted(groups))} at {' and '.join(args.periods)} ns, {args.jobs} runs "
        f"at a time, logs in {copy.folder}")
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        checks = run_copy(copy, pool, groups)
    minutes = (time.monotonic() - started) / 60.0

    for text in checks.broken[:20]:
        say(f"BROKEN {text}")
    for text in checks.failures[:20]:
        say(f"FAIL {text}")
    if checks.broken:
        say(f"FAIL {len(checks.broken)} faults of the test itself in {checks.runs} runs ({minutes:.1f} min)")
        return 1
    if not args.patch:
        if checks.failures:
            say(f"FAIL {len(checks.failures)} failures in {checks.runs} runs ({minutes:.1f} min)")
            return 1
        say(f"PASS {checks.runs} runs, every window covered ({minutes:.1f} min)")
        return 0

    # A patched copy must fail, and with the expected text where one is given
    if not checks.failures:
        say(f"FAIL the patched copy passed all {checks.runs} runs ({minutes:.1f} min)")
        return 1
    if args.expect and not any(args.expect in text for text in checks.failures):
        say(f"FAIL the patched copy failed, but no failure holds '{args.expect}'")
        return 1
    say(f"patched copy: FAILED the tests as expected, {len(checks.failures)} failures in {checks.runs} runs, every "
        f"window covered ({minutes:.1f} min)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
