#!/usr/bin/env python3
# Feed points and macro power of a level, from its sign-off configuration

import argparse
import pathlib
import sys
import tomllib


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration of the level, such as signoff/syg_top.toml")
    parser.add_argument("out", help="folder for NET.vsrc and macro_mw.txt")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage")
    parser.add_argument("--size", type=float, default=1.6, help="side of each feed point in um, the M9 strap width")
    parser.add_argument("--drop-net", action="append", default=[], help="leave out this net's feed points")
    parser.add_argument("--keep-west-of", type=float, help="keep only the feed points west of this x in um")
    return parser.parse_args()


def load(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def main():
    args = parse_args()
    config_path = pathlib.Path(args.config)
    config = load(config_path)

    # Merge the limits that the configuration includes, the configuration winning
    merged = {}
    if "include" in config:
        include = pathlib.Path(config["include"])
        if not include.exists():
            include = config_path.parent.parent / include
        merged = load(include)
    for key, value in config.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = {**merged[key], **value}
        else:
            merged[key] = value

    power = merged.get("power", {})
    sources = power.get("sources", {})
    if not sources:
        sys.exit(f"power_inputs: {args.config} has no [power] sources")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write one source file a net, a feed point a line: x, y, size, volts
    for net in ("VDD", "VSS"):
        points = [] if net in args.drop_net else sources.get(net, [])
        if args.keep_west_of is not None:
            points = [point for point in points if point[1] < args.keep_west_of]
        layers = sorted({point[0] for point in points})
        volts = args.volts if net == "VDD" else 0.0
        lines = [f"{x:.3f}, {y:.3f}, {args.size:.3f}, {volts:.3f}" for _, x, y in points]
        (out / f"{net}.vsrc").write_text("".join(line + "\n" for line in lines))
        print(f"power_inputs: {net} {len(points)} feed points on {', '.join(layers) or 'no layer'}, "
              f"written to {out / (net + '.vsrc')}")

    # Write the estimated power of each macro
    macro_mw = power.get("macro_mw", {})
    with open(out / "macro_mw.txt", "w") as handle:
        for name, value in sorted(macro_mw.items()):
            handle.write(f"{name} {value}\n")
            print(f"power_inputs: macro {name} {value} mW")


if __name__ == "__main__":
    main()
