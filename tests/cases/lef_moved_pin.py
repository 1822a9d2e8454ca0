#!/usr/bin/env python3
# ============================================================================
# lef_moved_pin.py
# Abstract with one ingress pin moved along its edge
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Move s_axis_tvalid 2.16 um north, eight M4 tracks, still on the west edge
start = text.index("  PIN s_axis_tvalid\n")
end = text.index("  END s_axis_tvalid\n", start)
pin = text[start:end]
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
               lambda match: "RECT  %s %.3f %s %.3f ;" % (match.group(1), float(match.group(2)) + 2.16,
                                                          match.group(3), float(match.group(4)) + 2.16),
               pin)
if moved == pin:
    sys.exit("lef_moved_pin.py: s_axis_tvalid has no RECT in %s" % source)

with open(target, "w") as handle:
    handle.write(text[:start] + moved + text[end:])
