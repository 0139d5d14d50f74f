#!/usr/bin/env python3
"""Sign-off configuration of the top with the bump array moved, for the drop at the tolerance's ends.

    ir_shift_config.py CONFIG SOURCES > FILE.toml

copies the top's sign-off configuration CONFIG with its two lines of [power] sources replaced by the
two lines in SOURCES (the output of flow/bump_sources.py with --shift-x or --shift-y). Everything else
stays as it is, so the copy judges the same layout with the feed points moved. It stops with an error
when CONFIG does not have exactly one sources line a rail, or SOURCES lacks one.
"""

import sys

config_path, sources_path = sys.argv[1], sys.argv[2]
new = {}
with open(sources_path) as handle:
    for line in handle:
        for net in ("VDD", "VSS"):
            if line.startswith(f"sources.{net} = ["):
                new[net] = line.rstrip("\n")
if sorted(new) != ["VDD", "VSS"]:
    sys.exit(f"ir_shift_config: {sources_path} lacks a sources line for VDD or VSS")
replaced = {"VDD": 0, "VSS": 0}
out = []
with open(config_path) as handle:
    for line in handle:
        for net in ("VDD", "VSS"):
            if line.startswith(f"sources.{net} = ["):
                line = new[net] + "\n"
                replaced[net] += 1
        out.append(line)
if replaced != {"VDD": 1, "VSS": 1}:
    sys.exit(f"ir_shift_config: {config_path} has {replaced} sources lines, not one a rail")
sys.stdout.write("".join(out))
