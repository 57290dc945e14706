#!/usr/bin/env python3
"""Flop clock edges that the clock gates remove, by unit."""

import argparse
import concurrent.futures
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import FLOP_CELLS, UNITS, Refused, rst_table, unit_of  # noqa: E402

FLOP = re.compile(FLOP_CELLS)
STATEMENT = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
INPUT = re.compile(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", re.M)
VALUES = (b"0", b"1", b"x", b"z", b"X", b"Z")
BLOCK = 1 << 25


def say(text):
    print(f"clock_edges: {text}", flush=True)


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(netlist):
    """Input ports, the driver of every net, and the flops with their cells and clock nets."""
    text = Path(netlist).read_text()
    ports = set(INPUT.findall(text))
    drivers = {}
    flops = {}
    for cell, name, body in STATEMENT.findall(text):
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        name = net_name(name)
        for output in ("X", "Y", "GCLK"):
            if output in pins:
                drivers[pins[output]] = (cell, name, pins)
        if FLOP.match(cell):
            if "CLK" not in pins:
                raise Refused(f"flop {name} has no clock net in {netlist}")
            flops[name] = (cell, pins["CLK"])
    if not ports or not flops:
        raise Refused(f"{netlist} holds no input port or no flop")
    return ports, drivers, flops


def clock_sources(net, ports, drivers, selects=None):
    """Ports a clock net comes from, the muxes on the way and whether a clock gate is on the way.

    Without selects, every mux input is followed.
    """
    pending = [net]
    seen = []
    muxes = set()
    gated = False
    while pending:
        net = pending.pop()
        seen.append(net)
        if net in ports:
            continue
        if net not in drivers:
            raise Refused(f"clock net {net} has no driver and is no input port")
        cell, name, pins = drivers[net]
        family = re.match(r"sg13g2_([a-z]+\d?)", cell).group(1)
        if family in ("buf", "inv"):
            pending.append(pins["A"])
        elif family in ("slgcp", "lgcp"):
            gated = True
            pending.append(pins["CLK"])
        elif family == "mux2":
            muxes.add(name)
            if selects is None:
                pending += [pins["A0"], pins["A1"]]
            else:
                pending.append(pins["A1"] if selects[name] == b"1" else pins["A0"])
        else:
            raise Refused(f"clock net {net} is driven by {name} ({cell}), which the trace does not pass")
    return [net for net in seen if net in ports], muxes, gated


def read_header(vcd, flops, muxes, ports, dut_scope, window_end):
    """Identifier codes of the input ports, the window's end marker, every flop's CLK pin and the mux selects."""
    stack = []
    end_code = None
    port_codes = {}
    clock_pins = {}
    select_codes = {}
    dut = dut_scope.split(".")
    for raw in vcd:
        line = raw.decode(errors="replace").strip()
        if line.startswith("$enddefinitions"):
            break
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "$scope":
            stack.append(tokens[2])
        elif tokens[0] == "$upscope":
            stack.pop()
        elif tokens[0] == "$var":
            code, name = tokens[3], tokens[4]
            inside = len(stack) == len(dut) + 1 and stack[:-1] == dut
            if stack == dut and name in ports:
                port_codes[name] = code
            elif len(stack) == 1 and name == window_end:
                end_code = code
            elif inside and name == "CLK" and stack[-1] in flops:
                clock_pins[stack[-1]] = code
            elif inside and name == "S" and stack[-1] in muxes:
                select_codes[stack[-1]] = code
    else:
        raise Refused("the dump ends inside its header")
    if end_code is None:
        raise Refused(f"the dump holds no {window_end} marker, so the window's end is unknown")
    for kind, found, wanted in (("flops have no CLK pin", clock_pins, flops), ("muxes have no select", select_codes,
                                muxes), ("ports are missing", port_codes, ports)):
        missing = sorted(set(wanted) - set(found))
        if missing:
            raise Refused(f"{len(missing)} {kind} in the dump, such as {missing[0]}")
    return end_code, port_codes, clock_pins, select_codes


def line_start(vcd, offset):
    if offset == 0:
        return 0
    vcd.seek(offset - 1)
    vcd.readline()
    return vcd.tell()


def tally_range(path, begin, end, wanted, marker):
    """Tally of the wanted value lines that start in [begin, end), up to the marker line if it is there."""
    tally = Counter()
    last_time = None
    with open(path, "rb") as vcd:
        begin, end = line_start(vcd, begin), line_start(vcd, end)
        vcd.seek(begin)
        while vcd.tell() < end:
            block = vcd.read(min(BLOCK, end - vcd.tell()))
            if not block.endswith(b"\n"):
                block += vcd.readline()

            # Cut the block at the marker; a newline ahead lets a marker on its first line be found
            position = (b"\n" + block).find(marker)
            if position >= 0:
                block = block[:position]
            text = b"\n" + block
            stamp = text.rfind(b"\n#")
            if stamp >= 0:
                last_time = int(text[stamp + 2:text.index(b"\n", stamp + 1)])
            tally.update(filter(wanted.__contains__, block.split(b"\n")))
            if position >= 0:
                return tally, last_time, True
    return tally, last_time, False


def count_edges(path, vcd, codes, end_code, workers):
    """Initial value and rising edges of each code, up to the window's end marker.

    Value lines are tallied in blocks, in parallel over parts of the file, rather than followed one by one,
    because a workload dump holds several hundred million lines. A net that changes only between 0 and 1
    rises once per 1 line, and the tallies of its 0 and 1 lines show whether it did.
    """
    start = None
    initial = {}
    for raw in vcd:
        line = raw.strip()
        if line.startswith(b"#"):
            start = int(line[1:])
        elif line.startswith(b"$end"):
            break
        elif line[:1] in VALUES:
            initial[line[1:]] = line[:1]
    if start is None:
        raise Refused("the dump has no initial values")

    # Tally the value lines of the wanted nets in parts of the file
    keys = [code.encode() for code in codes]
    wanted = {value + key for key in keys for value in VALUES}
    marker = b"\n1" + end_code.encode() + b"\n"
    first_byte = vcd.tell()
    size = os.path.getsize(path)
    bounds = [first_byte + (size - first_byte) * part // workers for part in range(workers + 1)]
    with concurrent.futures.ProcessPoolExecutor(workers) as pool:
        parts = list(pool.map(tally_range, [path] * workers, bounds[:-1], bounds[1:], [wanted] * workers,
                              [marker] * workers))
    tally = Counter()
    end = start
    reached = False
    for part_tally, last_time, found in parts:
        tally.update(part_tally)
        end = last_time if last_time is not None else end
        if found:
            reached = True
            break
    if not reached:
        raise Refused("the dump ends before its window's end marker rises")

    # Check that each net alternates, then take its 1 lines as rises
    edges = {}
    for code, key in zip(codes, keys):
        ones, zeros = tally[b"1" + key], tally[b"0" + key]
        odd = sum(tally[value + key] for value in VALUES[2:])
        first = initial.get(key)
        if odd or first not in (b"0", b"1"):
            start_value = first.decode() if first else "nothing"
            raise Refused(f"net {code} starts at {start_value} and goes unknown {odd} times in the window")
        if first == b"0" and ones - zeros not in (0, 1) or first == b"1" and zeros - ones not in (0, 1):
            raise Refused(f"net {code} starts at {first.decode()} and has {ones} 1 lines and {zeros} 0 lines, "
                          "so it does not alternate")
        edges[code] = (first, ones, ones + zeros)
    return edges, start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd", help="gate-level activity of the workload run")
    parser.add_argument("--top", default="spd", help="block name")
    parser.add_argument("--netlist", help="the netlist that was simulated; by default TOP_netlist.v beside the dump")
    parser.add_argument("--dut-scope", default="power_tb_top.bench.dut")
    parser.add_argument("--window-end", default="window_end")
    parser.add_argument("--label", default="workload run")
    parser.add_argument("--workers", type=int, default=4, help="processes that read parts of the dump")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    netlist = args.netlist or str(Path(args.vcd).parent / f"{args.top}_netlist.v")
    try:
        say(f"reading {netlist}")
        ports, drivers, flops = read_netlist(netlist)
        units = {name: unit_of(name, cell) for name, (cell, _) in flops.items()}
        muxes = set()
        roots = set()
        for _, clock_net in flops.values():
            found, passed, _ = clock_sources(clock_net, ports, drivers)
            roots.update(found)
            muxes |= passed
        say(f"{len(flops)} flops, clocked from {', '.join(sorted(roots))} through {len(muxes)} clock mux(es)")

        say(f"reading the header of {args.vcd}")
        with open(args.vcd, "rb") as vcd:
            end_code, port_codes, clock_pins, select_codes = read_header(vcd, flops, muxes, roots, args.dut_scope,
                                                                         args.window_end)
            codes = sorted(set(clock_pins.values()) | set(port_codes.values()) | set(select_codes.values()))
            say(f"counting rising edges of {len(codes)} nets with {args.workers} workers")
            edges, start, end = count_edges(args.vcd, vcd, codes, end_code, args.workers)

        # Hold each mux to the input its select keeps through the window
        selects = {}
        for mux, code in select_codes.items():
            first, _, changes = edges[code]
            if changes:
                raise Refused(f"the select of clock mux {mux} changes {changes} times in the window")
            selects[mux] = first
            say(f"clock mux {mux} holds its select at {first.decode()}")
        root_of = {}
        ungated = set()
        for name, (_, clock_net) in flops.items():
            found, _, gated = clock_sources(clock_net, ports, drivers, selects)
            if len(found) != 1:
                raise Refused(f"flop {name} traces to {len(found)} ports")
            root_of[name] = found[0]
            if not gated:
                ungated.add(name)
    except (Refused, OSError, ValueError, KeyError) as error:
        say(f"FAIL {error}")
        return 1

    port_edges = {port: edges[code][1] for port, code in port_codes.items()}
    window = f"{start / 1e3:.1f} to {end / 1e3:.1f} ns"
    say(f"window {window}, rising edges: " + ", ".join(f"{port} {count}" for port, count in sorted(port_edges.items())))
    if not all(port_edges[root] for root in root_of.values()):
        say("FAIL a clock port that flops take never rises in the window")
        return 1
    faster = [name for name, code in clock_pins.items() if edges[code][1] > port_edges[root_of[name]]]
    if faster:
        say(f"FAIL {len(faster)} flops see more edges than their clock port, such as {faster[0]}")
        return 1

    # Sum the edges of each unit's flops against their ports' edges
    count = defaultdict(int)
    seen = defaultdict(int)
    possible = defaultdict(int)
    never = defaultdict(int)
    direct = defaultdict(int)
    domains = defaultdict(set)
    for name, code in clock_pins.items():
        unit = units[name]
        flop_edges, port = edges[code][1], port_edges[root_of[name]]
        for group in (unit, "all flops"):
            count[group] += 1
            seen[group] += flop_edges
            possible[group] += port
            never[group] += flop_edges == 0
            direct[group] += name in ungated
            domains[group].add(root_of[name])

    lines = []
    for group in UNITS + ["all flops"]:
        if count[group]:
            share = seen[group] / possible[group]
            lines.append([group, " ".join(sorted(domains[group])), count[group], f"{100.0 * share:.1f}",
                          f"{100.0 * (1.0 - share):.1f}", direct[group], never[group]])
    table = rst_table(["unit", "clock", "flops", "edges seen %", "edges removed %", "no gate", "no edge"], lines)
    report = (f"Flop clock edges in the {args.label}, from {window} ("
              + ", ".join(f"{count} rising edges of {port}" for port, count in sorted(port_edges.items()))
              + f")\n\n{table}\n")
    print(report, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(report)
        say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
