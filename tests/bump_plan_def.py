#!/usr/bin/env python3
"""Write a DEF with only the top's die and its M9 supply straps, for the bump plan check.

    bump_plan_def.py PITCH WIDTH > FILE.def

draws each rail's M9 straps PITCH um apart and WIDTH um wide over the top's die (463.32 x 231.66 um),
the rails alternating, as the top's grid draws them. With the top's grid (5.8 and 1.9) the bump plan
passes; with release 1.0's straps (12.5 and 1.6) a pad lands wholly on one strap of its rail.
"""

import sys

DIE_UM = (463.32, 231.66)
OFFSET_UM = 1.0 + 1.08
UNITS = 1000

pitch, width = float(sys.argv[1]), float(sys.argv[2])
lines = {"VDD": [], "VSS": []}
x = OFFSET_UM + width / 2
while x + width / 2 < DIE_UM[0]:
    for net, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
        centre = x + shift
        if centre + width / 2 < DIE_UM[0]:
            lines[net].append(f"      NEW M9 {round(width * UNITS)} + SHAPE STRIPE ( {round(centre * UNITS)} {UNITS} ) "
                              f"( {round(centre * UNITS)} {round((DIE_UM[1] - 1) * UNITS)} )")
    x += pitch
print("VERSION 5.8 ;")
print("DESIGN syg_top ;")
print(f"UNITS DISTANCE MICRONS {UNITS} ;")
print(f"DIEAREA ( 0 0 ) ( {round(DIE_UM[0] * UNITS)} {round(DIE_UM[1] * UNITS)} ) ;")
print("SPECIALNETS 2 ;")
for net in ("VDD", "VSS"):
    first = lines[net][0].replace("      NEW", "  + ROUTED", 1)
    print(f"- {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
    print(first)
    for line in lines[net][1:]:
        print(line)
    print("  ;")
print("END SPECIALNETS")
print("END DESIGN")
