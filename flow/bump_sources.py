#!/usr/bin/env python3
# Bump feed points for the top's sign-off

import re
import sys

BUMP_PITCH_UM = 50.0
PAD_HALF_UM = 8.0
# A pad lands on each M9 strap under it over its whole height, so it feeds every micrometre of the strap.
# The first row stands over the register files' north half and the dense cells north of them.
PAD_ROWS_UM = tuple(float(step) for step in range(-7, 8))
ROW_OFFSET_UM = 12.0

def read_straps(def_path, layer):
    units = 1000
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    stripe = re.compile(r"(?:ROUTED|NEW)\s+" + layer + r"\s+\d+\s+\+ SHAPE STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                for match in stripe.finditer(line):
                    x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                    if net in straps and x1 == x2:
                        straps[net].append((x1, min(y1, y2), max(y1, y2)))
    return die, straps

def pad_centre(straps, x):
    # Centre the pad between the two straps of its rail nearest the grid point, so that it covers both
    nearest = sorted(straps, key=lambda strap: abs(strap[0] - x))[:2]
    return sum(strap[0] for strap in nearest) / len(nearest)

def feed_points(die, straps, net, x_offset):
    points = []
    x = x_offset
    while x < die[0]:
        centre = pad_centre(straps[net], x)
        y = ROW_OFFSET_UM
        while y < die[1]:
            for strap_x, low, high in straps[net]:
                if abs(strap_x - centre) <= PAD_HALF_UM:
                    for step in PAD_ROWS_UM:
                        if low <= y + step <= high:
                            points.append((strap_x, y + step))
            y += BUMP_PITCH_UM
        x += BUMP_PITCH_UM
    return points

# Place each rail's bumps on its own 50 um grid, in the same rows and half a pitch apart along them
# Both rails then have a row over the band, whose cells draw most of the top's current.
die, straps = read_straps(sys.argv[1], "M9")
for net, x_offset in (("VDD", BUMP_PITCH_UM / 2), ("VSS", BUMP_PITCH_UM)):
    points = feed_points(die, straps, net, x_offset)
    print(f"bumps: {net} {len(points)} feed points", file=sys.stderr)
    listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
    print(f"sources.{net} = [{listed}]")
