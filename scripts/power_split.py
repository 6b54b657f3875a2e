#!/usr/bin/env python3
# ============================================================================
# power_split.py
# Instance power and area by class, hold cell paths
# ============================================================================

import argparse
import collections
import os
import re
import sys

CHECK  = "power-split"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True, help="instance power table of a sign-off run")
parser.add_argument("--netlist", required=True, help="flat final netlist")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
parser.add_argument("--def", dest="routed", help="routed DEF, for the clock wire")
parser.add_argument("--out", required=True, help="text report")
parser.add_argument("--tsv", required=True, help="the report's tables")
arguments = parser.parse_args()


def fail(reason):
    print(f"{CHECK} FAIL {reason}")
    sys.exit(1)


def cannot_run(reason):
    fail(f"cannot run: {reason}")


def read_text(path, what):
    if not os.path.isfile(path):
        cannot_run(f"no {what} at {path}")
    with open(path, errors="replace") as stream:
        return stream.read()


def first_of(names, what):
    more = f", and {len(names) - 1} more" if len(names) > 1 else ""
    return f"{what} {names[0]}{more}"


# ============================================================================
# Classes
# ============================================================================

# First match wins. Remap cells are gates that setup repair put in place of
# synthesized logic; buf cells are the delay buffers that an ECO stage places
# on named register pins. Both count as timing repair.
KIT_CELL    = r".*_ASAP7_75t_(L|SL|R)$"
BANK        = r"fakeregfile_64x64$"
ONE_INPUT   = r"(BUF|HB|INV|CKINV)"
CLOCK_PINS  = "clock pins only"
BANKS       = "banks"
REGISTERS   = "registers"
CLOCK_TREE  = "clock tree"
HOLD        = "hold cells"
PHYSICAL    = "physical"
SPARE       = "spare cells"
RULES = [
    # class                   master                              instance name
    (BANKS,                   BANK,                               None),
    (SPARE,                   KIT_CELL,                           r"spare_[a-z]+_\d+_\w+$"),
    (PHYSICAL,                r"(FILLER|DECAP|TAPCELL)",          None),
    (REGISTERS,               r"(SDF[HL]|DFF|ASYNC_DFF|DHL|DLL)", None),
    (CLOCK_TREE,              r"ICG",                             None),
    (CLOCK_TREE,              KIT_CELL,                           r"(clkbuf_|clkload|apb_clock_delay)"),
    (CLOCK_TREE,              ONE_INPUT,                          CLOCK_PINS),
    (HOLD,                    KIT_CELL,                           r"hold\d+$"),
    ("timing repair buffers", KIT_CELL,                           r"((rebuffer|split|load_slew|remap|wire|max_cap|"
                                                                  r"max_length|input|output)\d+|port_\w+)$"),
    ("timing repair buffers", r"(BUF|HB)",                        r"buf\d+$"),
    ("other logic",           KIT_CELL,                           r"(_\d+_|.*[.$].*|scan_out_gate_\d+)$"),
]
CLASSES     = [BANKS, REGISTERS, CLOCK_TREE, HOLD, "timing repair buffers", "other logic", SPARE]
BUFFER      = r"(BUF|HB)"
CLOCK_GATE  = r"ICG"
CLOCK_PORTS = ["clk", "apb_clk"]
ENDPOINTS   = {"D": "register data pin", "SI": "scan input", "SE": "scan enable"}

# ============================================================================
# Instance power
# ============================================================================

instances   = {}
table_lines = read_text(arguments.table, "instance table").splitlines()
if not table_lines:
    cannot_run(f"no instances in {arguments.table} (empty file)")
if table_lines[0].split("\t") != HEADER:
    cannot_run(f"unexpected header in {arguments.table}: {table_lines[0][:80]}")

for number, line in enumerate(table_lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != len(HEADER):
        cannot_run(f"line {number} of {arguments.table} has {len(fields)} fields")
    try:
        watts = [float(field) for field in fields[2:]]
    except ValueError:
        cannot_run(f"line {number} of {arguments.table}: no power for {fields[0]}")
    if fields[0] in instances:
        cannot_run(f"line {number} of {arguments.table}: {fields[0]} listed twice")
    instances[fields[0]] = (fields[1], watts)

if not instances:
    cannot_run(f"no instances in {arguments.table}")

# ============================================================================
# Cell LEFs
# ============================================================================

sizes      = {}
outlines   = {}
directions = {}
clock_pins = {}
bus_widths = {}
for path in arguments.lef:
    master = pin = None
    for line in read_text(path, "LEF").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            master, pin = words[1], None
            directions[master] = {}
            clock_pins[master] = set()
            bus_widths[master] = {}
        elif master is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            try:
                outlines[master] = (float(words[1]), float(words[3]))
                sizes[master] = outlines[master][0] * outlines[master][1]
            except (IndexError, ValueError):
                cannot_run(f"unparsed size of {master} in {path}: {line.strip()}")
        elif words[0] == "PIN" and len(words) > 1:
            pin = words[1]
            bus = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if bus:
                bus_widths[master][bus[1]] = max(bus_widths[master].get(bus[1], 0), int(bus[2]) + 1)
        elif words[0] == "DIRECTION" and pin and len(words) > 1:
            directions[master][pin] = words[1]
        elif words[0] == "USE" and pin and words[1:2] == ["CLOCK"]:
            clock_pins[master].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] in (pin, master):
            master, pin = (None, None) if words[1] == master else (master, None)

# The bank LEF marks no pin as a clock
for master in directions:
    if re.match(BANK, master):
        clock_pins[master] |= {pin for pin in directions[master] if re.fullmatch(r"[rw]?clk", pin)}

# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
KINDS = ("escaped", "name", "constant", "number", "mark")
netlist_text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda comment: "\n" * comment[0].count("\n") or " ",
                      read_text(arguments.netlist, "netlist"), flags=re.S)
tokens  = []
offsets = []
for match in TOKEN.finditer(netlist_text):
    tokens.append((KINDS[match.lastindex - 1], match[match.lastindex]))
    offsets.append(match.start())
tokens.append(("end", None))
offsets.append(len(netlist_text))
position = 0


def peek():
    return tokens[position]


def unparsed(found, expected):
    line = netlist_text.count("\n", 0, offsets[position]) + 1
    cannot_run(f"unparsed line {line} of {arguments.netlist}: {found!r} where {expected} was expected")


def take(kind=None, value=None):
    global position
    token = tokens[position]
    if token[0] == "end" or (kind and token[0] != kind) or (value is not None and token[1] != value):
        unparsed(token[1], repr(value) if value else f"a {kind or 'token'}")
    position += 1
    return token


# Nets are named as in the DEF: escaped brackets, plain bus bits
def net_name(token):
    kind, name = token
    if kind not in ("name", "escaped"):
        unparsed(name, "a name")
    return name.replace("[", "\\[").replace("]", "\\]") if kind == "escaped" else name


def take_range():
    take("mark", "[")
    high = low = int(take("number")[1])
    if peek() == ("mark", ":"):
        take("mark", ":")
        low = int(take("number")[1])
    take("mark", "]")
    return high, low


def bits(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# Bits of a connection, most significant first; None for a constant bit
def take_expression():
    if peek() == ("mark", "{"):
        take("mark", "{")
        result = take_expression()
        while peek() == ("mark", ","):
            take("mark", ",")
            result += take_expression()
        take("mark", "}")
        return result
    if peek()[0] == "constant":
        return [None] * int(take()[1].split("'")[0] or 1)
    if peek()[0] in ("name", "escaped"):
        name = net_name(take())
        if peek() == ("mark", "["):
            return [f"{name}[{index}]" for index in bits(*take_range())]
        if name in ranges:
            return [f"{name}[{index}]" for index in bits(*ranges[name])]
        return [name]
    return []


ports   = {}
ranges  = {}
aliases = []
placed  = {}
modules = 0
while peek()[0] != "end":
    keyword = take()
    if keyword == ("name", "module"):
        modules += 1
        if modules > 1:
            cannot_run(f"more than one module in {arguments.netlist}")
        while take()[1] != ";":
            pass
    elif keyword == ("name", "endmodule"):
        continue
    elif keyword[1] in ("input", "output", "inout", "wire"):
        span = take_range() if peek() == ("mark", "[") else None
        while True:
            name = net_name(take())
            if span:
                ranges[name] = span
            if keyword[1] != "wire":
                ports[name] = keyword[1]
            if take("mark")[1] == ";":
                break
    elif keyword == ("name", "assign"):
        left = take_expression()
        take("mark", "=")
        right = take_expression()
        take("mark", ";")
        if len(left) != len(right):
            cannot_run(f"assign of {len(right)} bits to {len(left)} in {arguments.netlist}")
        aliases += zip(left, right)
    elif keyword[0] in ("name", "escaped"):
        master = keyword[1]
        instance = take()[1]
        connections = {}
        take("mark", "(")
        while peek() != ("mark", ")"):
            take("mark", ".")
            pin = take()[1]
            take("mark", "(")
            connections[pin] = take_expression()
            take("mark", ")")
            if peek() != ("mark", ")"):
                take("mark", ",")
        take("mark", ")")
        take("mark", ";")
        placed[instance] = (master, connections)
    else:
        position -= 1
        unparsed(keyword[1], "a declaration or a cell")
del tokens, offsets, netlist_text

# Assigned nets are one net
parent = {}


def find(net):
    root = net
    while parent.get(root, root) != root:
        root = parent[root]
    while net != root:
        parent[net], net = root, parent.get(net, net)
    return root


for left, right in aliases:
    if left is not None and right is not None and find(left) != find(right):
        parent[find(left)] = find(right)

names_of = collections.defaultdict(set)
for net in list(parent):
    names_of[find(net)].add(net)

# ============================================================================
# Connectivity
# ============================================================================

# Cells of unknown masters stay out of the graph; they fail below
drivers = {}
sinks   = collections.defaultdict(list)
pins_of = {}
for name, direction in ports.items():
    for bit in [f"{name}[{index}]" for index in bits(*ranges[name])] if name in ranges else [name]:
        if direction == "input":
            drivers[find(bit)] = ("port", bit)
        else:
            sinks[find(bit)].append(("port", bit))

for instance, (master, connections) in placed.items():
    if master not in directions:
        continue
    pins = {}
    for pin, nets in connections.items():
        width = bus_widths[master].get(pin)
        if width is None and len(nets) == 1:
            pins[pin] = nets[0]
        elif width == len(nets):
            pins.update((f"{pin}[{width - 1 - offset}]", net) for offset, net in enumerate(nets))
        elif nets:
            cannot_run(f"{instance} pin {pin} has {len(nets)} bits in {arguments.netlist}")
    pins_of[instance] = {}
    for pin, net in pins.items():
        direction = directions[master].get(pin)
        if direction is None:
            cannot_run(f"{instance} of {arguments.netlist} uses pin {pin}, which {master} lacks")
        if net is None:
            continue
        net = find(net)
        pins_of[instance][pin] = net
        if direction in ("OUTPUT", "INOUT"):
            drivers[net] = (instance, pin)
        if direction in ("INPUT", "INOUT"):
            sinks[net].append((instance, pin))


# Input and output net of a connected one-input, one-output cell, else None
def single_input(instance):
    if instance == "port" or instance not in pins_of:
        return None
    pins = directions[placed[instance][0]]
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    through = pins_of[instance].get(inputs[0]), pins_of[instance].get(outputs[0])
    return through if None not in through else None


def is_clock_pin(instance, pin):
    return instance != "port" and pin in clock_pins[placed[instance][0]]


def outputs_of(instance):
    pins = directions[placed[instance][0]]
    return [net for pin, net in pins_of.get(instance, {}).items() if pins[pin] == "OUTPUT"]


# Nets whose sinks are all clock pins, directly or through buffers and
# inverters, and which have at least one
clock_only = {}


def feeds_clock_only(net):
    if net not in clock_only:
        clock_only[net] = False
        result = bool(sinks[net])
        for instance, pin in sinks[net]:
            if is_clock_pin(instance, pin):
                continue
            through = single_input(instance)
            if not (through and re.match(ONE_INPUT, placed[instance][0]) and feeds_clock_only(through[1])):
                result = False
                break
        clock_only[net] = result
    return clock_only[net]


# ============================================================================
# Classification
# ============================================================================

classes      = {}
unclassified = []
for instance, (master, watts) in instances.items():
    for kind, master_pattern, name_pattern in RULES:
        if not re.match(master_pattern, master):
            continue
        if name_pattern == CLOCK_PINS:
            through = single_input(instance) if instance in placed else None
            if not (through and feeds_clock_only(through[1])):
                continue
        elif name_pattern and not re.match(name_pattern, instance):
            continue
        classes[instance] = kind
        break
    else:
        unclassified.append(f"{instance} (master {master})")

if unclassified:
    fail(first_of(unclassified, "unclassified instance"))

absent = [instance for instance in instances if instance not in placed and classes[instance] != PHYSICAL]
if absent:
    fail(first_of(absent, f"not in the netlist {arguments.netlist}:"))

differing = [f"{instance} ({master} in the table, {placed[instance][0]} in the netlist)"
             for instance, (master, watts) in instances.items() if instance in placed and placed[instance][0] != master]
if differing:
    fail(first_of(differing, "another master in the netlist:"))

unsized = sorted({master for master, watts in instances.values() if master not in sizes})
if unsized:
    fail(first_of(unsized, "no LEF size for master"))

# ============================================================================
# Hold cell paths
# ============================================================================

# Inverters end a walk: a register's Q inverter is the source "logic".
def buffer(instance):
    if instance == "port" or not re.match(BUFFER, placed[instance][0]):
        return None
    return single_input(instance)


def source(net):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        instance, pin = drivers[net]
        if instance == "port":
            return "input port"
        through = buffer(instance)
        if not through:
            return "register" if classes.get(instance) == REGISTERS else "logic"
        net = through[0]
    return None


def endpoint(instance, pin):
    if instance == "port":
        return "output port"
    if classes.get(instance) == REGISTERS:
        return ENDPOINTS.get(pin, "logic")
    if classes.get(instance) == BANKS:
        return "bank pin"
    if re.match(CLOCK_GATE, placed[instance][0]):
        return "clock gate"
    return "logic"


def endpoints(net):
    kinds = set()
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in sinks[net]:
            through = buffer(instance)
            if through:
                pending.append(through[1])
            else:
                kinds.add(endpoint(instance, pin))
    return kinds


paths = {}
for instance, kind in classes.items():
    if kind != HOLD:
        continue
    through = single_input(instance)
    if not through:
        fail(f"hold cell {instance} is not a connected one-input cell")
    start = source(through[0])
    if start is None:
        fail(f"hold cell {instance}: no driver behind it")
    ends = endpoints(through[1])
    if not ends:
        fail(f"hold cell {instance} drives no pin")
    paths[instance] = (start, ends.pop() if len(ends) == 1 else "several")

# ============================================================================
# Clock tree
# ============================================================================

# Forward from each clock port through the clock tree cells, from a clock
# gate's clock pin only; a net counts when clock pins lie behind it.
reaches_clock = {}


def reaches_clock_pin(net):
    if net not in reaches_clock:
        reaches_clock[net] = False
        reaches_clock[net] = any(
            is_clock_pin(instance, pin)
            or (instance != "port" and classes.get(instance) == CLOCK_TREE
                and any(reaches_clock_pin(output) for output in outputs_of(instance)))
            for instance, pin in sinks[net])
    return reaches_clock[net]


tree_nets  = {}
tree_cells = {}
for port in CLOCK_PORTS:
    if port not in ports:
        fail(f"no clock port {port} in {arguments.netlist}")
    pending = [find(port)]
    while pending:
        net = pending.pop()
        if net in tree_nets or not reaches_clock_pin(net):
            continue
        tree_nets[net] = port
        for instance, pin in sinks[net]:
            if instance == "port" or classes.get(instance) != CLOCK_TREE:
                continue
            if re.match(CLOCK_GATE, placed[instance][0]) and not is_clock_pin(instance, pin):
                continue
            tree_cells.setdefault(instance, port)
            pending += outputs_of(instance)

unrooted = [instance for instance, kind in classes.items() if kind == CLOCK_TREE and instance not in tree_cells]
if unrooted:
    fail(first_of(unrooted, f"on no tree of {' or '.join(CLOCK_PORTS)}: clock tree cell"))

# ============================================================================
# Clock branches
# ============================================================================

# A gate heads the branch it drives; the rest of a clock's tree, from the
# port to the gates and to the sinks no gate feeds, is one branch more.
branch_nets  = {}
branch_cells = {}
for port in CLOCK_PORTS:
    gated = any(root == port and re.match(CLOCK_GATE, placed[instance][0]) for instance, root in tree_cells.items())
    pending = [(find(port), f"{port} ungated" if gated else port)]
    while pending:
        net, branch = pending.pop()
        if tree_nets.get(net) != port or net in branch_nets:
            continue
        branch_nets[net] = branch
        for instance, pin in sinks[net]:
            if tree_cells.get(instance) != port or instance in branch_cells:
                continue
            if re.match(CLOCK_GATE, placed[instance][0]):
                if not is_clock_pin(instance, pin):
                    continue
                branch_cells[instance] = instance
            else:
                branch_cells[instance] = branch
            pending += [(output, branch_cells[instance]) for output in outputs_of(instance)]

# Sinks
branch_sinks = collections.defaultdict(list)
stray        = []
for net, branch in branch_nets.items():
    for instance, pin in sinks[net]:
        if not is_clock_pin(instance, pin) or re.match(CLOCK_GATE, placed[instance][0]):
            continue
        kind = classes.get(instance)
        if kind in (REGISTERS, BANKS):
            branch_sinks[branch].append(instance)
        else:
            stray.append(f"{instance}/{pin} ({kind or 'not in the table'})")
if stray:
    fail(first_of(stray, "clock pin of neither a register nor a bank:"))

untraced = [f"{instance}/{pin}" for instance, kind in classes.items() if kind in (REGISTERS, BANKS)
            for pin in sorted(clock_pins[placed[instance][0]]) if pins_of[instance].get(pin) not in branch_nets]
if untraced:
    fail(first_of(untraced, "on no clock branch: clock pin"))

# ============================================================================
# Clock wire and sink places
# ============================================================================

# Length of the centre lines between consecutive points of each routed path;
# patches and virtual hops carry no wire.
def routed_length(words):
    length = 0
    previous = None
    routed = False
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            routed, previous = True, None
        elif word == "+" and words[index + 1:index + 2] not in (["SHAPE"], ["MASK"]):
            routed = False
        elif word == "RECT":
            index = words.index(")", index)
        elif word == "(" and routed:
            close = words.index(")", index)
            point = words[index + 1:close]
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            if previous is not None and words[index - 1] != "VIRTUAL":
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close
        index += 1
    return length


def component_place(name, words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                return int(words[index + 2]), int(words[index + 3]), words[index + 5]
            except (ValueError, IndexError):
                cannot_run(f"unparsed place of component {name} in {arguments.routed}")
    fail(f"clock sink {name} has no place in {arguments.routed}")


wire   = collections.Counter()
places = {}
if arguments.routed:
    if not os.path.isfile(arguments.routed):
        cannot_run(f"no routed DEF at {arguments.routed}")
    wanted = {
        "NETS":       {name: net for net in tree_nets for name in names_of.get(net, set()) | {net}},
        "COMPONENTS": {instance: instance for names in branch_sinks.values() for instance in names},
    }
    found   = set()
    micron  = None
    section = None
    current = None
    with open(arguments.routed, errors="replace") as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    micron = float(line.split()[3])
                elif line.startswith(("COMPONENTS ", "NETS ")):
                    section = line.split()[0]
                    ending = "END " + section
                continue
            if line.startswith(ending):
                if section == "NETS":
                    break
                section = None
                continue
            if current is None:
                if not line.lstrip().startswith("- "):
                    continue
                head = line.split(None, 2)
                name = head[1] if len(head) > 1 else ""
                # The DEF escapes brackets in component names, the netlist does not
                if section == "COMPONENTS" and "\\" in name:
                    name = re.sub(r"\\(.)", r"\1", name)
                if name not in wanted[section]:
                    continue
                words = line.split()
                current, statement = wanted[section][name], words[2:]
            else:
                words = line.split()
                statement += words
            if ";" not in words:
                continue
            if section == "COMPONENTS":
                places[current] = component_place(current, statement)
                current = None
                continue
            try:
                wire[current] += routed_length(statement)
            except (ValueError, IndexError):
                cannot_run(f"unparsed routing of net {current} in {arguments.routed}")
            found.add(current)
            current = None
    if micron is None:
        cannot_run(f"no distance units in {arguments.routed}")
    missing = [net for net in tree_nets if net not in found]
    if missing:
        fail(first_of(missing, f"not in {arguments.routed}: clock net"))
    if not any(wire.values()):
        fail(f"no routed clock wire in {arguments.routed}")
    unplaced = [instance for instance in wanted["COMPONENTS"] if instance not in places]
    if unplaced:
        fail(first_of(unplaced, f"not among the components of {arguments.routed}: clock sink"))
    wire   = {net: length / micron / 1000.0 for net, length in wire.items()}
    places = {instance: (x / micron, y / micron, orientation) for instance, (x, y, orientation) in places.items()}

# ============================================================================
# Sums
# ============================================================================

def total(names):
    cells = area = 0
    power = [0.0] * 4
    for instance in names:
        master, watts = instances[instance]
        cells += 1
        area += sizes[master]
        power = [running + value * 1000.0 for running, value in zip(power, watts)]
    return cells, area, power


members = collections.defaultdict(list)
for instance, kind in classes.items():
    members[kind].append(instance)

counted  = [instance for instance, kind in classes.items() if kind != PHYSICAL]
logic    = [instance for instance in counted if classes[instance] != BANKS]
all_row  = total(counted)
cell_row = total(logic)

hold_groups = collections.defaultdict(list)
for instance, path in paths.items():
    hold_groups[path].append(instance)
hold_rows = sorted(hold_groups.items(), key=lambda item: (-len(item[1]), item[0]))

clock_rows = []
for port in CLOCK_PORTS + ["total"]:
    cells = [instance for instance, root in tree_cells.items() if port in (root, "total")]
    gates = sum(1 for instance in cells if re.match(CLOCK_GATE, placed[instance][0]))
    length = sum(wire.get(net, 0.0) for net, root in tree_nets.items() if port in (root, "total"))
    clock_rows.append((port, gates, length, total(cells)))


# Outline box of the sinks, from their places and LEF sizes
def sink_box(names):
    if not places or not names:
        return None
    corners = []
    for instance in names:
        x, y, orientation = places[instance]
        width, height = outlines[placed[instance][0]]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        corners.append((x, y, x + width, y + height))
    return (max(corner[2] for corner in corners) - min(corner[0] for corner in corners),
            max(corner[3] for corner in corners) - min(corner[1] for corner in corners))


branch_rows = []
for branch in sorted(set(branch_nets.values()) | set(branch_cells.values())):
    cells = [instance for instance, owner in branch_cells.items() if owner == branch]
    gates = sum(1 for instance in cells if re.match(CLOCK_GATE, placed[instance][0]))
    length = sum(wire.get(net, 0.0) for net, owner in branch_nets.items() if owner == branch) * 1000.0
    branch_rows.append((branch, len(branch_sinks[branch]), gates, length, total(cells), sink_box(branch_sinks[branch])))
branch_rows.sort(key=lambda row: -row[3])

branch_groups = []
for label, with_gate in (("gated", True), ("ungated", False)):
    chosen = [row for row in branch_rows if bool(row[2]) == with_gate]
    names = {row[0] for row in chosen}
    cells = [instance for instance, owner in branch_cells.items() if owner in names]
    branch_groups.append((f"{label}, {len(chosen)} branches", sum(row[1] for row in chosen),
                          sum(row[2] for row in chosen), sum(row[3] for row in chosen), total(cells)))

# ============================================================================
# Report
# ============================================================================

report = [f"Power split of {arguments.table}",
          f"Netlist {arguments.netlist}",
          f"Routed  {arguments.routed or 'not given, no clock wire'}",
          "",
          f"{'Class':<24}{'Cells':>8}{'Area um2':>12}{'Internal mW':>13}{'Switching mW':>13}"
          f"{'Leakage mW':>13}{'Total mW':>13}"]
rows = [["table", "group", "endpoint", "cells", "area_um2", "internal_mw", "switching_mw", "leakage_mw",
         "total_mw", "gates", "wire_mm", "sinks", "box_width_um", "box_height_um"]]


def add_row(table, group, endpoint, row, gates="", length="", sinks="", box=None):
    cells, area, power = row
    rows.append([table, group, endpoint, cells, f"{area:.3f}", *[f"{value:.4f}" for value in power], gates, length,
                 sinks, *([f"{side:.2f}" for side in box] if box else ["", ""])])


for kind, row in [(kind, total(members[kind])) for kind in CLASSES] + [("total", all_row),
                                                                       ("physical, not counted", total(members[PHYSICAL]))]:
    report.append(f"{kind:<24}{row[0]:>8,}{row[1]:>12,.1f}" + "".join(f"{value:>13.3f}" for value in row[2]))
    add_row("class", kind, "", row)
report.append(f"Cells without banks, taps and fill: {cell_row[0]:,} cells, {cell_row[1]:,.1f} um2, {cell_row[2][3]:.3f} mW")
add_row("class", "cells without banks", "", cell_row)

report += ["", "Hold cells by source and endpoint",
           f"{'Source':<14}{'Endpoint':<20}{'Cells':>8}{'Area um2':>12}{'Total mW':>13}"]
for (start, end), names in hold_rows:
    row = total(names)
    report.append(f"{start:<14}{end:<20}{row[0]:>8,}{row[1]:>12,.1f}{row[2][3]:>13.3f}")
    add_row("hold", start, end, row)

report += ["", "Clock tree",
           f"{'Clock':<14}{'Cells':>8}{'Gates':>8}{'Area um2':>12}{'Wire mm':>10}{'Total mW':>13}"]
for port, gates, length, row in clock_rows:
    shown = f"{length:.2f}" if arguments.routed else "-"
    report.append(f"{port:<14}{row[0]:>8,}{gates:>8,}{row[1]:>12,.1f}{shown:>10}{row[2][3]:>13.3f}")
    add_row("clock", port, "", row, gates, f"{length:.3f}" if arguments.routed else "")

# Cells are the buffers and inverters, while area and power include the gate.
# The tsv counts the gate among the cells, as its clock tree rows do.
report += ["", "Clock tree by branch",
           f"{'Branch':<48}{'Sinks':>8}{'Cells':>8}{'Area um2':>10}{'Wire um':>10}{'Total mW':>10}{'Sink box um':>18}"]
for branch, sink_count, gates, length, row, box in branch_rows:
    shown = f"{length:.1f}" if arguments.routed else "-"
    size = f"{box[0]:.1f} x {box[1]:.1f}" if box else "-"
    report.append(f"{branch:<48}{sink_count:>8,}{row[0] - gates:>8,}{row[1]:>10,.1f}{shown:>10}{row[2][3]:>10.3f}"
                  f"{size:>18}")
    add_row("branch", branch, "", row, gates, f"{length / 1000.0:.4f}" if arguments.routed else "", sink_count, box)
for label, sink_count, gates, length, row in branch_groups:
    shown = f"{length:.1f}" if arguments.routed else "-"
    report.append(f"{label:<48}{sink_count:>8,}{row[0] - gates:>8,}{row[1]:>10,.1f}{shown:>10}{row[2][3]:>10.3f}")
    add_row("branch sum", label, "", row, gates, f"{length / 1000.0:.4f}" if arguments.routed else "", sink_count)

for path, text in ((arguments.out, "\n".join(report) + "\n"),
                   (arguments.tsv, "".join("\t".join(str(field) for field in row) + "\n" for row in rows))):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)

print("\n".join(report))
print(f"{CHECK} PASS {len(classes):,} instances classified, {len(paths):,} hold cells traced; "
      f"{all_row[2][3]:.2f} mW, {cell_row[1]:,.0f} um2 of cells without banks, taps and fill")
