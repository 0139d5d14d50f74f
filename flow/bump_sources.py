#!/usr/bin/env python3
"""Bump feed points of the top for sign-off's drop analysis.

The chip's bump array has one 50 um pitch for both rails. Its sites stand in rows and columns from the
first row and column that the integration notes fix on the block (section "Bumps"), and alternate between
the rails along every row and every column. Each site carries an octagonal pad, 16 um across its flats,
which lands on every M9 strap of its rail that lies wholly under it. The pad feeds such a strap at every
micrometre of the strap's length under the pad, and those points are the feed points.

    bump_sources.py DEF [--shift-x UM] [--shift-y UM] [--vsrc DIR] [--sites] [--extra-site X,Y,NET]

prints sign-off's [power] sources for the routed top in DEF. --shift-x and --shift-y move the whole
array, to judge the drop at the ends of the alignment tolerance. --vsrc writes the points as source files
for flow/grid_trial.tcl instead. --sites prints the sites alone. --extra-site adds a site to the plan
(to show the plan check failing). The plan check stops with an error when two sites stand closer than
the pitch, when two neighbours along a row or a column share a rail, when a pad leaves the die, or when a
pad lands wholly on fewer than two straps of its rail.
"""

import argparse
import math
import re
import sys

BUMP_PITCH_UM = 50.0
FIRST_COLUMN_UM = 31.66
FIRST_ROW_UM = 10.0
# The site in the first row and the first column is a VDD site.
FIRST_SITE_NET = "VDD"
PAD_ACROSS_FLATS_UM = 16.0
TOLERANCE_UM = 2.0
FEED_STEP_UM = 1.0
MIN_STRAPS_A_PAD = 2


def read_straps(def_path, layer):
    units = 1000
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    stripe = re.compile(r"(?:ROUTED|NEW)\s+" + layer + r"\s+(\d+)\s+\+ SHAPE STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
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
                    width = int(match.group(1)) / units
                    x1, y1, x2, y2 = (int(value) / units for value in match.groups()[1:])
                    if net in straps and x1 == x2:
                        straps[net].append((x1, min(y1, y2), max(y1, y2), width))
    if die is None:
        sys.exit("bump_sources: no DIEAREA in " + def_path)
    return die, straps


def plan(die, shift_x, shift_y, extra):
    # As many rows and columns as fit on the die with the tolerance kept at the far edges; a shift moves
    # the whole array and keeps its sites.
    half = PAD_ACROSS_FLATS_UM / 2
    columns = int((die[0] - TOLERANCE_UM - half - FIRST_COLUMN_UM) // BUMP_PITCH_UM) + 1
    rows = int((die[1] - TOLERANCE_UM - half - FIRST_ROW_UM) // BUMP_PITCH_UM) + 1
    other = "VSS" if FIRST_SITE_NET == "VDD" else "VDD"
    sites = []
    for column in range(columns):
        for row in range(rows):
            net = FIRST_SITE_NET if (column + row) % 2 == 0 else other
            sites.append((FIRST_COLUMN_UM + column * BUMP_PITCH_UM + shift_x,
                          FIRST_ROW_UM + row * BUMP_PITCH_UM + shift_y, net, column, row))
    for text in extra:
        x, y, net = text.split(",")
        sites.append((float(x), float(y), net, None, None))
    return sites


def check_plan(die, sites):
    errors = []
    for index, (x, y, net, column, row) in enumerate(sites):
        half = PAD_ACROSS_FLATS_UM / 2
        if x - half < 0 or y - half < 0 or x + half > die[0] or y + half > die[1]:
            errors.append(f"pad at ({x:.2f}, {y:.2f}) leaves the die")
        for other in sites[index + 1:]:
            distance = math.hypot(other[0] - x, other[1] - y)
            if distance < BUMP_PITCH_UM - 1e-6:
                errors.append(f"sites ({x:.2f}, {y:.2f}) {net} and ({other[0]:.2f}, {other[1]:.2f}) {other[2]} "
                              f"stand {distance:.2f} um apart, under the {BUMP_PITCH_UM:.0f} um pitch")
            elif abs(distance - BUMP_PITCH_UM) < 1e-6 and other[2] == net:
                errors.append(f"neighbours ({x:.2f}, {y:.2f}) and ({other[0]:.2f}, {other[1]:.2f}) are both {net}")
    return errors


def inside_pad(dx, dy):
    # Regular octagon with its flats facing the axes
    apothem = PAD_ACROSS_FLATS_UM / 2
    return abs(dx) <= apothem and abs(dy) <= apothem and abs(dx) + abs(dy) <= apothem * math.sqrt(2)


def feed_points(site, straps):
    x, y, net = site[0], site[1], site[2]
    points = []
    landed = 0
    half = PAD_ACROSS_FLATS_UM / 2
    for strap_x, low, high, width in straps[net]:
        if abs(strap_x - x) + width / 2 > half:
            continue
        steps = int(math.floor(PAD_ACROSS_FLATS_UM / FEED_STEP_UM))
        found = False
        for step in range(steps + 1):
            point_y = round(y - half + step * FEED_STEP_UM, 3)
            inside = all(inside_pad(strap_x + side * width / 2 - x, point_y - y) for side in (-1, 1))
            if inside and low <= point_y <= high:
                points.append((strap_x, point_y, width))
                found = True
        landed += found
    return points, landed


def main():
    parser = argparse.ArgumentParser(description="Bump feed points of the top")
    parser.add_argument("def_path")
    parser.add_argument("--shift-x", type=float, default=0.0)
    parser.add_argument("--shift-y", type=float, default=0.0)
    parser.add_argument("--vsrc")
    parser.add_argument("--sites", action="store_true")
    parser.add_argument("--extra-site", action="append", default=[])
    options = parser.parse_args()

    die, straps = read_straps(options.def_path, "M9")
    sites = plan(die, options.shift_x, options.shift_y, options.extra_site)
    errors = check_plan(die, sites)
    points = {"VDD": [], "VSS": []}
    for site in sites:
        found, landed = feed_points(site, straps)
        if landed < MIN_STRAPS_A_PAD:
            errors.append(f"pad at ({site[0]:.2f}, {site[1]:.2f}) {site[2]} lands wholly on {landed} M9 straps of its rail")
        points[site[2]].extend(found)
    if errors:
        for error in errors:
            print("bump_sources: error: " + error, file=sys.stderr)
        sys.exit(1)
    for net in ("VDD", "VSS"):
        count = sum(1 for site in sites if site[2] == net)
        print(f"bumps: {net} {count} sites, {len(points[net])} feed points", file=sys.stderr)
    if options.sites:
        for x, y, net, column, row in sites:
            print(f"{column} {row} {x:.2f} {y:.2f} {net}")
    elif options.vsrc:
        for net, volts in (("VDD", 0.7), ("VSS", 0.0)):
            with open(f"{options.vsrc}/{net}.vsrc", "w") as handle:
                for x, y, width in points[net]:
                    handle.write(f"{x:.3f}, {y:.3f}, {width:.3f}, {volts}\n")
    else:
        for net in ("VDD", "VSS"):
            listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y, width in points[net])
            print(f"sources.{net} = [{listed}]")


if __name__ == "__main__":
    main()
