#!/usr/bin/env python3
# Functional patch from two synthesized netlists

import argparse
import collections
import gzip
import hashlib
import re
import sys

sys.setrecursionlimit(200000)

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="netlist that the layout was built from")
parser.add_argument("--new", required=True, help="netlist of the changed RTL")
parser.add_argument("--layout", required=True, help="netlist written from the layout's database")
parser.add_argument("--lef", nargs="+", required=True, help="views that give the pin directions")
parser.add_argument("--lib", nargs="+", required=True, help="libraries that give the cell functions")
parser.add_argument("--prefix", default="eco_rst_prev_")
parser.add_argument("--patch", help="edit list for the layout stage")
parser.add_argument("--verify", action="store_true", help="compare the layout's registers with the new netlist instead")
parser.add_argument("--estimate", help="estimate of the frozen figures, written before the first layout run")
args = parser.parse_args()
if not args.verify and not args.patch:
    parser.error("give --patch, or --verify")


def log(message):
    print(f"patch: {message}", flush=True)


# Read the pin directions of every cell and block
directions = collections.defaultdict(dict)
for path in args.lef:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 2 and words[0] == "PIN" and macro:
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1]


class Netlist:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.path = path
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        for statement in self.statements(text):
            self.read_statement(statement)
        self.index()

    # Split on semicolons outside escaped names
    @staticmethod
    def statements(text):
        tokens = re.finditer(r"\\\S+\s|[^;\\]+|;|\\", text)
        current = []
        for token in tokens:
            if token.group() == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(token.group())

    def read_statement(self, statement):
        head = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if head:
            kind, _, msb, lsb, names = head.groups()
            for name in names.split(","):
                name = self.clean(name)
                if not name:
                    continue
                if msb is not None:
                    self.widths[name] = (int(msb), int(lsb))
                bits = self.expand(name) if msb is not None else [name]
                if kind == "input":
                    self.inputs.update(bits)
                elif kind == "output":
                    self.outputs.update(bits)
            return
        cell = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not cell or cell.group(1) in ("module", "assign"):
            return
        master, name, body = cell.group(1), self.clean(cell.group(2)), cell.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", body):
            nets = self.nets_of(expression)
            if len(nets) == 1 and (pin in directions.get(master, {}) or not expression.strip().startswith("{")):
                if f"{pin}[0]" in directions.get(master, {}) and pin not in directions.get(master, {}):
                    pins[f"{pin}[0]"] = nets[0]
                else:
                    pins[pin] = nets[0]
            else:
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
        self.cells[name] = master
        self.pins[name] = pins

    @staticmethod
    def clean(name):
        name = name.strip()
        return name[1:].strip() if name.startswith("\\") else name

    def expand(self, name):
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def nets_of(self, expression):
        expression = expression.strip()
        if not expression:
            return [None]
        if expression.startswith("{"):
            parts = re.findall(r"\\\S+\s|[^,{}\s][^,{}]*", expression[1:-1])
        else:
            parts = [expression]
        nets = []
        for part in parts:
            part = part.strip()
            constant = re.match(r"\d*'[bh]([01])$", part)
            if constant:
                nets.append(f"const:{constant.group(1)}")
            elif part.startswith("\\"):
                nets.append(self.clean(part))
            elif part in self.widths:
                nets.extend(self.expand(part))
            else:
                nets.append(re.sub(r"\s+", "", part))
        return nets

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, pins in self.pins.items():
            master = self.cells[name]
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def direction(master, pin):
        known = directions.get(master, {})
        if pin in known:
            return known[pin]
        if re.sub(r"\[\d+\]$", "", pin) in known:
            return known[re.sub(r"\[\d+\]$", "", pin)]
        sys.exit(f"patch: no direction for {master}/{pin}")


def kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def is_register(master):
    return bool(re.match(r"(DFF|SDF|DLL|DHL|ICG)", master))


def is_block(master):
    return not master.endswith(("_R", "_L", "_SL"))


# Read the cell functions, turned into Python expressions over bit vectors
functions = collections.defaultdict(dict)
for path in args.lib:
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = cell.split(")")[0].strip().strip('"')
        for pin, expression in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"", cell):
            python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            functions[name][pin] = compile(re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python), name, "eval")


class Signatures:
    """Values of every net under the same random patterns at the registers, ports and block pins"""

    def __init__(self, netlist, bias=0):
        self.netlist = netlist
        self.memo = {}
        self.bias = bias

    # A leaf is 1 in half the patterns, or with a bias of n in 1 - 2^-(n+1) (n > 0) or 2^-(1-n) (n < 0)
    def leaf(self, name):
        draws = [int.from_bytes(hashlib.shake_256(f"{name}/{draw}".encode()).digest(PATTERNS // 8), "little")
                 for draw in range(abs(self.bias) + 1)]
        value = draws[0]
        for draw in draws[1:]:
            value = value | draw if self.bias > 0 else value & draw
        return value

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if net is None:
            value = 0
        elif net.startswith("const:"):
            value = MASK if net.endswith("1") else 0
        elif net in netlist.inputs:
            value = self.leaf(f"port:{net}")
        elif net not in netlist.driver:
            value = 0
        else:
            name, pin = netlist.driver[net]
            master = netlist.cells[name]
            if is_register(master) or is_block(master):
                value = self.leaf(f"pin:{name}/{pin}")
            elif pin not in functions.get(master, {}):
                sys.exit(f"patch: no function for {master}/{pin}")
            else:
                inputs = {p: self.of(n) for p, n in netlist.pins[name].items()
                          if netlist.direction(master, p) != "OUTPUT"}
                value = eval(functions[master][pin], {}, {"v": inputs}) & MASK
        self.memo[net] = value
        return value


class Supports:
    """Registers, ports and block pins that each net depends on, by structure"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        if net is None or net.startswith("const:") or (net not in netlist.inputs and net not in netlist.driver):
            support = frozenset()
        elif net in netlist.inputs:
            support = frozenset([f"port:{net}"])
        else:
            name, pin = netlist.driver[net]
            master = netlist.cells[name]
            if is_register(master) or is_block(master):
                support = frozenset([f"pin:{name}/{pin}"])
            else:
                support = frozenset().union(*(self.of(n) for p, n in netlist.pins[name].items()
                                              if netlist.direction(master, p) != "OUTPUT"))
        self.memo[net] = support
        return support


PATTERNS = 1 << 15
MASK = (1 << PATTERNS) - 1


def data_pins(netlist, name):
    master = netlist.cells[name]
    return {pin: net for pin, net in netlist.pins[name].items()
            if netlist.direction(master, pin) != "OUTPUT" and pin not in ("CLK", "SE", "SI")}


# Read the netlists
log(f"reading {args.old}")
old = Netlist(args.old)
log(f"reading {args.new}")
new = Netlist(args.new)
log(f"reading {args.layout}")
layout = Netlist(args.layout)
old_keys = Signatures(old)
new_keys = Signatures(new)
old_supports = Supports(old)
new_supports = Supports(new)
log(f"{len(old.cells)} cells before, {len(new.cells)} after, {len(layout.cells)} in the layout")

# Compare the fan-in of every register, block input and output port
# A net that the patterns rarely set one way is judged by its support too, since the patterns may miss
# the few cases in which it changed. Elsewhere a support that synthesis widened with redundant inputs
# (a checksum's carries, say) does not count as a change.
def rare(key):
    ones = bin(key).count("1")
    return min(ones, PATTERNS - ones) < 64


def differs(old_net, new_net):
    old_key, new_key = old_keys.of(old_net), new_keys.of(new_net)
    if old_key != new_key:
        return True
    return rare(new_key) and old_supports.of(old_net) != new_supports.of(new_net)


old_registers = {n for n, m in old.cells.items() if is_register(m)}
new_registers = {n for n, m in new.cells.items() if is_register(m)}
added = sorted(new_registers - old_registers)
gone = sorted(old_registers - new_registers)
changed = []
for name in sorted(new_registers & old_registers):
    for pin, net in data_pins(new, name).items():
        if differs(old.pins[name].get(pin), net):
            changed.append(name)
            break
blocks_changed = []
for name in sorted(n for n, m in new.cells.items() if is_block(m)):
    for pin, net in data_pins(new, name).items():
        if differs(old.pins[name].get(pin), net):
            blocks_changed.append(f"{name}/{pin}")
ports_changed = [p for p in sorted(new.outputs) if differs(p, p)]
log(f"{len(added)} new registers, {len(gone)} removed, {len(changed)} with a changed fan-in")
log(f"{len(blocks_changed)} block inputs and {len(ports_changed)} output ports with a changed fan-in")
if gone or blocks_changed or ports_changed:
    for item in gone + blocks_changed + ports_changed:
        log(f"not handled: {item}")
    sys.exit("patch: only added registers and changed register inputs can be patched")

# Check a patched layout against the new netlist, register by register
# Scan flops are compared at their data pins, and the lockup latches, which the RTL lacks, are left out.
# Patterns biased towards 1 and towards 0 reach the cases that a wide AND or OR leaves to few patterns.
if args.verify:
    missing = sorted(new_registers - set(layout.cells))
    wrong = []
    for bias in (0, 3, -3):
        layout_keys, new_biased = Signatures(layout, bias), Signatures(new, bias)
        for name in sorted(new_registers & set(layout.cells)):
            for pin, net in data_pins(new, name).items():
                if layout_keys.of(layout.pins[name].get(pin)) != new_biased.of(net) and f"{name}/{pin}" not in wrong:
                    wrong.append(f"{name}/{pin}")
    log(f"verify: {len(new_registers) - len(missing)} registers compared, {len(missing)} missing, {len(wrong)} differ")
    for item in (missing + wrong)[:20]:
        log(f"verify: FAIL {item}")
    sys.exit(1 if missing or wrong else 0)

# Index the layout's nets by key, for the logic that the new cones can share
# The layout's own netlist is read, not the old synthesized one, because the layout's repairs rebuilt
# some cones and left gates of the old names with other functions.
layout_keys = Signatures(layout)
layout_supports = Supports(layout)
old_nets = {}
for net, (name, pin) in layout.driver.items():
    master = layout.cells[name]
    if is_register(master) or is_block(master) or re.match(r"(BUF|TIE)", master):
        continue
    old_nets.setdefault(layout_keys.of(net), []).append((name, pin, net))


# Share an old net only where it has the same support and the patterns set it often enough both ways
# Random patterns cannot tell apart two nets that are rarely 1 (a carry into a high counter bit, say), so
# such nets are copied, not shared.
def shared_net(net, key):
    if rare(key):
        return None
    for name, pin, old_net in old_nets.get(key, []):
        if layout_supports.of(old_net) == new_supports.of(net):
            return name, pin
    return None


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Collect the new cones down to registers, ports, block pins and shared old logic
created = {}
new_nets = {}
sources = {}
edits = []


def source_of(net):
    if net in sources:
        return sources[net]
    key = new_keys.of(net)
    if net is None or net.startswith("const:"):
        result = f"const {net[-1]}" if net else "open"
    elif net in new.inputs:
        result = f"port {net}"
    else:
        name, pin = new.driver[net]
        master = new.cells[name]
        if is_register(master) or is_block(master):
            result = f"pin {layout_name(name)} {pin}"
        elif master.startswith("TIEHI"):
            result = "const 1"
        elif master.startswith("TIELO"):
            result = "const 0"
        elif master.startswith("BUF"):
            result = source_of(new.pins[name]["A"])
        elif shared_net(net, key):
            shared_name, shared_pin = shared_net(net, key)
            result = f"pin {layout_name(shared_name)} {shared_pin}"
        elif shared_net(net, key ^ MASK):
            # Invert an old net of the opposite value rather than copy its cone
            shared_name, shared_pin = shared_net(net, key ^ MASK)
            inverter = f"{args.prefix}{len(created)}"
            created[f"inverter:{net}"] = inverter
            net_name = f"{args.prefix}n{len(new_nets)}"
            new_nets[net] = net_name
            edits.append(f"cell {inverter} INVx1_ASAP7_75t_R")
            edits.append(f"drive {inverter} Y {net_name}")
            edits.append(f"connect {inverter} A pin {layout_name(shared_name)} {shared_pin}")
            result = f"net {net_name}"
        else:
            if name not in created:
                created[name] = f"{args.prefix}{len(created)}"
                edits.append(f"cell {created[name]} {master}")
            net_name = f"{args.prefix}n{len(new_nets)}"
            new_nets[net] = net_name
            edits.append(f"drive {created[name]} {pin} {net_name}")
            result = f"net {net_name}"
            for input_pin, input_net in new.pins[name].items():
                if new.direction(master, input_pin) != "OUTPUT":
                    edits.append(f"connect {created[name]} {input_pin} {source_of(input_net)}")
    sources[net] = result
    return result


# New registers first, so that cones can read them
for name in added:
    master = new.cells[name]
    scan = re.sub(r"^DFF([HL])QN", r"SDF\1", master)
    if scan == master:
        sys.exit(f"patch: no scan twin for {master} of {name}")
    edits.append(f"flop {layout_name(name)} {scan}")
    qn = new.pins[name].get("QN")
    if qn is not None:
        net_name = f"{args.prefix}q{len(new_nets)}"
        new_nets[qn] = net_name
        sources[qn] = f"net {net_name}"
        edits.append(f"drive {layout_name(name)} QN {net_name}")
for name in added + changed:
    for pin, net in data_pins(new, name).items():
        edits.append(f"connect {layout_name(name)} {pin} {source_of(net)}")
    clock = new.pins[name].get("CLK")
    if name in added:
        edits.append(f"clock {layout_name(name)} {source_of(clock)}")

# Count the cones by cell kind
counts = collections.Counter("INVx1" if name.startswith("inverter:") else kind(new.cells[name]) for name in created)
counts.update(kind(re.sub(r"^DFF([HL])QN", r"SDF\1", new.cells[name])) for name in added)
shared = sum(1 for value in sources.values() if value.startswith("pin ") and not re.search(r"\$_DFF|/Q|\.u_ram|u_bank", value))
log(f"cones: {len(created)} gates and {len(added)} flops to add, {shared} nets shared with the old logic")
for name, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
    print(f"  {name:<12} {count}")

with open(args.patch, "w") as out:
    out.write(f"# rst_prev patch from {args.old} and {args.new}\n")
    for name in changed:
        out.write(f"changed {layout_name(name)}\n")
    out.write("\n".join(edits) + "\n")
log(f"wrote {len(edits)} edits to {args.patch}")

# Sweep the old cones in the layout's netlist as the layout stage will
# Every cell in the fan-in of a changed register's data pin, back to registers, blocks and ports, goes
# once nothing reads it any more. Nets that the new cones read stay.
kept = {value.split()[1].replace("\\", "") for value in sources.values() if value.startswith("pin ")}
reads = collections.Counter()
for net, loads in layout.loads.items():
    reads[net] = len(loads) + (1 if net in layout.outputs else 0)
cone = set()
stack = [layout.pins[name].get(pin) for name in changed for pin in data_pins(layout, name)]
for name in changed:
    for pin in data_pins(layout, name):
        reads[layout.pins[name][pin]] -= 1
while stack:
    net = stack.pop()
    if net is None or net not in layout.driver:
        continue
    name, _ = layout.driver[net]
    master = layout.cells[name]
    if name in cone or is_register(master) or is_block(master) or re.match(r"(TIE|FILLER|TAP|DECAP)", master):
        continue
    cone.add(name)
    stack.extend(n for p, n in layout.pins[name].items() if layout.direction(master, p) != "OUTPUT")
removed = set()
progress = True
while progress:
    progress = False
    for name in cone - removed:
        master = layout.cells[name]
        if name in kept:
            continue
        outputs = [n for p, n in layout.pins[name].items() if layout.direction(master, p) == "OUTPUT" and n]
        if all(reads[n] <= 0 for n in outputs):
            removed.add(name)
            progress = True
            for p, n in layout.pins[name].items():
                if n and layout.direction(master, p) != "OUTPUT":
                    reads[n] -= 1
removed_kinds = collections.Counter(kind(layout.cells[name]) for name in removed)
log(f"sweep: {len(removed)} of {len(cone)} cells in the old cones go")
for name, count in sorted(removed_kinds.items(), key=lambda item: (-item[1], item[0]))[:12]:
    print(f"  {name:<12} {count}")

if args.estimate:
    read = set()
    for value in sources.values():
        words = value.replace("\\", "").split()
        if words[0] == "port":
            read.add(words[1])
        elif words[0] == "pin" and words[1] in layout.pins:
            read.add(layout.pins[words[1]].get(words[2]) or f"{words[1]}/{words[2]}")
    unloaded = set()
    for name in removed:
        master = layout.cells[name]
        for pin, net in layout.pins[name].items():
            if net and layout.direction(master, pin) != "OUTPUT" and layout.driver.get(net, ("",))[0] not in removed:
                unloaded.add(net)
    gates, flops = len(created), len(added)
    leaves = 2
    repair = round(0.15 * (gates + flops))
    direct = len(new_nets) + len(read | unloaded) + leaves + 2 * flops
    with open(args.estimate, "w") as out:
        out.write(f"""# Frozen figures expected of the rst_prev ECO, derived before the first layout run
# from {args.old}, {args.new} and {args.layout}
registers_added {flops}
registers_changed {len(changed)}
cone_gates_added {gates}
nets_new {len(new_nets)}
nets_read_by_new_cells {len(read)}
old_cone_cells {len(cone)}
old_cone_cells_removed {len(removed)}
nets_losing_loads {len(unloaded)}
nets_read_or_losing_loads {len(read | unloaded)}

# cells_added: cone gates and new flops, up to {leaves} clock leaf buffers, and {repair} repair buffers
# (15% of the new cells)
cells_added {gates + flops + leaves + repair}
# cells_removed: cells of the old cones that nothing reads once the data pins are moved
cells_removed {len(removed)}
# cells_moved: every start cell stays locked while the new cells are placed
cells_moved 0
# nets_rerouted: the {direct} nets whose pins change (new nets, nets read by new cells, nets that lose a
# load, clock leaves, scan and scan enable hops), and half as many again for neighbours that detailed
# routing rips up
nets_rerouted {round(1.5 * direct)}
""")
    log(f"wrote {args.estimate}")
