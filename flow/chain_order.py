#!/usr/bin/env python3
# Scan chain order of a level

import argparse
import csv
import re
import sys

COLUMNS = ["chain", "position", "kind", "name", "cell", "partition_chain", "flops", "latches", "inverted"]

# Cells of the chains, and the buffers and inverters that repair may put between them
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP_LATCH = re.compile(r"^DLL")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def progress(message):
    print(f"chain_order: {message}", file=sys.stderr, flush=True)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


class Netlist:
    """Instances, ports and net drivers of one flat module written by the layout flow."""

    def __init__(self, path, lef_files):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.drivers = {}
        self.widths = {}
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        directions = read_directions(lef_files)
        for statement in text.split(";"):
            self.read_statement(statement.strip(), directions)

    def read_statement(self, statement, directions):
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                bits = [name]
                if high is not None:
                    self.widths[name] = (int(high), int(low))
                    bits = self.nets_of(name)
                if kind in ("input", "output", "inout"):
                    for bit in bits:
                        self.ports[bit] = kind
            return
        instance = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("module", "assign"):
            return
        cell, name, body = instance.groups()
        name = name.lstrip("\\")
        self.cells[name] = cell
        connections = {}
        for pin, expression in self.connections(body):
            nets = self.nets_of(expression)
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                # Concatenations name the highest bit first
                for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                    connections[f"{pin}[{bit}]"] = net
        self.pins[name] = connections
        for pin, net in connections.items():
            if net is not None and directions.get((cell, pin)) == "OUTPUT":
                self.drivers[net] = (name, pin)

    @staticmethod
    def connections(body):
        position = 0
        while True:
            start = body.find(".", position)
            if start < 0:
                return
            opening = body.index("(", start)
            depth = 0
            for index in range(opening, len(body)):
                if body[index] == "(":
                    depth += 1
                elif body[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            yield body[start + 1:opening].strip(), body[opening + 1:index].strip()
            position = index + 1

    def nets_of(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            nets = []
            for part in self.split_concatenation(expression[1:-1]):
                nets.extend(self.nets_of(part))
            return nets
        if expression == "" or re.match(r"^\d*'[bhd]", expression):
            return [None]
        if expression.startswith("\\"):
            return [expression[1:].split()[0]]
        name = re.sub(r"\s+", "", expression)
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    @staticmethod
    def split_concatenation(text):
        parts = []
        current = ""
        escaped = False
        for character in text + ",":
            if character == "\\":
                escaped = True
            elif escaped and character.isspace():
                escaped = False
            if character == "," and not escaped:
                parts.append(current.strip())
                current = ""
            else:
                current += character
        return [part for part in parts if part]

    def trace_back(self, net):
        """Follow a net back through buffers and inverters to the pin or port that drives it."""
        inverted = False
        while net is not None:
            if self.ports.get(net) == "input":
                return ("port", net), inverted
            driver = self.drivers.get(net)
            if driver is None:
                return None, inverted
            instance = driver[0]
            cell = self.cells[instance]
            if not PASS_THROUGH.match(cell):
                return driver, inverted
            if INVERTING.match(cell):
                inverted = not inverted
            net = self.pins[instance].get("A")
        return None, inverted


def port_name(base, bit):
    return f"{base}[{bit}]"


def read_stitch_record(path):
    segments = {}
    with open(path) as record:
        for line in record:
            if line.startswith("#") or not line.strip():
                continue
            segment, position, kind, name = line.split()[:4]
            segments.setdefault(int(segment), []).append((int(position), kind, name.replace("\\", "")))
    return {segment: [element[1:] for element in sorted(elements)] for segment, elements in segments.items()}


def read_order(path):
    chains = {}
    with open(path, newline="") as order:
        reader = csv.DictReader(order)
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"chain_order: {path} has columns {reader.fieldnames}, expected {COLUMNS}")
        for row in reader:
            chains.setdefault(int(row["chain"]), []).append(row)
    return chains


def partition_ends(partition_order):
    """Flops, latches and polarity at the scan output of each partition chain."""
    ends = {}
    for chain, rows in read_order(partition_order).items():
        last = rows[-1]
        ends[chain] = (int(last["flops"]), int(last["latches"]), last["inverted"] == "1")
    return ends


def write(arguments):
    netlist = Netlist(arguments.netlist, arguments.lef)
    progress(f"{arguments.netlist}: {len(netlist.cells)} instances")
    segments = read_stitch_record(arguments.stitch)
    ends = partition_ends(arguments.partition_order) if arguments.partition_order else {}
    rows = []
    for chain in sorted(segments):
        flops = latches = 0
        inverted = False
        elements = [("scan_in", port_name("scan_in", chain), "", "")]
        if arguments.partitions:
            # Chain k of the top starts with chain k mod n of partition k div n, n being the partition's chains
            partition = arguments.partitions[chain // len(ends)]
            elements.append(("partition", partition, netlist.cells.get(partition, ""), chain % len(ends)))
        for kind, name in segments[chain]:
            elements.append((kind, name, netlist.cells.get(name, ""), ""))
        elements.append(("scan_out", port_name("scan_out", chain), "", ""))

        # Count the elements and follow the polarity in shift order
        # Each scan flop hands its state on from QN and so inverts it.
        for position, (kind, name, cell, partition_chain) in enumerate(elements):
            if kind == "flop":
                flops += 1
            elif kind == "latch":
                latches += 1
            elif kind == "partition":
                segment_flops, segment_latches, segment_inverted = ends[partition_chain]
                flops += segment_flops
                latches += segment_latches
            rows.append([chain, position, kind, name, cell, partition_chain, flops, latches, int(inverted)])
            if kind == "flop":
                inverted = not inverted
            elif kind == "partition":
                inverted = inverted != segment_inverted
        progress(f"chain {chain}: {flops} flops, {latches} latches")

    with open(arguments.output, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    progress(f"wrote {len(segments)} chains to {arguments.output}")


def check(arguments):
    netlist = Netlist(arguments.netlist, arguments.lef)
    progress(f"{arguments.netlist}: {len(netlist.cells)} instances")
    chains = read_order(arguments.order)
    ends = partition_ends(arguments.partition_order) if arguments.partition_order else {}
    faults = []
    listed = set()

    for chain, rows in sorted(chains.items()):
        flops = latches = 0
        previous = None
        for index, row in enumerate(rows):
            where = f"chain {chain} position {row['position']} ({row['name']})"
            if int(row["position"]) != index:
                faults.append(f"{where}: position out of sequence")
            input_net = scan_input(netlist, row, where, faults, listed)

            # The scan input must be driven by the element listed before, through buffers at most
            if previous is not None and input_net is not None:
                driver, path_inverted = netlist.trace_back(input_net)
                expected = expected_driver(previous)
                leaving = (previous["inverted"] == "1") != flips(previous, ends)
                arriving = leaving != path_inverted
                if driver != expected:
                    faults.append(f"{where}: scan input driven by {driver}, expected {expected}")
                elif arriving != (row["inverted"] == "1"):
                    faults.append(f"{where}: polarity differs from the order")

            # Recount the lengths
            if row["kind"] == "flop":
                flops += 1
            elif row["kind"] == "latch":
                latches += 1
            elif row["kind"] == "partition":
                segment = int(row["partition_chain"])
                if segment in ends:
                    flops += ends[segment][0]
                    latches += ends[segment][1]
                else:
                    faults.append(f"{where}: the partition has no chain {segment}")
            if (int(row["flops"]), int(row["latches"])) != (flops, latches):
                faults.append(f"{where}: lengths {row['flops']}/{row['latches']}, counted {flops}/{latches}")
                flops, latches = int(row["flops"]), int(row["latches"])
            previous = row
        if rows[0]["kind"] != "scan_in" or rows[-1]["kind"] != "scan_out":
            faults.append(f"chain {chain}: does not run from a scan input to a scan output")
        progress(f"chain {chain}: {len(rows) - 2} elements checked")

    # Every scan flop and lockup latch of the level stands in one chain
    for name, cell in netlist.cells.items():
        if (SCAN_FLOP.match(cell) or LOCKUP_LATCH.match(cell)) and (name, "") not in listed:
            faults.append(f"{name} ({cell}) is in no chain")

    for fault in faults[:50]:
        print(f"chain_order: FAIL {fault}")
    if faults:
        print(f"chain_order: FAIL {len(faults)} faults in {arguments.order}")
        sys.exit(1)
    print(f"chain_order: PASS {len(chains)} chains of {arguments.order} agree with {arguments.netlist}")


def scan_input(netlist, row, where, faults, listed):
    """Net at the scan input of a listed element, or None where the element is not in the netlist."""
    kind, name = row["kind"], row["name"]
    if kind in ("scan_in", "scan_out"):
        if name not in netlist.ports:
            faults.append(f"{where}: no such port")
            return None
        return name if kind == "scan_out" else None
    if name not in netlist.cells:
        faults.append(f"{where}: no such instance")
        return None
    if netlist.cells[name] != row["cell"]:
        faults.append(f"{where}: cell is {netlist.cells[name]}, listed as {row['cell']}")
    key = (name, row["partition_chain"])
    if key in listed:
        faults.append(f"{where}: listed twice")
    listed.add(key)
    if kind == "flop":
        return netlist.pins[name].get("SI")
    if kind == "latch":
        return netlist.pins[name].get("D")
    return netlist.pins[name].get(port_name("scan_in", row["partition_chain"]))


def flips(row, ends):
    """Whether an element hands on the complement of the value at its scan input."""
    if row["kind"] == "flop":
        return True
    if row["kind"] == "partition":
        return ends.get(int(row["partition_chain"]), (0, 0, False))[2]
    return False


def expected_driver(row):
    if row["kind"] == "scan_in":
        return ("port", row["name"])
    if row["kind"] == "flop":
        return (row["name"], "QN")
    if row["kind"] == "latch":
        return (row["name"], "Q")
    return (row["name"], port_name("scan_out", row["partition_chain"]))


def main():
    parser = argparse.ArgumentParser(description="Write or check the scan chain order of a level.")
    parser.add_argument("command", choices=["write", "check"])
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the cells' pin directions")
    parser.add_argument("--stitch", help="chain record that scan stitching wrote (write)")
    parser.add_argument("--order", help="chain order file (check)")
    parser.add_argument("--output", help="chain order file to write (write)")
    parser.add_argument("--partitions", nargs="*", default=[], help="partition instances, in the order that the chains pass them")
    parser.add_argument("--partition-order", help="chain order file of the partition")
    arguments = parser.parse_args()
    if arguments.partitions and not arguments.partition_order:
        parser.error("--partitions needs --partition-order")
    if arguments.command == "write":
        write(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
