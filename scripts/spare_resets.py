#!/usr/bin/env python3
"""Reset source of every spare flop in a routed DEF."""

import argparse
import collections
import re
import sys


def say(text):
    print(f"spare-resets: {text}", flush=True)


def write_bad(text, path):
    """Move the first spare flop's reset pin onto the net of a tie-high cell."""
    flop = re.search(r"\(\s*(spare_\S+)\s+RESET_B\s*\)", text)
    nets = text.index("\nNETS ")
    tie = re.compile(r"\n\s*- (\S+)[^;\n]*?\(\s*\S+\s+L_HI\s*\)").search(text, nets)
    if not flop or not tie:
        say("FAIL found no spare flop or no tie-high net to build the bad copy from")
        return 1
    pin = flop.group(0)
    text = text.replace(pin, "", 1)
    end = text.index("\n", text.index(f"- {tie.group(1)} ", nets))
    text = text[:end] + f" {pin}" + text[end:]
    open(path, "w").write(text)
    say(f"wrote {path}: {flop.group(1)} takes its reset from net {tie.group(1)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--stage", default="u_rst_sync_core.stage2",
                        help="name prefix of the core reset synchronizer's output flop")
    parser.add_argument("--write-bad", metavar="FILE",
                        help="write a copy with the first spare flop's reset on a tie-high net, for the self-test")
    args = parser.parse_args()

    text = open(args.def_file).read()
    if args.write_bad:
        return write_bad(text, args.write_bad)
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS "):text.index("END NETS")]
    except ValueError:
        say(f"FAIL {args.def_file} has no COMPONENTS or NETS section")
        return 1
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))

    # Map every pin to its net and every net to its pins
    pin_net = {}
    net_pins = {}
    for block in nets.split(";"):
        name = re.search(r"-\s+(\S+)", block)
        if not name:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)
        net_pins[name.group(1)] = pins
        for pin in pins:
            pin_net[pin] = name.group(1)

    def driver(net):
        for inst, pin in net_pins[net]:
            if inst == "PIN" or pin in ("X", "Y", "Q", "L_HI", "L_LO", "GCLK"):
                return inst, pin
        return None, None

    # Find the core reset: the bypass multiplexer after the synchronizer's output flop
    stage = [inst for inst in masters if inst.startswith(args.stage)]
    if len(stage) != 1:
        say(f"FAIL {len(stage)} flops match {args.stage}")
        return 1
    bypass = [inst for inst, pin in net_pins[pin_net[(stage[0], "Q")]]
              if pin == "A0" and masters.get(inst, "").startswith("sg13g2_mux2_")]
    if len(bypass) != 1:
        say(f"FAIL no single bypass multiplexer after {stage[0]}")
        return 1

    # Trace each spare flop's reset back through buffers and inverters
    sources = collections.Counter()
    wrong = []
    flops = sorted(inst for (inst, pin) in pin_net if pin == "RESET_B" and inst.startswith("spare_"))
    for flop in flops:
        net = pin_net[(flop, "RESET_B")]
        inverted = False
        while True:
            inst, _ = driver(net)
            master = masters.get(inst, "port")
            if inst is not None and re.match(r"sg13g2_(buf|inv)_", master):
                inverted ^= "_inv_" in master
                net = pin_net[(inst, "A")]
                continue
            break
        source = f"{inst} ({master}){' inverted' if inverted else ''}"
        sources[source] += 1
        if inst != bypass[0] or inverted:
            wrong.append((flop, source))

    say(f"{len(flops)} spare flops; core reset driven by {bypass[0]}")
    for source, count in sources.most_common():
        say(f"  {count:4d} from {source}")
    if not flops:
        say("FAIL no spare flop found")
        return 1
    if wrong:
        for flop, source in wrong[:20]:
            say(f"FAIL {flop} takes its reset from {source}")
        say(f"FAIL {len(wrong)} spare flops do not take the synchronized core reset")
        return 1
    say("PASS every spare flop takes the synchronized core reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
