#!/usr/bin/env python3
"""Map a patch netlist onto the spare cells of a routed layout."""

import argparse
import collections
import hashlib
import re
import sys


def fail(text):
    sys.exit(f"map_patch: {text}")


def plain(name):
    return name.replace("\\", "")


# Read the cell sizes and output pins of the library abstract
def read_cells(path):
    sizes = {}
    outputs = collections.defaultdict(set)
    macro = None
    pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"] and macro:
            pin = words[1]
        elif words[:2] == ["DIRECTION", "OUTPUT"] and macro and pin:
            outputs[macro].add(pin)
    return sizes, outputs


# Read the placed cells and the pins of every net from a DEF
def read_def(path, sizes):
    units = 1000.0
    cells = {}
    pin_net = {}
    net_pins = collections.defaultdict(list)
    section = None
    net = None
    connecting = False
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place:
                    width, height = sizes.get(master, (0.0, 0.0))
                    x = int(place.group(1)) / units + width / 2
                    y = int(place.group(2)) / units + height / 2
                    cells[plain(name)] = (master, x, y, name)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    connecting = True
                if connecting:
                    head = line.split("+")[0]
                    for comp, pin in pair.findall(head):
                        if comp == "PIN":
                            net_pins[net].append(("PIN", pin))
                        elif not comp.lstrip("-").isdigit() and comp != "*":
                            pin_net[(plain(comp), pin)] = net
                            net_pins[net].append((plain(comp), pin))
                    if "+" in line or ";" in line:
                        connecting = False
    return cells, pin_net, net_pins


# Read the patch netlist: ports with widths, and each cell's master and pins
def read_patch(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        high = int(width[1:].split(":")[0]) if width else None
        for name in names.split(","):
            ports[name.strip()] = (direction, high)
    cells = {}
    for master, name, body in re.findall(r"\b(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)", body):
            pins[pin] = plain(net.strip())
        cells[plain(name)] = (master, pins)
    if re.search(r"\bassign\b", text):
        fail(f"{path} holds an assign statement, which the mapping does not take")
    return ports, cells


def read_boundary(path, ports):
    boundary = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        port, register, pin = line.split()
        if "[*]" in port:
            base = port.replace("[*]", "")
            if base not in ports or ports[base][1] is None:
                fail(f"{port} of the boundary is no bus of the patch")
            for bit in range(ports[base][1] + 1):
                boundary[f"{base}[{bit}]"] = (register.replace("[*]", f"[{bit}]"), pin)
        else:
            boundary[port] = (register, pin)
    return boundary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--boundary", required=True)
    parser.add_argument("--source", required=True, help="the patch's RTL, named in the header")
    parser.add_argument("--kind", action="append", default=[], help="PATCH_CELL=SPARE_CELL")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--crossing-buffer", default="sg13g2_buf_4", help="buffer on each net into a lane")
    parser.add_argument("--alternative", action="append", default=[], help="KIND=OTHER, a spare that may stand in")
    parser.add_argument("--alternative-penalty", type=float, default=60.0, help="um added for an alternative")
    parser.add_argument("--kind-slack", type=float, default=1.0,
                        help="spares of each kind that a home's groups must hold, as a multiple of its need")
    parser.add_argument("--max-fanout", type=int, default=8, help="the library's fanout limit")
    parser.add_argument("--fanout-reserve", type=int, default=2,
                        help="loads kept free on a frozen net for inputs that a stand-in joins")
    parser.add_argument("--frozen-net-weight", type=float, default=1.0,
                        help="weight of a frozen net's length against a patch net's")
    parser.add_argument("--long-net", type=float, default=0.0, help="um of half perimeter over which a net is buffered")
    parser.add_argument("--buffer-reach", type=float, default=80.0, help="um from a long net's driver to its buffer")
    parser.add_argument("--join-inputs", action="store_true",
                        help="let a gate with two inputs joined stand in for a smaller kind")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, cell_outputs = read_cells(args.lef)
    layout, pin_net, net_pins = read_def(args.def_file, sizes)
    ports, patch = read_patch(args.netlist)
    boundary = read_boundary(args.boundary, ports)
    kind_of = dict(item.split("=") for item in args.kind)
    print(f"map_patch: {len(layout)} placed cells, {len(patch)} patch cells, {len(boundary)} boundary ports")

    # Expand the patch's bus ports to bits
    port_bits = {}
    for name, (direction, high) in ports.items():
        for bit in ([None] if high is None else range(high + 1)):
            port_bits[name if bit is None else f"{name}[{bit}]"] = direction
    for bit in port_bits:
        if bit not in boundary:
            fail(f"patch port {bit} has no boundary entry")

    # Find each boundary register in the layout by its RTL name
    registers = collections.defaultdict(list)
    for name, (master, *_) in layout.items():
        if "$" in name and "dfrbp" in master:
            registers[name.split("$")[0]].append(name)
    anchor = {}
    base_net = {}
    feeds = []
    def register_cell(register, bit):
        found = registers.get(register, [])
        if len(found) != 1:
            fail(f"register {register} of port {bit} matches {len(found)} cells of the layout")
        return found[0]

    def is_output(cell, pin):
        return pin in cell_outputs.get(layout[cell][0], set())

    # The loads of a register's output that feed only another register's D pin through gates
    def cone_loads(net, target):
        loads = []
        for cell, pin in net_pins[net]:
            if cell == "PIN" or is_output(cell, pin):
                continue
            if (cell, pin) == (target, "D"):
                loads.append((cell, pin))
                continue
            if "dfrbp" in layout[cell][0] or layout[cell][0] not in cell_outputs:
                continue
            frontier = [cell]
            seen = set()
            exclusive = True
            while frontier and exclusive:
                gate = frontier.pop()
                if gate in seen:
                    continue
                seen.add(gate)
                if len(seen) > 16:
                    exclusive = False
                    break
                for out_pin in cell_outputs[layout[gate][0]]:
                    for load, load_pin in net_pins.get(pin_net.get((gate, out_pin)), []):
                        if (load, load_pin) == (target, "D"):
                            continue
                        if load == "PIN" or "dfrbp" in layout[load][0] or layout[load][0] not in cell_outputs:
                            exclusive = False
                        elif not is_output(load, load_pin):
                            frontier.append(load)
            if exclusive:
                loads.append((cell, pin))
        return loads

    for bit, (register, pin) in sorted(boundary.items()):
        if pin in ("clock", "reset"):
            continue
        cell = register_cell(register, bit)
        anchor[bit] = layout[cell][1:3]
        if ">" in pin:
            source_pin, target = pin.split(">")
            net = pin_net.get((cell, source_pin))
            if net is None:
                fail(f"pin {source_pin} of {cell} is on no net")
            if port_bits[bit] == "input":
                base_net[bit] = net
            else:
                loads = cone_loads(net, register_cell(target, bit))
                if not loads:
                    fail(f"no load of {net} feeds {target} alone, for port {bit}")
                anchor[bit] = tuple(sum(layout[load][i + 1] for load, _ in loads) / len(loads) for i in (0, 1))
                feeds += [(layout[load][3], load_pin, bit) for load, load_pin in loads]
            continue
        net = pin_net.get((cell, pin))
        if port_bits[bit] == "input":
            if net is None:
                fail(f"pin {pin} of {cell} is on no net")
            base_net[bit] = net
        else:
            feeds.append((layout[cell][3], pin, bit))

    # Check that the patch's flops take the spare flops' own clock and reset
    for name, (master, pins) in patch.items():
        for pin, expected in (("CLK", "clk"), ("RESET_B", "rst_n")):
            if pin in pins and boundary.get(pins[pin], (None, None))[1] != \
                    ("clock" if pin == "CLK" else "reset"):
                fail(f"patch flop {name} takes {pins[pin]} on {pin}, not the spare flops' {expected}")

    # Output pins of the cell kinds
    def output_pins(master):
        if not cell_outputs[master]:
            fail(f"the library abstract gives {master} no output pin")
        return cell_outputs[master]

    # Give each patch cell a home: a lane where everything it drives ends in that lane's port only, else the
    # register file's side. A net from there into a lane gets a buffer of its own at its driver.
    sinks = collections.defaultdict(list)
    for name, (master, pins) in patch.items():
        for pin, net in pins.items():
            if pin not in output_pins(master) and pin not in ("CLK", "RESET_B"):
                sinks[net].append(name)
    reach = {name: set() for name in patch}
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in patch.items():
            found = set(reach[name])
            for pin, net in pins.items():
                if pin in output_pins(master):
                    if port_bits.get(net) == "output":
                        found.add(net)
                    for sink in sinks[net]:
                        found |= reach[sink]
            if found != reach[name]:
                reach[name] = found
                changed = True
    lanes = sorted({port.split("_")[0] for port in port_bits if port.startswith("lane")})
    home = {}
    for name in patch:
        owners = {port.split("_")[0] for port in reach[name]}
        home[name] = owners.pop() if len(owners) == 1 and next(iter(owners)) in lanes else "west"
    home_of_port = {bit: (bit.split("_")[0] if bit.split("_")[0] in lanes else "west") for bit in port_bits}

    buffers = 0
    for name in sorted(patch):
        master, pins = patch[name]
        if home[name] != "west":
            continue
        for pin, net in sorted(pins.items()):
            if pin not in output_pins(master):
                continue
            far = [sink for sink in sinks[net] if home[sink] != "west"]
            if not far:
                continue
            buffered = f"{net}_to_lanes"
            buffer = f"eco_buffer_{buffers}"
            buffers += 1
            patch[buffer] = (args.crossing_buffer, {"A": net, "X": buffered})
            home[buffer] = "west"
            for sink in far:
                sink_pins = patch[sink][1]
                for sink_pin, sink_net in list(sink_pins.items()):
                    if sink_net == net and sink_pin not in output_pins(patch[sink][0]):
                        sink_pins[sink_pin] = buffered
    # A frozen net that would drive more loads than the library allows feeds the patch through a buffer
    fanout_buffers = 0
    for port, net in sorted(base_net.items()):
        base_loads = sum(1 for cell, pin in net_pins[net] if cell == "PIN" or not is_output(cell, pin))
        loads = [(name, pin) for name, (master, pins) in patch.items() for pin, patch_net in pins.items()
                 if patch_net == port and pin not in output_pins(master)]
        if base_loads + len(loads) <= args.max_fanout - args.fanout_reserve:
            continue
        buffered = f"{port}_buffered"
        buffer = f"eco_fanout_{fanout_buffers}"
        fanout_buffers += 1
        patch[buffer] = (args.crossing_buffer, {"A": port, "X": buffered})
        owners = collections.Counter(home[name] for name, _ in loads)
        home[buffer] = owners.most_common(1)[0][0]
        for name, pin in loads:
            patch[name][1][pin] = buffered
    print(f"map_patch: {fanout_buffers} buffers on frozen nets that would pass the fanout limit")

    print(f"map_patch: homes " + ", ".join(f"{place} {list(home.values()).count(place)}" for place in ["west"] + lanes)
          + f"; {buffers} buffers on nets from the register file into the lanes")

    # Check that no net of the patch drives more loads than the library allows
    for net, loads in sinks.items():
        extra = sum(1 for name, (master, pins) in patch.items() for pin, patch_net in pins.items()
                    if patch_net == net and pin not in output_pins(master)) if net in sinks else 0
        if extra > args.max_fanout:
            fail(f"patch net {net} drives {extra} loads, over the limit of {args.max_fanout}")

    # Collect the free spares of each kind with their places
    spares = collections.defaultdict(list)
    for name, (master, x, y, raw) in layout.items():
        if name.startswith(args.spare_prefix) and "_tie_" not in name:
            spares[master].append((name, x, y))
    # Spares that may stand in for a kind, with the pins that take each of its pins: a strong buffer for a
    # weaker one, an OAI21 or AOI21 with both first inputs joined for a NAND2 or NOR2, and a NAND2 or NOR2
    # with both inputs joined for an inverter
    alternatives = collections.defaultdict(list)
    stand_in = {}
    for item in args.alternative:
        kind, other = item.split("=")
        alternatives[kind].append(other)
    joined = {
        "sg13g2_nand2_1": [("sg13g2_o21ai_1", {"A": ["A1", "A2"], "B": ["B1"], "Y": ["Y"]})],
        "sg13g2_nor2_1": [("sg13g2_a21oi_1", {"A": ["A1", "A2"], "B": ["B1"], "Y": ["Y"]})],
        "sg13g2_inv_1": [("sg13g2_nand2_1", {"A": ["A", "B"], "Y": ["Y"]}),
                         ("sg13g2_nor2_1", {"A": ["A", "B"], "Y": ["Y"]})],
    }
    if args.join_inputs:
        for kind, options in joined.items():
            for other, pin_map in options:
                alternatives[kind].append(other)
                stand_in[(kind, other)] = pin_map

    def kinds(master):
        kind = kind_of.get(master, master)
        return [kind] + alternatives[kind]

    needed = collections.Counter(kind_of.get(master, master) for master, _ in patch.values())
    for kind, count in sorted(needed.items()):
        if sum(len(spares[other]) for other in [kind] + alternatives[kind]) < count:
            fail(f"the patch needs {count} of {kind}, and the layout holds {len(spares[kind])} spares")

    # Nets of the patch, without the clock and reset, with their members
    members = collections.defaultdict(list)
    for name, (master, pins) in patch.items():
        for pin, net in pins.items():
            if pin in ("CLK", "RESET_B"):
                continue
            members[net].append(name)

    def net_anchors(net, place):
        return [anchor[net]] if net in anchor and home_of_port[net] == place else []

    # Place each patch cell where the ports and cells of its home pull it, then take the nearest free spare
    # of its kind
    centre = {}
    for place in ["west"] + lanes:
        points = [anchor[bit] for bit in anchor if home_of_port[bit] == place]
        centre[place] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    position = {name: centre[home[name]] for name in patch}

    def pull(name, placed):
        points = []
        for pin, net in patch[name][1].items():
            if pin in ("CLK", "RESET_B"):
                continue
            points += net_anchors(net, home[name])
            points += [placed[other] for other in members[net] if other != name and home[other] == home[name]]
        if not points:
            return placed[name]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    for _ in range(40):
        position = {name: pull(name, position) for name in patch}

    # Give each home the groups of spares nearest its ports until they hold every kind that its cells need,
    # lanes first, so that the cells of one home stay together
    def group_of(spare):
        found = re.match(r"^" + re.escape(args.spare_prefix) + r"(.+?_\d+)_", spare)
        return found.group(1) if found else spare

    groups = collections.defaultdict(list)
    for kind in spares:
        for spare in spares[kind]:
            groups[group_of(spare[0])].append((kind, spare))
    group_centre = {group: (sum(spare[1] for _, spare in members_) / len(members_),
                            sum(spare[2] for _, spare in members_) / len(members_))
                    for group, members_ in groups.items()}
    allowed = {}
    claimed = set()
    for place in lanes + ["west"]:
        cells = [name for name in patch if home[name] == place]
        need = collections.Counter(kinds(patch[name][0])[0] for name in cells)
        points = [anchor[bit] for bit in anchor if home_of_port[bit] == place]
        have = collections.Counter()
        chosen = set()
        for group in sorted(groups, key=lambda group: (min(abs(group_centre[group][0] - x) + abs(group_centre[group][1] - y)
                                                           for x, y in points), group)):
            if all(sum(have[other] for other in [kind] + alternatives[kind]) >= args.kind_slack * count
                   for kind, count in need.items()):
                break
            fresh = [(kind, spare) for kind, spare in groups[group] if spare[0] not in claimed]
            for kind, spare in fresh:
                have[kind] += 1
                chosen.add(spare[0])
        claimed |= chosen
        for name in cells:
            allowed[name] = chosen
        print(f"map_patch: {place} takes {len(chosen)} spares of the groups "
              + ", ".join(sorted({group_of(spare) for spare in chosen})))

    assignment = {}
    for round_number in range(6):
        taken = set()
        assignment = {}
        order = sorted(patch, key=lambda name: (len(spares[kinds(patch[name][0])[0]]), name))
        for name in order:
            x, y = position[name]
            choices = []
            for rank, kind in enumerate(kinds(patch[name][0])):
                choices += [(abs(spare[1] - x) + abs(spare[2] - y) + rank * args.alternative_penalty, spare[0], spare)
                            for spare in spares[kind] if spare[0] not in taken and spare[0] in allowed[name]]
            best = min(choices)[2]
            taken.add(best[0])
            assignment[name] = best
        placed = {name: spare[1:3] for name, spare in assignment.items()}
        position = {name: pull(name, placed) for name in patch}

    # Improve the assignment by moves to free spares and swaps of like cells, on the half perimeter of the nets
    # A net of the frozen layout is driven by a weak flop or gate that cannot be resized, so its length
    # counts several times over
    def net_length(net, placed):
        points = ([anchor[net]] if net in anchor else []) + [placed[name] for name in members[net]]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) * (args.frozen_net_weight if net in base_net else 1.0)

    def cell_nets(name):
        return {net for pin, net in patch[name][1].items() if pin not in ("CLK", "RESET_B")}

    placed = {name: spare[1:3] for name, spare in assignment.items()}
    holder = {spare[0]: name for name, spare in assignment.items()}
    for _ in range(4):
        for name in sorted(patch):
            x, y = placed[name]
            candidates = sorted((spare for kind in kinds(patch[name][0]) for spare in spares[kind]
                                 if spare[0] in allowed[name]),
                                key=lambda spare: (abs(spare[1] - x) + abs(spare[2] - y), spare[0]))[:40]
            for spare in candidates:
                if spare[0] == assignment[name][0]:
                    continue
                other = holder.get(spare[0])
                if other is not None and assignment[name][0] not in [s[0] for k in kinds(patch[other][0]) for s in spares[k]]:
                    continue
                nets = cell_nets(name) | (cell_nets(other) if other else set())
                before = sum(net_length(net, placed) for net in nets)
                trial = dict(placed)
                trial[name] = spare[1:3]
                if other:
                    trial[other] = assignment[name][1:3]
                after = sum(net_length(net, trial) for net in nets)
                if after < before - 1.0:
                    old = assignment[name]
                    assignment[name] = spare
                    holder[spare[0]] = name
                    if other:
                        assignment[other] = old
                        holder[old[0]] = other
                    else:
                        del holder[old[0]]
                    placed = trial
                    x, y = placed[name]

    # Buffer each long net at its driver with a free spare buffer close by, longest first, since a weak spare
    # gate or frozen flop driving a long wire is the slowest part of a mapped change
    taken_spares = {spare[0] for spare in assignment.values()}
    drivers = {}
    for name, (master, pins) in patch.items():
        for pin, net in pins.items():
            if pin in output_pins(master):
                drivers[net] = name
    long_buffers = 0
    if args.long_net > 0:
        for net in sorted(members, key=lambda net: -net_length(net, placed)):
            if net_length(net, placed) <= args.long_net:
                break
            driver = drivers.get(net)
            if driver is not None and patch[driver][0].startswith("sg13g2_buf"):
                continue
            origin = placed[driver] if driver is not None else anchor.get(net)
            if origin is None:
                continue
            near = [spare for kind in ("sg13g2_buf_4", "sg13g2_buf_2") for spare in spares[kind]
                    if spare[0] not in taken_spares
                    and abs(spare[1] - origin[0]) + abs(spare[2] - origin[1]) <= args.buffer_reach]
            if not near:
                continue
            spare = min(near, key=lambda spare: (abs(spare[1] - origin[0]) + abs(spare[2] - origin[1]), spare[0]))
            buffer = f"eco_long_{long_buffers}"
            buffered = f"{net}_long"
            long_buffers += 1
            loads = [name for name in members[net] if name != driver]
            patch[buffer] = (args.crossing_buffer, {"A": net, "X": buffered})
            home[buffer] = home[driver] if driver is not None else home_of_port[net]
            for name in loads:
                for pin, patch_net in list(patch[name][1].items()):
                    if patch_net == net and pin not in output_pins(patch[name][0]):
                        patch[name][1][pin] = buffered
                members[buffered].append(name)
            members[net] = [name for name in members[net] if name not in loads] + [buffer]
            members[buffered].append(buffer)
            assignment[buffer] = spare
            placed[buffer] = spare[1:3]
            taken_spares.add(spare[0])
    print(f"map_patch: {long_buffers} buffers on long nets at their drivers")

    # Estimate the wire of each net as its half perimeter
    wire = 0.0
    longest = (0.0, "")
    for net, cells in members.items():
        points = ([anchor[net]] if net in anchor else []) + [assignment[name][1:3] for name in cells]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        wire += length
        longest = max(longest, (length, net))
    print(f"map_patch: about {wire:.0f} um of wire, the longest net {longest[1]} {longest[0]:.0f} um")

    # Write the patch
    def net_word(net):
        if net in base_net:
            return f"{{base {{{base_net[net]}}}}}"
        return f"{{new {{eco_{net}}}}}"

    by_kind = collections.Counter()
    lines = []
    for name in sorted(patch, key=lambda name: assignment[name][0]):
        master, pins = patch[name]
        spare, x, y = assignment[name]
        by_kind[layout[spare][0]] += 1
        pin_map = stand_in.get((kind_of.get(master, master), layout[spare][0]), {})
        words = " ".join(f"{spare_pin} {net_word(net)}" for pin, net in sorted(pins.items())
                         if pin not in ("CLK", "RESET_B") for spare_pin in pin_map.get(pin, [pin]))
        lines.append(f"eco_spare {spare} {{{name}}} {{{words}}}")
    # Check the fanout of every net as the spares' pins make it, joined inputs counted twice
    pin_count = collections.Counter()
    for name, (master, pins) in patch.items():
        pin_map = stand_in.get((kind_of.get(master, master), layout[assignment[name][0]][0]), {})
        for pin, net in pins.items():
            if pin not in output_pins(master) and pin not in ("CLK", "RESET_B"):
                pin_count[net] += len(pin_map.get(pin, [pin]))
    for net, count in pin_count.items():
        frozen_loads = sum(1 for cell, pin in net_pins[base_net[net]] if cell == "PIN" or not is_output(cell, pin)) \
            if net in base_net else 0
        if count + frozen_loads > args.max_fanout:
            fail(f"net {net} would drive {count + frozen_loads} pins, over the limit of {args.max_fanout}")
    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    with open(args.out, "w") as out:
        out.write("# Band mask patch on the spare cells of spd\n")
        out.write(f"# Generated by eco/layout/map_patch.py from the synthesis of {args.source} onto the spare\n")
        out.write("# kinds and from the base layout's final DEF; make eco-patch writes it again. Do not edit.\n")
        out.write(f"# Base DEF sha256 {digest[:16]}, about {wire:.0f} um of patch wire\n")
        out.write("# Spares used by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())) + "\n")
        out.write("\n# Frozen pins driven by the patch: cell, pin, patch net\n")
        for cell, pin, bit in sorted(feeds):
            out.write(f"eco_feed {{{cell}}} {pin} {net_word(bit)}\n")
        out.write("\n# Spare cells: spare, patch cell, pins and nets (base: a net of the frozen layout)\n")
        out.write("\n".join(lines) + "\n")
    print(f"map_patch: wrote {args.out}: {len(lines)} spares, {len(feeds)} frozen pins fed")
    print("map_patch: spares used by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))


if __name__ == "__main__":
    main()
