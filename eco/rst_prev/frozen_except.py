#!/usr/bin/env python3
# Frozen check's exceptions from the ECO's own list of changes

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("changes", help="eco_changes.txt written by the ECO's final stage")
parser.add_argument("start", help="netlist of the frozen start, whose cells no pattern may match")
parser.add_argument("--write", help="configuration whose except line is replaced")
parser.add_argument("--check", help="configuration whose except line must equal the derived one")
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


# Read the removed cells, the added flops and the added clock leaf buffers
removed, added = [], []
for line in open(args.changes):
    kind, name = line.split()
    (removed if kind == "removed" else added).append(plain(name))
if not removed and not added:
    sys.exit(f"frozen_except: {args.changes} lists no change")
start_cells = set(plain(name) for name in re.findall(r"^\s*\w+\s+(\\\S+|[\w$]+)\s*\(", open(args.start).read(), re.M))
print(f"frozen_except: {len(removed)} removed cells, {len(added)} added flops and leaf buffers, "
      f"{len(start_cells)} cells in the start", file=sys.stderr)
missing = [name for name in removed if name not in start_cells]
if missing:
    sys.exit(f"frozen_except: removed cells not in the start: {missing[:5]}")


def matches(pattern, names):
    expression = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
    return [name for name in names if expression.match(name)]


# Cover the added cells by bus patterns where no start cell fits the pattern
patterns = []
left = sorted(added)
while left:
    name = left[0]
    bus = re.sub(r"\[\d+\](?=[^\[]*$)", "[*]", name)
    base = re.sub(r"_\d+$", "_*", name)
    for pattern in (bus, base, name):
        covered = matches(pattern, left)
        if not matches(pattern, start_cells) and name in covered and (pattern == name or len(covered) > 1):
            break
    patterns.append(pattern)
    left = [other for other in left if other not in covered]
entries = patterns + sorted(removed)
line = "except = [" + ", ".join(f'"{entry}"' for entry in entries) + "]"
print(f"frozen_except: {len(patterns)} patterns for the added cells, {len(removed)} removed cells", file=sys.stderr)

# Write the line, check it against a configuration, or print it
if args.write:
    text = open(args.write).read()
    text, count = re.subn(r"(?m)^except = \[.*\]$", lambda match: line, text)
    if count != 1:
        sys.exit(f"frozen_except: {args.write} has {count} except lines, not one")
    open(args.write, "w").write(text)
    print(f"frozen_except: wrote {len(entries)} entries to {args.write}", file=sys.stderr)
elif args.check:
    found = re.findall(r"(?m)^except = \[.*\]$", open(args.check).read())
    if found != [line]:
        sys.exit(f"frozen_except: FAIL: the except list in {args.check} is not the one that the ECO's changes give")
    print(f"frozen_except: the except list in {args.check} is the ECO's own", file=sys.stderr)
else:
    print(line)
