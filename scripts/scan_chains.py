#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain tracer and shift netlist generator
# ============================================================================
"""Traces the scan chains of a bilene_bsr netlist and writes the generated
shift netlist and chain table that scripts/scan_shift.sh simulates.

Usage: scan_chains.py --netlist FILE --cells DIR --out DIR [--full]
                      [--models FILE ...] [--chains 16]
"""

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def base_name(cell_type):
    return FLAVOUR.sub("", cell_type)


def kit_name(cell_type):
    """Every threshold flavour is simulated with the RVT model of its name."""
    return FLAVOUR.sub("_ASAP7_75t_R", cell_type)


def cell_class(cell_type):
    name = base_name(cell_type)
    if not FLAVOUR.search(cell_type):
        return "macro"
    if name.startswith("SDF"):
        return "scan_flop"
    if name.startswith("DFF"):
        return "flop"
    if name.startswith(("DLL", "DHL")):
        return "latch"
    if name.startswith("ICG"):
        return "clock_gate"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("INV", "CKINV")):
        return "inverter"
    return "logic"


SEQUENTIAL = ("scan_flop", "flop", "latch")

# Pin that continues the chain backward from a chain cell's output
SCAN_PIN = {"scan_flop": "SI", "flop": "D", "latch": "D", "buffer": "A", "inverter": "A"}


# Reset synchronizers keep their asynchronous-clear flops, which have no scan twin
def is_reset_sync(inst):
    return base_name(inst.type).startswith("DFFASR")


def is_sync_first(inst):
    return "sync_meta" in inst.name


# ----------------------------------------------------------------------------
# Verilog reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.VERBOSE)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def tokenize(text):
    tokens = []
    position = 0
    text = strip_comments(text)
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise SyntaxError("unexpected text near: " + text[position:position + 40])
        tokens.append(match.group(0))
        position = match.end()
    return tokens


def constant_bits(token):
    """Bits of a sized or plain constant, most significant first."""
    token = token.replace(" ", "").replace("_", "")
    if "'" not in token:
        return list(format(int(token), "032b"))
    size, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].lower()
    width = int(size) if size else 32
    if base == "d":
        bits = list(format(int(digits), "b"))
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * step
            else:
                bits += list(format(int(digit, 16), "0%db" % step))
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [pad] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


def read_cell_pins(paths):
    """Port directions of every module in the given model files."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b",
                                 text, flags=re.S):
            name, header, body = match.group(1), match.group(3), match.group(4)
            directions = {}
            for part in (header, body):
                for decl in re.finditer(r"\b(input|output|inout)\b([^;]*?)(?=\binput\b|\boutput\b|\binout\b|;|$)",
                                        part, flags=re.S):
                    names = re.sub(r"\b(wire|reg|logic|signed)\b|\[[^\]]*\]", " ", decl.group(2))
                    for port in re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", names):
                        directions[port] = decl.group(1)
            pins[name] = directions
    return pins


class Instance:
    def __init__(self, cell_type, name, connections):
        self.type = cell_type
        self.name = name
        self.pins = connections
        self.kind = cell_class(cell_type)


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, select=None):
        if select is not None:
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        if name in self.ranges:
            return self.bits(name, self.ranges[name])
        return [name]


def parse_expression(tokens, position, netlist):
    """Returns the bits of one expression, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        if tokens[position + 1] == "{" and re.match(r"\d", tokens[position]):
            count = int(tokens[position])
            inner, position = parse_expression(tokens, position + 1, netlist)
            return inner * count, position + 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, netlist)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d", token):
        return ["1'b" + bit for bit in constant_bits(token)], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            return netlist.bits(name, (msb, lsb)), position + 5
        return netlist.bits(name, (msb, msb)), position + 3
    return netlist.bits(name), position


def read_netlist(path, top):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    netlist = Netlist()
    position = 0
    count = len(tokens)
    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1]
        end = tokens.index("endmodule", position)
        if name == top:
            parse_module(tokens[position:end], netlist)
        position = end + 1
    if netlist.name is None:
        raise SyntaxError("module %s not found in %s" % (top, path))
    return netlist


def parse_module(tokens, netlist):
    netlist.name = tokens[1]
    position = tokens.index(";") + 1
    header = tokens[2:position]
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            end = tokens.index(";", position)
            declaration = tokens[position + 1:end]
            select = None
            if declaration and declaration[0] == "[":
                select = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            for name in declaration:
                if name == ",":
                    continue
                if select is not None:
                    netlist.ranges[name] = select
                if token in ("input", "output", "inout"):
                    netlist.direction[name] = token
                    if name not in netlist.ports:
                        netlist.ports.append(name)
            position = end + 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1, netlist)
            right, position = parse_expression(tokens, position + 1, netlist)
            if len(right) < len(left):
                right = ["1'b0"] * (len(left) - len(right)) + right
            netlist.assigns += zip(left, right[len(right) - len(left):])
            position += 1
        elif token == ";":
            position += 1
        else:
            cell_type = token
            position += 1
            if tokens[position] == "#":
                depth = 0
                position += 1
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
            name = tokens[position]
            position += 2
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise SyntaxError("instance %s: only named connections are read" % name)
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    connections[pin] = []
                else:
                    connections[pin], position = parse_expression(tokens, position, netlist)
                position += 1
            netlist.instances.append(Instance(cell_type, name, connections))
            position += 2
    for name in header:
        if name in netlist.direction and name not in netlist.ports:
            netlist.ports.append(name)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Nets:
    """Bits joined by assign statements, with the drivers and loads of each."""

    def __init__(self, netlist, cell_pins):
        self.parent = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        self.constant = {}
        self.port_input = {}
        self.unknown = set()
        self.physical = 0
        for name in netlist.ports:
            for bit in netlist.bits(name):
                if netlist.direction[name] == "input":
                    self.port_input[self.find(bit)] = bit
        for left, right in netlist.assigns:
            if right.startswith("1'b"):
                self.constant[self.find(left)] = right
        for inst in netlist.instances:
            directions = cell_pins.get(kit_name(inst.type)) if inst.kind != "macro" else cell_pins.get(inst.type)
            if directions is None:
                # Taps, fillers and decaps have no model and no signal pins
                if any(inst.pins.values()):
                    self.unknown.add(inst.type)
                else:
                    self.physical += 1
                continue
            inst.directions = directions
            for pin, bits in inst.pins.items():
                direction = directions.get(pin, "input")
                for index, bit in enumerate(reversed(bits)):
                    if bit.startswith("1'b"):
                        continue
                    net = self.find(bit)
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((inst, pin, index))

    def find(self, bit):
        if bit.startswith("1'b"):
            return bit
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        if left.startswith("1'b") or right.startswith("1'b"):
            return
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_net(self, inst, pin, index=0):
        bits = inst.pins.get(pin, [])
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - index])


def describe(net, nets):
    if net is None:
        return "an unconnected pin"
    if net.startswith("1'b"):
        return "constant " + net
    if net in nets.constant:
        return "%s, tied to %s" % (net, nets.constant[net])
    if net in nets.port_input:
        return "input " + nets.port_input[net]
    drivers = nets.drivers.get(net, [])
    if not drivers:
        return "%s, which has no driver" % net
    if len(drivers) > 1:
        return "%s, which has %d drivers" % (net, len(drivers))
    inst, pin, _ = drivers[0]
    return "%s, driven by %s %s.%s" % (net, inst.type, inst.name, pin)


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.cells = []
        self.start = None
        self.problem = None

    def flops(self):
        return [inst for inst in self.cells if inst.kind in ("scan_flop", "flop")]

    def count(self, kind):
        return sum(1 for inst in self.cells if inst.kind == kind)

    def parity(self):
        inverting = 0
        for inst in self.cells:
            if inst.kind == "inverter":
                inverting += 1
            elif inst.kind in ("scan_flop", "flop") and "QN" in inst.pins:
                inverting += 1
        return inverting % 2


def trace_chain(index, nets, scan_in, scan_out):
    chain = Chain(index)
    net = nets.find(scan_out)
    seen = set()
    while True:
        if net in nets.port_input:
            chain.start = nets.port_input[net]
            if chain.start != scan_in:
                chain.problem = "starts at %s, not at %s" % (chain.start, scan_in)
            break
        drivers = nets.drivers.get(net, [])
        if len(drivers) != 1 or net in nets.constant:
            chain.problem = "cut at " + describe(net, nets)
            break
        inst, pin, _ = drivers[0]
        if inst.kind not in SCAN_PIN:
            chain.problem = "cut at " + describe(net, nets)
            break
        if id(inst) in seen:
            chain.problem = "loops at " + inst.name
            break
        seen.add(id(inst))
        chain.cells.append(inst)
        net = nets.pin_net(inst, SCAN_PIN[inst.kind])
        if net is None or net.startswith("1'b"):
            chain.problem = "cut at %s.%s, which is %s" % (inst.name, SCAN_PIN[inst.kind], describe(net, nets))
            break
    chain.cells.reverse()
    return chain


def clock_root(inst, pin, nets):
    """The clock port behind a clock pin, through buffers and clock gates."""
    net = nets.pin_net(inst, pin)
    for _ in range(200):
        if net is None:
            return None
        if net in nets.port_input:
            return nets.port_input[net]
        drivers = nets.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        cell, _, _ = drivers[0]
        if cell.kind in ("buffer", "inverter"):
            net = nets.pin_net(cell, "A")
        elif cell.kind == "clock_gate":
            net = nets.pin_net(cell, "CLK")
        else:
            return None
    return None


def enable_source(inst, pin, nets):
    """The input behind a pin through buffers, with the inversions on the way."""
    net = nets.pin_net(inst, pin)
    inverted = 0
    for _ in range(200):
        if net is None or net.startswith("1'b") or net in nets.constant:
            return None, inverted
        if net in nets.port_input:
            return nets.port_input[net], inverted
        drivers = nets.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0].kind not in ("buffer", "inverter"):
            return None, inverted
        cell = drivers[0][0]
        inverted ^= cell.kind == "inverter"
        net = nets.pin_net(cell, "A")
    return None, inverted


def check_chains(netlist, nets, chain_count):
    problems = []
    chains = []
    for port in ("scan_in", "scan_out"):
        width = len(netlist.bits(port)) if port in netlist.direction else 0
        if width != chain_count:
            problems.append("%s has %d bits, %d expected" % (port, width, chain_count))

    for index in range(chain_count):
        chain = trace_chain(index, nets, "scan_in[%d]" % index, "scan_out[%d]" % index)
        chains.append(chain)
        if chain.problem:
            problems.append("chain %d %s" % (index, chain.problem))

    complete = [chain for chain in chains if not chain.problem]
    if len(complete) != chain_count:
        problems.append("%d complete chains, %d expected" % (len(complete), chain_count))

    owner = {}
    for chain in chains:
        if not chain.problem and not chain.flops():
            problems.append("chain %d has no flop" % chain.index)
        for inst in chain.cells:
            if id(inst) in owner and owner[id(inst)] != chain.index:
                problems.append("%s is on chains %d and %d" % (inst.name, owner[id(inst)], chain.index))
            owner[id(inst)] = chain.index
            if inst.kind == "flop" or (inst.kind == "scan_flop" and is_reset_sync(inst)):
                if is_reset_sync(inst):
                    what = "a reset synchronizer flop"
                else:
                    what = "a flop without scan input"
                problems.append("chain %d holds %s, %s %s" % (chain.index, what, inst.type, inst.name))

        # A synchronizer's first stage may shift only into its own second
        # stage, so that it feeds no other flop and no chain ends on it
        flops = chain.flops()
        for position, inst in enumerate(flops):
            if not is_sync_first(inst):
                continue
            prefix = inst.name.split("sync_meta")[0]
            if position == len(flops) - 1:
                problems.append("chain %d ends on a synchronizer first stage, %s"
                                % (chain.index, inst.name))
            elif (not flops[position + 1].name.startswith(prefix)
                  or is_sync_first(flops[position + 1])):
                problems.append("chain %d: synchronizer first stage %s shifts into %s, not its second stage"
                                % (chain.index, inst.name, flops[position + 1].name))

    lengths = [len(chain.flops()) for chain in complete]
    if lengths and max(lengths) - min(lengths) > 1:
        longest = max(complete, key=lambda chain: len(chain.flops()))
        shortest = min(complete, key=lambda chain: len(chain.flops()))
        problems.append("chains differ by %d flops (chain %d has %d, chain %d has %d)"
                        % (max(lengths) - min(lengths), longest.index, max(lengths),
                           shortest.index, min(lengths)))

    # Lockup latches at clock tree changes
    for chain in complete:
        previous = None
        latch_since = False
        for inst in chain.cells:
            if inst.kind == "latch":
                latch_since = True
                if clock_root(inst, "CLK", nets) is None:
                    problems.append("chain %d: clock of lockup latch %s not traced to a clock input"
                                    % (chain.index, inst.name))
                continue
            if inst.kind not in ("scan_flop", "flop"):
                continue
            root = clock_root(inst, "CLK", nets)
            if root is None:
                problems.append("chain %d: clock of %s not traced to a clock input" % (chain.index, inst.name))
            elif previous and previous[1] and root != previous[1] and not latch_since:
                problems.append("chain %d passes from %s (%s) to %s (%s) without a lockup latch"
                                % (chain.index, previous[0].name, previous[1], inst.name, root))
            previous = (inst, root)
            latch_since = False

    # Scan enable of every scan flop and clock gate
    for inst in netlist.instances:
        if inst.kind == "scan_flop" and id(inst) not in owner or inst.kind not in ("scan_flop", "clock_gate"):
            continue
        source, inverted = enable_source(inst, "SE", nets)
        if source != "scan_en" or inverted:
            problems.append("%s %s.SE comes from %s, not from scan_en"
                            % (inst.type, inst.name, describe(nets.pin_net(inst, "SE"), nets)))

    # Flops left off the chains
    stray = [inst for inst in netlist.instances
             if inst.kind in ("scan_flop", "flop") and id(inst) not in owner
             and not is_reset_sync(inst) and not is_sync_first(inst)]
    if stray:
        names = ", ".join(inst.name for inst in stray[:5])
        problems.append("%d flops on no chain, other than synchronizer first stages and reset "
                        "synchronizers (%s%s)" % (len(stray), names, ", ..." if len(stray) > 5 else ""))
    return chains, problems


# ----------------------------------------------------------------------------
# Shift netlist
# ----------------------------------------------------------------------------

# Logic outside the cones is left out, and a cone input driven by a flop, latch
# or macro off the chains is driven unknown. A value that shifting depends on
# can then only make a bit unknown and fail, never pass.
def shift_cells(netlist, nets, chains, full):
    if full:
        return [inst for inst in netlist.instances if hasattr(inst, "directions")], set()
    keep = {}
    cut = set()
    pending = []
    on_chain = set()
    for chain in chains:
        for inst in chain.cells:
            on_chain.add(id(inst))
            keep[id(inst)] = inst
            for pin, direction in inst.directions.items():
                if direction == "input" and pin not in ("D", "SI", "A") or pin == SCAN_PIN[inst.kind]:
                    pending += [nets.find(bit) for bit in inst.pins.get(pin, [])]
        pending.append(nets.find("scan_out[%d]" % chain.index))
    done = set()
    while pending:
        net = pending.pop()
        if net in done or net.startswith("1'b"):
            continue
        done.add(net)
        for inst, _, _ in nets.drivers.get(net, []):
            if id(inst) in keep:
                continue
            if inst.kind in SEQUENTIAL or inst.kind == "macro":
                cut.add(net)
                continue
            keep[id(inst)] = inst
            for pin, direction in inst.directions.items():
                if direction == "input":
                    pending += [nets.find(bit) for bit in inst.pins.get(pin, [])]
    order = [inst for inst in netlist.instances if id(inst) in keep]
    return order, cut


def write_shift_netlist(path, source, netlist, nets, cells, cut, delayed, unknown_pins, delay_ns):
    names = {}

    def net_name(bit):
        if bit.startswith("1'b"):
            return bit
        net = nets.find(bit)
        if net in nets.constant:
            return nets.constant[net]
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]

    lines = []
    for inst in cells:
        connections = []
        for pin, bits in inst.pins.items():
            direction = inst.directions.get(pin, "input")
            if (id(inst), pin) in unknown_pins:
                connections.append(".%s(1'bx)" % pin)
                continue
            if not bits:
                connections.append(".%s()" % pin)
                continue
            targets = [net_name(bit) for bit in bits]
            if direction == "output" and id(inst) in delayed:
                raw = ["%s_q" % target for target in targets]
                for target, output in zip(targets, raw):
                    lines.append("    wire %s;" % output)
                    lines.append("    assign #%s %s = %s;" % (delay_ns, target, output))
                targets = raw
            if len(targets) == 1:
                connections.append(".%s(%s)" % (pin, targets[0]))
            else:
                connections.append(".%s({%s})" % (pin, ", ".join(targets)))
        cell_type = inst.type if inst.kind == "macro" else kit_name(inst.type)
        lines.append("    %s \\%s  (%s);" % (cell_type, inst.name.lstrip("\\"), ", ".join(connections)))

    for net in sorted(cut, key=net_name):
        lines.append("    assign %s = 1'bx;" % net_name(net))

    ports = []
    for name in netlist.ports:
        for bit in netlist.bits(name):
            net = nets.find(bit)
            if netlist.direction[name] == "input":
                if net in names:
                    lines.append("    assign %s = %s;" % (names[net], bit))
            elif net in names or net in nets.constant:
                lines.append("    assign %s = %s;" % (bit, net_name(bit)))
        select = netlist.ranges.get(name)
        width = "[%d:%d] " % select if select else ""
        ports.append("    %s %s%s" % (netlist.direction[name], width, name))

    with open(path, "w") as handle:
        handle.write("// Generated by scripts/scan_chains.py from %s\n" % os.path.abspath(source))
        handle.write("`timescale 1ns/1ps\n")
        handle.write("module %s (\n%s\n);\n" % (netlist.name, ",\n".join(ports)))
        handle.write("".join("    wire %s;\n" % name for name in names.values()))
        handle.write("\n".join(lines))
        handle.write("\nendmodule\n")
    return len(cells)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="bilene_bsr")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--full", action="store_true")
    parser.add_argument("--parts", type=int, default=1)
    parser.add_argument("--delay-ns", default="0.02")
    args = parser.parse_args()

    kit_files = sorted(os.path.join(args.cells, name) for name in os.listdir(args.cells)
                       if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    cell_pins = read_cell_pins(kit_files + args.models)
    netlist = read_netlist(args.netlist, args.top)
    nets = Nets(netlist, cell_pins)
    if nets.unknown:
        print("TRACE FAIL no model for cells: " + ", ".join(sorted(nets.unknown)))
        return 1

    chains, problems = check_chains(netlist, nets, args.chains)

    # Chain table
    print("%-6s %-7s %-8s %-8s %-10s %-7s %-21s %s" % ("chain", "flops", "latches", "buffers",
                                                     "inverters", "parity", "clocks", "state"))
    for chain in chains:
        roots = sorted(set(filter(None, (clock_root(inst, "CLK", nets) for inst in chain.flops()))))
        print("%-6d %-7d %-8d %-8d %-10d %-7s %-21s %s" % (
            chain.index, len(chain.flops()), chain.count("latch"), chain.count("buffer"),
            chain.count("inverter"), "odd" if chain.parity() else "even",
            ",".join(roots) or "-", "broken" if chain.problem else "complete"))
    flops = sum(len(chain.flops()) for chain in chains if not chain.problem)
    print("%d flops on %d complete chains" % (flops, sum(1 for chain in chains if not chain.problem)))

    # The chains may be shifted in parts, each in a simulation of its own,
    # with chain i in part i modulo the count. A cone input from a flop of
    # another part is cut to unknown like any other, so a part may fail where
    # the whole would pass, but never pass where it would fail. The chain
    # table of each part marks the chains of the other parts with 2.
    parts = 1 if args.full else max(1, args.parts)
    traced = [chain for chain in chains if not chain.problem]
    for part in range(parts):
        out = args.out if parts == 1 else os.path.join(args.out, "part%d" % part)
        os.makedirs(out, exist_ok=True)

        # Chain table for the testbench: chain, flops, inversion, traced
        with open(os.path.join(out, "chains.txt"), "w") as handle:
            for chain in chains:
                shifted = 1 if not chain.problem and chain.flops() else 0
                if chain.index % parts != part:
                    shifted = 2
                handle.write("%d %d %d %d\n" % (chain.index, len(chain.flops()), chain.parity(), shifted))

        # Flops and latches get a small output delay: the kit models have
        # none, so with zero-delay clock buffers and gates a value could race
        # through.
        members = [chain for chain in traced if chain.index % parts == part]
        cells, cut = shift_cells(netlist, nets, members, args.full)
        if args.full:
            delayed = set(id(inst) for inst in cells if inst.kind in SEQUENTIAL)
            unknown_pins = set()
        else:
            delayed = set(id(inst) for chain in members for inst in chain.cells if inst.kind in SEQUENTIAL)
            unknown_pins = set((id(inst), "D") for chain in members for inst in chain.cells
                               if inst.kind == "scan_flop")
        count = write_shift_netlist(os.path.join(out, "shift.v"), args.netlist, netlist, nets,
                                    cells, cut, delayed, unknown_pins, args.delay_ns)
        label = "shift netlist" if parts == 1 else "shift netlist of part %d" % part
        if args.full:
            print("%s: all %d cells with a model" % (label, count))
        else:
            print("%s: %d of %d cells, the chains and the cones of their clock and scan "
                  "enable pins, with %d nets cut to unknown and every scan flop's D pin unknown"
                  % (label, count, len(netlist.instances), len(cut)))

    for problem in problems:
        print("TRACE FAIL " + problem)
    if not problems:
        print("TRACE PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
