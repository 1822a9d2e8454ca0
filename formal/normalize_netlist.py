#!/usr/bin/env python3
# ============================================================================
# normalize_netlist.py
# Register names of two netlists made comparable
# ============================================================================

# Synthesis names each register after its RTL name, with the type of the
# cell that it first mapped to, and a register array after the words that it
# merged, so one register can carry different names in two netlists of the
# same RTL. Each name gets one suffix for every cell type, an array whose
# words differ between the netlists is indexed by the bit's place in the
# whole array, and registers without an RTL name are numbered in netlist
# order.
#
# Usage: normalize_netlist.py GOLD.v GATE.v GOLD_OUT.v GATE_OUT.v

import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
INSTANCE = re.compile(r"^  (\w+) (\\\S+|_\d+_)\s+\(", re.M)
ELEMENT = re.compile(r"^(\\\S+?)\[(\d+)\]\[(\d+)\]$")


def registers_of(text):
    found = []
    for match in INSTANCE.finditer(text):
        if SEQUENTIAL.match(match.group(1)):
            base = re.sub(r"\$_[A-Z0-9_]*_$", "", match.group(2))
            found.append((base, match.start(2), match.end(2)))
    return found


def arrays_of(registers):
    elements = collections.defaultdict(set)
    for base, _, _ in registers:
        element = ELEMENT.match(base)
        if element:
            elements[element.group(1)].add((int(element.group(2)), int(element.group(3))))
    return elements


texts = [open(path).read() for path in sys.argv[1:3]]
registers = [registers_of(text) for text in texts]
arrays = [arrays_of(found) for found in registers]

# Only an array laid out in other words in the two netlists is flattened
reshaped = {base for base in set(arrays[0]) & set(arrays[1]) if arrays[0][base] != arrays[1][base]}

for side in range(2):
    text = texts[side]
    widths = {base: max(bit for _, bit in arrays[side][base]) + 1 for base in reshaped}

    def flat(match):
        width = widths[match.group(1)]
        return "%s[%d]" % (match.group(1), int(match.group(2)) * width + int(match.group(3)))

    pieces = []
    last = 0
    unnamed = 0
    for base, start, end in registers[side]:
        if re.match(r"^_\d+_$", base):
            new = "\\unnamed_register_%d" % unnamed
            unnamed += 1
        else:
            element = ELEMENT.match(base)
            new = flat(element) if element and element.group(1) in reshaped else base
        pieces.append(text[last:start])
        pieces.append(new + "$_REG_")
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    # Nets named after an element of a flattened array follow it
    if reshaped:
        pattern = re.compile(r"(%s)\[(\d+)\]\[(\d+)\]" % "|".join(re.escape(base) for base in sorted(reshaped)))
        text = pattern.sub(flat, text)

    open(sys.argv[3 + side], "w").write(text)
    print("normalize_netlist: %s, %d registers, %d without an RTL name, arrays reshaped: %s" %
          (sys.argv[1 + side], len(registers[side]), unnamed, " ".join(sorted(reshaped)) or "none"))
