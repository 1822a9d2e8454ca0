#!/usr/bin/env python3
# ============================================================================
# normalize_netlist.py
# Registers of two netlists paired by simulated traces
# ============================================================================

# Synthesis names a register after its RTL name, but leaves some registers
# without one and names a register array after the words that it merged, so
# the same name can mean another bit in the other netlist. Both netlists are
# simulated side by side from one random stimulus, and each register of the
# gate netlist takes the name of the gold register with the same trace. The
# pairing is only a proposal: the induction that follows proves it or fails.
#
# Usage: normalize_netlist.py GOLD.v GATE.v GOLD_OUT.v GATE_OUT.v LIBERTY...

import collections
import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")

# Stimulus
LANES = 256
CYCLES = 96
WARMUP = 8
RESETS = ("rst_core_n", "rst_egress_n")
HELD_LOW = ("scan_en",)
MASK = (1 << LANES) - 1


def fail(message):
    print("normalize_netlist: %s" % message)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', chunk).group(1)
            pins = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', chunk):
                body = chunk[pin.end():pin.end() + 4000]
                body = re.split(r'\b(?:pin|bus)\s*\(', body)[0]
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", chunk)
            state = None
            if flop:
                attributes = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', flop.group(3)))
                state = (flop.group(1), flop.group(2), attributes)
            latch = re.search(r"\blatch\s*\(", chunk)
            cells[name] = {"pins": pins, "ff": state, "latch": bool(latch)}
    return cells


def python_of(function, operand):
    tokens = re.findall(r"\w+|[!*+^&|()']", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(%s)" % " | ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(%s)" % " ^ ".join(terms)

    def conjunction():
        terms = [factor()]
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else "(%s)" % " & ".join(terms)

    def factor():
        token = take()
        if token == "!":
            value = "(MASK ^ %s)" % factor()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                fail("unbalanced Liberty function %r" % function)
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            value = operand(token)
        while peek() == "'":
            take()
            value = "(MASK ^ %s)" % value
        return value

    text = disjunction()
    if position[0] != len(tokens):
        fail("unparsed Liberty function %r" % function)
    return text


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

CELL = re.compile(r"^  (\w+) (\\\S+|\w+)\s+\((.*?)\n  \);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^  (input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
ASSIGN = re.compile(r"^  assign (.*?) = (.*?);", re.M)
TOKEN = re.compile(r"\d+'[bhd][0-9a-fA-FxXzZ_]+|\\\S+\s*(?:\[\d+\])?|\w+\s*(?:\[\d+\])?")


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.text = open(path).read()
        self.widths = {}
        self.ports = []
        for kind, high, low, name in DECLARATION.findall(self.text):
            name = name.lstrip("\\")
            self.widths[name] = (int(high), int(low)) if high else None
            if kind != "wire":
                self.ports.append((kind, name))
        self.cells = []
        for match in CELL.finditer(self.text):
            kind, name = match.group(1), match.group(2)
            if kind not in library:
                fail("%s: cell type %s of %s has no Liberty view" % (path, kind, name))
            pins = {pin: self.bits(nets) for pin, nets in PIN.findall(match.group(3))}
            self.cells.append((kind, name, pins, match.start(2), match.end(2)))
        self.assigns = [(self.bits(left), self.bits(right)) for left, right in ASSIGN.findall(self.text)]

    def bits(self, text):
        found = []
        for token in TOKEN.findall(text.strip().strip("{}")):
            constant = re.match(r"(\d+)'([bhd])(\w+)", token)
            if constant:
                width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
                if re.search(r"[xXzZ]", digits):
                    fail("%s: undefined constant %s" % (self.path, token))
                value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
                found += ["'%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
                continue
            name = re.sub(r"\s+", "", token).lstrip("\\")
            bare = re.sub(r"\[\d+\]$", "", name)
            if name == bare and self.widths.get(name):
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                found += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            else:
                found.append(name)
        return found


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Model:
    def __init__(self, netlist, library):
        self.index = {}
        self.netlist = netlist
        self.registers = []
        self.inputs = {}
        self.register_inputs = []
        self.register_of = {}
        combinational = []
        state_updates = []

        def net(name):
            if name not in self.index:
                self.index[name] = len(self.index)
            return self.index[name]

        for kind, name in netlist.ports:
            if kind == "input":
                width = netlist.widths[name]
                bits = [name] if width is None else netlist.bits(name)
                for bit in bits:
                    self.inputs[bit] = net(bit)

        states = 0
        for kind, name, pins, _, _ in netlist.cells:
            cell = library[kind]

            def connected(pin):
                if not pins.get(pin):
                    fail("%s: pin %s of %s is not connected" % (netlist.path, pin, name))
                return pins[pin][0]

            outputs = [pin for pin in pins if cell["pins"].get(pin, ("input",))[0] == "output"]
            if kind.startswith("ICG"):
                # The gate's latch is left out, as in the proof's model of the cell
                sources = [net(connected(pin)) for pin in ("CLK", "ENA", "SE")]
                combinational.append((net(connected("GCLK")), "v[%d] & (v[%d] | v[%d])" % tuple(sources), sources))
            elif cell["ff"]:
                stored, inverse, attributes = cell["ff"]
                if set(attributes) - {"clocked_on", "next_state", "clear", "preset", "power_down_function"}:
                    fail("%s: register %s of type %s is not modelled" % (netlist.path, name, kind))
                clock = re.sub(r"[!()\s]", "", attributes["clocked_on"])
                slot = states
                states += 1
                operand = lambda pin: "v[%d]" % net(connected(pin))
                update = "(v[%d] & %s) | ((MASK ^ v[%d]) & s[%d])" % (
                    net(pins[clock][0]), python_of(attributes["next_state"], operand), net(pins[clock][0]), slot)
                if "clear" in attributes:
                    update = "(%s) & (MASK ^ %s)" % (update, python_of(attributes["clear"], operand))
                if "preset" in attributes:
                    update = "(%s) | %s" % (update, python_of(attributes["preset"], operand))
                state_updates.append((slot, update))
                self.registers.append((name, slot, pins[clock][0]))
                self.register_inputs.append([net(pins[pin][0]) for pin in pins
                                             if pin not in outputs and pin != clock and pins[pin]])
                internal = {stored: "s[%d]" % slot, inverse: "(MASK ^ s[%d])" % slot}
                for pin in outputs:
                    if pins[pin]:
                        expression = python_of(cell["pins"][pin][1], internal.__getitem__)
                        combinational.append((net(pins[pin][0]), expression, []))
                        self.register_of[net(pins[pin][0])] = slot
            elif cell["latch"] or SEQUENTIAL.match(kind):
                fail("%s: %s of type %s is not modelled" % (netlist.path, name, kind))
            elif all(cell["pins"][pin][1] for pin in outputs):
                for pin in outputs:
                    if not pins[pin]:
                        continue
                    sources = []

                    def operand(token):
                        sources.append(net(connected(token)))
                        return "v[%d]" % sources[-1]

                    expression = python_of(cell["pins"][pin][1], operand)
                    combinational.append((net(pins[pin][0]), expression, sources))
            else:
                # Macro outputs are free inputs, alike in both netlists
                for pin in outputs:
                    for bit, node in enumerate(reversed(pins[pin])):
                        self.inputs["%s/%s[%d]" % (name, pin, bit)] = net(node)

        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                combinational.append((net(target), "v[%d]" % net(source), [net(source)]))

        # Logic in topological order from the inputs and register outputs
        readers = collections.defaultdict(list)
        waiting = []
        for position, (_, _, sources) in enumerate(combinational):
            waiting.append(len(set(sources)))
            for source in set(sources):
                readers[source].append(position)
        order = [position for position, count in enumerate(waiting) if count == 0]
        known = list(self.inputs.values()) + [net("'0"), net("'1")] + [combinational[p][0] for p in order]
        while known:
            for position in readers.pop(known.pop(), []):
                waiting[position] -= 1
                if waiting[position] == 0:
                    order.append(position)
                    known.append(combinational[position][0])
        if len(order) != len(combinational):
            fail("%s: %d cells in a loop or on an undriven net" % (netlist.path, len(combinational) - len(order)))

        self.fanin = {target: sources for target, _, sources in combinational}
        self.input_of = {node: name for name, node in self.inputs.items()}
        self.states = [0] * states
        self.values = [0] * len(self.index)
        self.values[self.index["'1"]] = MASK
        lines = ["def evaluate(v, s, MASK):"]
        lines += ["    v[%d] = %s" % combinational[position][:2] for position in order]
        lines += ["def capture(v, s, MASK):", "    n = s[:]"]
        lines += ["    n[%d] = %s" % (slot, update) for slot, update in state_updates]
        lines += ["    return n"]
        scope = {}
        exec(compile("\n".join(lines), netlist.path, "exec"), scope)
        self.evaluate = scope["evaluate"]
        self.capture = scope["capture"]
        self.traces = [[] for _ in range(states)]

    def support(self, slot):
        found = set()
        seen = set()
        stack = list(self.register_inputs[slot])
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if node in self.register_of:
                found.add(("register", self.register_of[node]))
            elif node in self.input_of:
                found.add(("input", self.input_of[node]))
            else:
                stack += self.fanin.get(node, [])
        return found

    def step(self, stimulus, record):
        for name, node in self.inputs.items():
            self.values[node] = stimulus[name]
        self.evaluate(self.values, self.states, MASK)
        self.states = self.capture(self.values, self.states, MASK)
        if record:
            for slot, value in enumerate(self.states):
                self.traces[slot].append(value)


def simulate(models):
    rng = random.Random(1)
    names = sorted(set().union(*(model.inputs for model in models)))
    clocks = set()
    for model in models:
        for _, _, clock in model.registers:
            clocks.add(clock)
    for cycle in range(CYCLES):
        stimulus = {}
        for name in names:
            port = re.sub(r"\[\d+\]$", "", name)
            if name in clocks or port in HELD_LOW:
                stimulus[name] = MASK if name in clocks else 0
            elif port in RESETS:
                # A lane resets in one cycle of 64 on average, so most lanes run long stretches
                pulses = MASK
                for _ in range(6):
                    pulses &= rng.getrandbits(LANES)
                stimulus[name] = 0 if cycle < 2 else MASK ^ pulses
            else:
                stimulus[name] = rng.getrandbits(LANES)
        for model in models:
            model.step(stimulus, cycle >= WARMUP)


# ----------------------------------------------------------------------------
# Pairing
# ----------------------------------------------------------------------------

class Side:
    def __init__(self, model):
        self.model = model
        self.names = []
        self.keys = []
        self.unnamed = 0
        for name, slot, clock in model.registers:
            base = SUFFIX.sub("", name)
            if re.match(r"^_\d+_$", base):
                base = "\\unnamed_register_%d" % self.unnamed
                self.unnamed += 1
            self.names.append(base)
            self.keys.append((hash(tuple(model.traces[slot])), clock))
        if len(set(self.names)) != len(self.names):
            fail("%s: two registers with one name" % model.netlist.path)

    def cone(self, index, name_of):
        return frozenset(name if kind == "input" else name_of(name) for kind, name in self.model.support(index))


def pair(gold, gate):
    gold_index = {name: index for index, name in enumerate(gold.names)}
    partner = {}
    counts = collections.Counter()
    notes = []

    def join(index, other, reason):
        partner[index] = other
        counts[reason] += 1
        if reason != "name and trace":
            notes.append("%s <- %s by %s" % (gold.names[other], gate.names[index], reason))

    def groups():
        taken = set(partner.values())
        golds = collections.defaultdict(list)
        for other, key in enumerate(gold.keys):
            if other not in taken:
                golds[key].append(other)
        gates = collections.defaultdict(list)
        for index, key in enumerate(gate.keys):
            if index not in partner:
                gates[key].append(index)
        return [(gates[key], golds[key]) for key in gates if key in golds]

    # Same name and same trace
    for index, name in enumerate(gate.names):
        other = gold_index.get(name)
        if other is not None and gold.keys[other] == gate.keys[index]:
            join(index, other, "name and trace")

    # Same trace, one register on each side
    for indices, others in groups():
        if len(indices) == 1 and len(others) == 1:
            join(indices[0], others[0], "trace")

    # Equal traces told apart by the paired registers in their D cones
    progress = True
    while progress:
        progress = False
        taken = set(partner.values())
        gold_name = lambda other: gold.names[other] if other in taken else "?"
        gate_name = lambda index: gold.names[partner[index]] if index in partner else "?"
        for indices, others in groups():
            cones = collections.defaultdict(lambda: ([], []))
            for index in indices:
                cones[gate.cone(index, gate_name)][0].append(index)
            for other in others:
                cones[gold.cone(other, gold_name)][1].append(other)
            for found, candidates in cones.values():
                if len(found) == 1 and len(candidates) == 1:
                    join(found[0], candidates[0], "trace and cone")
                    progress = True

    # Same name against the traces
    taken = set(partner.values())
    for index, name in enumerate(gate.names):
        other = gold_index.get(name)
        if index not in partner and other is not None and other not in taken:
            join(index, other, "name only")
            taken.add(other)

    # Equal traces in netlist order, for registers that no cone tells apart
    for indices, others in groups():
        for index, other in zip(indices, others):
            join(index, other, "trace in order")

    names = [gold.names[partner[index]] if index in partner else "\\unpaired_register_%d" % index
             for index in range(len(gate.names))]
    return names, counts, notes


def rename(netlist, names, out):
    pieces = []
    last = 0
    registers = [cell for cell in netlist.cells if library[cell[0]]["ff"]]
    for (_, _, _, start, end), new in zip(registers, names):
        pieces.append(netlist.text[last:start])
        pieces.append(new + "$_REG_")
        last = end
    pieces.append(netlist.text[last:])
    open(out, "w").write("".join(pieces))


if len(sys.argv) < 6:
    fail("usage: normalize_netlist.py GOLD.v GATE.v GOLD_OUT.v GATE_OUT.v LIBERTY...")
library = read_liberty(sys.argv[5:])
netlists = [Netlist(path, library) for path in sys.argv[1:3]]
models = [Model(netlist, library) for netlist in netlists]
simulate(models)
gold, gate = Side(models[0]), Side(models[1])
gate_names, counts, notes = pair(gold, gate)
rename(netlists[0], gold.names, sys.argv[3])
rename(netlists[1], gate_names, sys.argv[4])

# Report
for path, side in ((sys.argv[1], gold), (sys.argv[2], gate)):
    print("normalize_netlist: %s, %d registers, %d without an RTL name" % (path, len(side.names), side.unnamed))
for reason in ("name and trace", "trace", "trace and cone", "name only", "trace in order"):
    print("normalize_netlist: %d registers paired by %s" % (counts[reason], reason))
for note in notes:
    print("normalize_netlist: paired %s" % note)
paired = len(set(gate_names) & set(gold.names))
print("normalize_netlist: %d of %d gold registers and %d of %d gate registers unpaired" %
      (len(gold.names) - paired, len(gold.names), len(gate.names) - paired, len(gate.names)))
if paired != len(gold.names) or paired != len(gate.names):
    sys.exit(1)
