#!/usr/bin/env python3
# ============================================================================
# normalize_netlist.py
# Register names of a netlist made comparable
# ============================================================================

# Synthesis names each register after its RTL name, with the type of the
# cell that it first mapped to, and a register array after the words that it
# merged, so one register can carry different names in two netlists of the
# same RTL. Each name loses its cell type, each array index becomes the bit's
# place in the whole array, and registers without an RTL name are numbered
# in netlist order.

import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

instance = re.compile(r"^  (\w+) (\\\S+|_\d+_)\s+\(", re.M)
registers = [(match.group(2), match.start(2), match.end(2))
             for match in instance.finditer(text) if SEQUENTIAL.match(match.group(1))]

# Word width of each two-dimensional register array
names = {}
widths = collections.defaultdict(int)
for name, _, _ in registers:
    base = re.sub(r"\$_[A-Z0-9_]*_$", "", name)
    names[name] = base
    array = re.match(r"^(\\\S+?)\[(\d+)\]\[(\d+)\]$", base)
    if array:
        widths[array.group(1)] = max(widths[array.group(1)], int(array.group(3)) + 1)

def flat(match):
    width = widths[match.group(1)]
    return "%s[%d]" % (match.group(1), int(match.group(2)) * width + int(match.group(3)))

unnamed = 0
edits = []
for name, start, end in registers:
    base = names[name]
    if re.match(r"^_\d+_$", base):
        new = "\\unnamed_register_%d" % unnamed
        unnamed += 1
    else:
        new = re.sub(r"^(\\\S+?)\[(\d+)\]\[(\d+)\]$", lambda m: flat(m) if m.group(1) in widths else m.group(0), base)
    if new != name:
        edits.append((start, end, new))

for start, end, new in reversed(edits):
    text = text[:start] + new + text[end:]

# Nets named after an array element follow the same flattening
if widths:
    pattern = re.compile(r"(%s)\[(\d+)\]\[(\d+)\]" % "|".join(re.escape(base) for base in widths))
    text = pattern.sub(flat, text)

open(target, "w").write(text)
print("normalize_netlist: %d registers, %d renamed, %d without an RTL name, %d arrays" %
      (len(registers), len(edits), unnamed, len(widths)))
