#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_bad.py  Broken scan netlists for the shift check
# ---------------------------------------------------------------------------
# Usage, in a scratch folder: scan_bad.py NETLIST (from scripts/scan_netlist.tcl)

import re, sys
source = open(sys.argv[1]).read()
si = [m for m in re.finditer(r"\.SI\(([^()]*)\)", source)]
se = [m for m in re.finditer(r"\.SE\(([^()]*)\)", source)]

# Swap the scan inputs of two flip-flops far apart in the file
first, second = si[1000], si[7000]
swapped = (source[:first.start(1)] + second.group(1) + source[first.end(1):second.start(1)]
           + first.group(1) + source[second.end(1):])
open("swap_si.v", "w").write(swapped)
print("swap_si: SI", first.group(1), "<->", second.group(1))

# Tie the scan enable of one flip-flop low
third = se[4000]
tied = source[:third.start(1)] + "1'b0" + source[third.end(1):]
open("se_low.v", "w").write(tied)
print("se_low: SE", third.group(1), "-> 1'b0 at offset", third.start(1))
