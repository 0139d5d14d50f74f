#!/usr/bin/env python3
# Flood dump on the netlist's names

import argparse
import re
import sys

ID_CHARS = [chr(code) for code in range(33, 127)]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="VCD of the RTL simulation, dumped from the start of the window")
    parser.add_argument("pins", help="netlist pins to map, a line each: pin name and kind (Q, QN or MACRO)")
    parser.add_argument("output", help="VCD to write, its time counted from the start of the window")
    parser.add_argument("--scope", default="syg_top_tb/dut", help="scope of the design in the dump")
    parser.add_argument("--length-ps", type=int, required=True, help="length of the window")
    return parser.parse_args()


# Read the header: the design's scope lines and its variables by path
def read_header(handle, scope):
    wanted = scope.split("/")
    stack = []
    header = []
    kept = []
    variables = {}
    for line in handle:
        header.append(line)
        tokens = line.split()
        if not tokens:
            continue
        inside = stack[:len(wanted)] == wanted
        if tokens[0] == "$scope":
            stack.append(tokens[2])
            if inside:
                kept.append(line)
        elif tokens[0] == "$upscope":
            stack.pop()
            if inside and stack[:len(wanted)] == wanted:
                kept.append(line)
        elif tokens[0] == "$enddefinitions":
            return header, kept, variables
        elif inside:
            kept.append(line)
            if tokens[0] == "$var":
                width = int(tokens[2])
                code = tokens[3]
                name = tokens[4]
                msb, lsb = width - 1, 0
                if len(tokens) > 6:
                    bounds = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", tokens[5])
                    if bounds:
                        msb = int(bounds.group(1))
                        lsb = int(bounds.group(2)) if bounds.group(2) is not None else msb
                path = tuple(stack[len(wanted):]) + (name,)
                variables[path] = (code, width, msb, lsb)
    sys.exit("map_vcd: the dump has no $enddefinitions")


# Find the variable and bit of the RTL signal that an instance name carries
def find_signal(variables, path_text):
    parts = path_text.split(".")
    scope = tuple(parts[:-1])
    signal = parts[-1]
    if scope + (signal,) in variables:
        code, width, msb, lsb = variables[scope + (signal,)]
        if width == 1:
            return code, width, 0
    index = re.fullmatch(r"(.+)\[(\d+)\]", signal)
    if not index:
        return None
    base, bit = index.group(1), int(index.group(2))
    if scope + (base,) not in variables:
        return None
    code, width, msb, lsb = variables[scope + (base,)]
    offset = bit - lsb if msb >= lsb else lsb - bit
    if offset < 0 or offset >= width:
        return None
    return code, width, offset


# Map each netlist pin to a bit of the dump
def map_pins(pins_path, variables):
    mapped = []
    missed = {}
    with open(pins_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                continue
            pin, kind = fields
            instance, port = pin.rsplit("/", 1)
            instance = instance.replace("\\", "")
            if kind == "MACRO":
                found = find_signal(variables, instance + "." + port)
                invert = False
            else:
                register = re.fullmatch(r"(.+)\$_[A-Z0-9_]+_", instance)
                found = find_signal(variables, register.group(1)) if register else None
                invert = kind == "QN"
            if found:
                mapped.append((pin, found, invert))
            else:
                missed[kind] = missed.get(kind, 0) + 1
    return mapped, missed


def new_codes(used):
    count = 0
    while True:
        code = "~"
        value = count
        for _ in range(3):
            code += ID_CHARS[value % len(ID_CHARS)]
            value //= len(ID_CHARS)
        count += 1
        if code not in used:
            yield code


def bit_of(value, width, offset):
    if len(value) < width:
        fill = value[0] if value[0] in "xXzZ" else "0"
        value = fill * (width - len(value)) + value
    return value[width - 1 - offset].lower()


def main():
    args = parse_args()
    with open(args.dump) as handle:
        header, kept, variables = read_header(handle, args.scope)
        if not variables:
            sys.exit(f"map_vcd: no variables under {args.scope} in {args.dump}")
        mapped, missed = map_pins(args.pins, variables)
        print(f"map_vcd: {len(variables)} variables under {args.scope}, {len(mapped)} netlist pins mapped, "
              f"missed {', '.join(f'{count} {kind}' for kind, count in sorted(missed.items())) or 'none'}")

        # Give each mapped pin a variable of its own in the design's scope
        kept_codes = {fields[0] for fields in variables.values()}
        codes = new_codes(kept_codes)
        by_source = {}
        pin_lines = []
        for pin, (code, width, offset), invert in mapped:
            own = next(codes)
            by_source.setdefault(code, []).append((own, width, offset, invert))
            pin_lines.append(f"$var wire 1 {own} {pin} $end\n")

        # Write the header with the design's scope at the top and the pins inside it
        timescale = "".join(line for line in header if "$timescale" in line)
        scopes = args.scope.split("/")
        with open(args.output, "w") as out:
            out.write(timescale or "$timescale 1ps $end\n")
            out.write("".join(f"$scope module {name} $end\n" for name in scopes))
            out.write("".join(pin_lines))
            out.write("".join(kept))
            out.write("$upscope $end\n" * len(scopes))
            out.write("$enddefinitions $end\n")

            # Copy the changes of the window, counted from its start, and derive the pins' bits
            start = None
            last = {}
            changes = 0
            for line in handle:
                line = line.strip()
                if not line or line.startswith("$"):
                    continue
                if line[0] == "#":
                    time = int(line[1:])
                    if start is None:
                        start = time
                    if time - start >= args.length_ps:
                        break
                    out.write(f"#{time - start}\n")
                    continue
                if line[0] in "bB":
                    value, code = line[1:].split()
                elif line[0] in "rR":
                    continue
                else:
                    value, code = line[0], line[1:]
                if code not in kept_codes:
                    continue
                out.write(line + "\n")
                changes += 1
                for own, width, offset, invert in by_source.get(code, ()):
                    bit = bit_of(value, width, offset)
                    if invert and bit in "01":
                        bit = "1" if bit == "0" else "0"
                    if last.get(own) != bit:
                        last[own] = bit
                        out.write(f"{bit}{own}\n")
            if start is None:
                sys.exit(f"map_vcd: {args.dump} has no time steps")
            out.write(f"#{args.length_ps}\n")
    print(f"map_vcd: window of {args.length_ps} ps from {start} ps, {changes} changes copied, written to {args.output}")


if __name__ == "__main__":
    main()
