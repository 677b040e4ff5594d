#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the standard cells in a netlist
# ============================================================================

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|SL|R))\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

# Fill, taps and decaps hold no logic and are left out of the count.
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")

parser = argparse.ArgumentParser(description="Count SLVT cells in a Verilog netlist.")
parser.add_argument("netlist")
parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
args = parser.parse_args()

flavours = collections.Counter()
with open(args.netlist) as stream:
    for line in stream:
        match = CELL.match(line)
        if match and not match.group(1).startswith(PHYSICAL):
            flavours[match.group(2)] += 1

cells = sum(flavours.values())
if cells == 0:
    sys.exit(f"{args.netlist}: no ASAP7 standard cells found")

share = 100.0 * flavours["SL"] / cells
print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
for flavour, name in (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT")):
    print(f"{name:<8} {flavours[flavour]:>8} {100.0 * flavours[flavour] / cells:>7.1f}%")
print(f"{'total':<8} {cells:>8}")

if share > args.limit:
    print(f"FAIL SLVT share {share:.1f}% above {args.limit:.0f}%")
    sys.exit(1)
print(f"PASS SLVT share {share:.1f}% within {args.limit:.0f}%")
