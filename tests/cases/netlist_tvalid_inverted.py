#!/usr/bin/env python3
# ============================================================================
# netlist_tvalid_inverted.py
# Bad netlist: the m_axis_tvalid driver inverted
# ============================================================================

import re
import sys

INVERSE = {"NOR2": "OR2x2", "NAND2": "AND2x2", "OR2": "NOR2x1", "AND2": "NAND2x1", "INV": "BUFx2", "BUF": "INVx1"}

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The cell whose output pin is the port itself
pattern = r"\n  ([A-Z]+[0-9]*)(x\w+?)(_ASAP7_75t_\w+) (\S+) \([^;]*?\.Y\(m_axis_tvalid\)\s*\);"
cells = list(re.finditer(pattern, text))
if len(cells) != 1:
    sys.exit("netlist_tvalid_inverted: expected one driver of m_axis_tvalid, found %d" % len(cells))
cell = cells[0]
if cell.group(1) not in INVERSE:
    sys.exit("netlist_tvalid_inverted: no inverse of %s" % cell.group(1))
old = "\n  %s%s%s %s (" % (cell.group(1), cell.group(2), cell.group(3), cell.group(4))
new = "\n  %s%s %s (" % (INVERSE[cell.group(1)], cell.group(3), cell.group(4))
text = text[:cell.start()] + new + text[cell.start() + len(old):]
open(target, "w").write(text)
print("netlist_tvalid_inverted: %s is %s%s instead of %s%s" % (cell.group(4), INVERSE[cell.group(1)], cell.group(3),
                                                             cell.group(1) + cell.group(2), cell.group(3)))
