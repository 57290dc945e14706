#!/usr/bin/env python3
"""Scan shift through every chain of a block."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[123])_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SPARE_PREFIX = "spare_"
# Pattern bits that must arrive behind the chain's length
TAIL_BITS = 96
HARNESS = "tests/scan_shift/scan_shift_tb.sv"
HARNESS_DUT = re.compile(r"^(\s*)\w+(\s+dut\s*\(\.\*\)\s*;)", re.M)


def say(text):
    print(f"scan-shift: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def pin_directions(lef_files):
    """Output pins of each cell, from the LEF views."""
    outputs = defaultdict(set)
    for lef in lef_files:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    """Instances (master, pins) and assigned aliases of a flat gate-level netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    name = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|" + SRAM + r")\s+" + name + r"\s*\((.*?)\);", text, re.M | re.S):
        master, inst, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + name + r"?\s*\)", body):
            if net:
                pins[pin] = net.strip()
        instances[inst] = (master, pins)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+" + name + r"\s*=\s*" + name + r"\s*;", text, re.M):
        aliases[left.strip()] = right.strip()
    return instances, aliases


def trace_chains(instances, aliases, outputs):
    """Follow scan_in[i] through the scan data pins to scan_out[i]: flop order and polarity of each chain,
    and what breaks a chain or leaves a scan flop off every chain."""
    loads = defaultdict(list)
    for inst, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs.get(master, ()):
                loads[net].append((inst, pin))
    port_of = defaultdict(list)
    for port, net in aliases.items():
        port_of[net].append(port)

    def successors(net, inverted, seen_nets):
        """Scan data pins and scan_out ports reached from a net through buffers and inverters."""
        found = []
        if net in seen_nets:
            return found
        seen_nets.add(net)
        for port in port_of.get(net, []) + ([net] if net.startswith("scan_out[") else []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted))
        for inst, pin in loads.get(net, []):
            master, pins = instances[inst]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", inst, inverted))
            elif PASS_THROUGH.match(master):
                flip = master.startswith("sg13g2_inv")
                for out_pin in outputs[master]:
                    if out_pin in pins:
                        found += successors(pins[out_pin], inverted ^ flip, seen_nets)
        return found

    chains = []
    problems = []
    on_chain = {}
    for chain in range(CHAINS):
        order = []
        net, inverted = f"scan_in[{chain}]", False
        while True:
            found = successors(net, inverted, set())
            ends = [item for item in found if item[0] == "port"]
            flops = [item for item in found if item[0] == "flop"]
            wanted = [item for item in ends if item[1] == f"scan_out[{chain}]"]
            if len(flops) > 1:
                problems.append(f"chain {chain}: {net} feeds {len(flops)} scan data pins "
                                f"({', '.join(item[1] for item in flops[:3])})")
            elif not flops and not wanted:
                problems.append(f"chain {chain}: ends after {len(order)} flops at {net}, which reaches no "
                                f"scan_out[{chain}]" + (f" but {ends[0][1]}" if ends else ""))
            elif flops and flops[0][1] in on_chain:
                problems.append(f"chain {chain}: {flops[0][1]} is already on chain {on_chain[flops[0][1]]}")
            elif flops:
                _, inst, inverted = flops[0]
                on_chain[inst] = chain
                order.append(inst)
                pins = instances[inst][1]
                net = pins.get("Q")
                if net is None and "Q_N" in pins:
                    net, inverted = pins["Q_N"], not inverted
                if net is not None:
                    continue
                problems.append(f"chain {chain}: {inst} drives nothing")
            chains.append((order, wanted[0][2] if wanted and not flops else inverted))
            break
    # Spare flops stay off the chains with their scan pins tied low, as the spare plan has them, until a
    # change stitches one in
    spares = [inst for inst, (master, _) in instances.items()
              if SCAN_FLOP.match(master) and inst not in on_chain and inst.startswith(SPARE_PREFIX)]
    missing = [inst for inst, (master, _) in instances.items()
               if SCAN_FLOP.match(master) and inst not in on_chain and not inst.startswith(SPARE_PREFIX)]
    if spares:
        say(f"{len(spares)} spare flops are off the chains, as the spare plan has them")
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, for example {missing[0]}")
    return chains, problems


def main():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
    refs = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist under test")
    parser.add_argument("--top", default="spd", help="block name, the netlist's top module")
    parser.add_argument("--reference", help="stitched netlist whose chains the netlist must keep")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--netlist-options", default="", help="simulator options for a gate-level netlist")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lefs = [platform / "lef/sg13g2_stdcell.lef", platform / f"lef/{SRAM}.lef"]
    models = [refs / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              refs / f"sg13g2_sram/verilog/{SRAM}.v",
              refs / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              refs / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
    inputs = [Path(args.netlist), Path(HARNESS)] + lefs + models + ([Path(args.reference)] if args.reference else [])
    for path in inputs:
        if not path.is_file():
            fail(f"{path} is missing")
    outputs = pin_directions(lefs)

    # Trace the chains of the netlist
    say(f"tracing {CHAINS} chains in {args.netlist}")
    instances, aliases = read_netlist(args.netlist)
    chains, problems = trace_chains(instances, aliases, outputs)
    flops = sum(len(order) for order, _ in chains)
    say(f"{flops} scan flops on the chains, lengths {' '.join(str(len(order)) for order, _ in chains)}")
    with open(out / "chains.txt", "w") as record:
        for chain, (order, inverted) in enumerate(chains):
            record.write(f"chain {chain} length {len(order)} inverted {int(inverted)}: {' '.join(order)}\n")
    for problem in problems:
        say(f"FAIL {problem}")

    # Compare with the chains as stitched
    expected = [len(order) for order, _ in chains]
    if args.reference and Path(args.reference).resolve() != Path(args.netlist).resolve():
        say(f"comparing with the stitched chains of {args.reference}")
        reference, reference_problems = trace_chains(*read_netlist(args.reference), outputs)
        if reference_problems:
            fail(f"the stitched netlist has broken chains: {reference_problems[0]}")
        expected = [len(order) for order, _ in reference]
        for chain, ((order, _), (stitched, _)) in enumerate(zip(chains, reference)):
            if order != stitched:
                first = next((k for k, (a, b) in enumerate(zip(order, stitched)) if a != b),
                             min(len(order), len(stitched)))
                problems.append(f"chain {chain}: {len(order)} flops where {len(stitched)} were stitched, "
                                f"first difference at link {first}")
                say(f"FAIL {problems[-1]}")
    else:
        say("no separate stitched netlist, so the traced lengths are the expected ones")

    # Shift a random pattern through all chains at once
    cycles = max(expected) + TAIL_BITS
    say(f"shifting {cycles} bits through each chain")
    harness = out / "scan_shift_tb.sv"
    text, count = HARNESS_DUT.subn(rf"\g<1>{args.top}\g<2>", Path(HARNESS).read_text())
    if count != 1:
        fail(f"{HARNESS} holds {count} block instances, expected one")
    harness.write_text(text)
    list_file = out / "files.f"
    list_file.write_text("\n".join(["-DFUNCTIONAL"] + [str(path) for path in models]
                                   + [args.netlist, str(harness)]) + "\n")
    command = (shlex.split(args.simulator) + shlex.split(args.netlist_options)
               + ["-f", str(list_file), "--top", "scan_shift_tb", f"+cycles={cycles}", f"+seed={args.seed}"])
    log = out / "scan_shift.log"
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            fail(f"the shift simulation timed out, see {log}")
    text = log.read_text(errors="replace")
    if code != 0:
        fail(f"the shift simulation failed (exit {code}), see {log}")
    sent = dict(re.findall(r"^scan-shift: chain (\d) in ([01]+)$", text, re.M))
    seen = dict(re.findall(r"^scan-shift: chain (\d) out ([01xz]+)$", text, re.M))

    # Find where each chain's pattern arrives
    misses = 0
    for chain in range(CHAINS):
        bits_in, bits_out = sent.get(str(chain), ""), seen.get(str(chain), "")
        if len(bits_in) != cycles or len(bits_out) != cycles:
            fail(f"chain {chain}: the simulation gave {len(bits_in)} and {len(bits_out)} of {cycles} bits, see {log}")
        inverted = chains[chain][1]
        wanted = "".join("10"[int(bit)] if inverted else bit for bit in bits_in)
        arrival = next((delay for delay in range(cycles - TAIL_BITS + 1)
                        if bits_out[delay:] == wanted[:cycles - delay]), None)
        good = arrival == expected[chain]
        misses += not good
        found = f"after {arrival} cycles" if arrival is not None else "never"
        say(f"chain {chain}: length {expected[chain]}, pattern arrives {found}: {'PASS' if good else 'FAIL'}")
    if misses or problems:
        fail(f"{misses} of {CHAINS} chains do not shift as expected, {len(problems)} faults in the netlist")
    say("PASS")


if __name__ == "__main__":
    main()
