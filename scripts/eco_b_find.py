#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="revision A's netlist of the top")
parser.add_argument("--top", default="opc_bridge")
parser.add_argument("--libs", required=True, help="Liberty files of every cell in the netlist")
parser.add_argument("--counters", default="u_egress.u_credits.held", help="name of the credit counter registers")
parser.add_argument("--out", required=True)
args = parser.parse_args()

CHANNELS = {"request": 0, "snoop": 1, "response": 2, "shared": 3}
WIDTH = 6
BITS = len(CHANNELS) * WIDTH
SPACE = 1 << BITS
ONES = (1 << SPACE) - 1
failures = []


def fail(name, text):
    failures.append(name)
    print(f"FAIL {name}: {text}")


# LIBERTY
# Pins, directions and output functions of every cell. Pins inside a
# test_cell group describe the scan flop again and are skipped.
LIBERTY = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)"?'
                     r'|(?<![\w_])function\s*:\s*"([^"]*)"|\b(ff|latch|test_cell)\b\s*[\({]')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        in_test = False
        for match in LIBERTY.finditer(text):
            group, name, direction, function, special = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "sequential": False})
                pin = None
                in_test = False
            elif cell is None or in_test:
                continue
            elif group in ("pin", "bus"):
                pin = name
            elif direction and pin:
                cell["pins"][pin] = direction
            elif function is not None and pin:
                cell["functions"][pin] = function
            elif special in ("ff", "latch"):
                cell["sequential"] = True
            elif special == "test_cell":
                in_test = True
    return cells


# Liberty functions become Python expressions over a dict of pin values, in
# which NOT is an XOR with the mask of all ones
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(mask ^ {primary()})"
        if token == "(":
            inner = either()
            take()
            result = inner
        elif token in ("0", "1"):
            result = "0" if token == "0" else "mask"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(mask ^ {result})"
        return result

    def both():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    code = either()
    if position != len(tokens):
        raise ValueError(f"unparsed function '{text}'")
    return eval(f"lambda v, mask: {code}")


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.*?);", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "reg"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"FAIL netlist: no module {top} in {path}")
    body = match.group(1)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"FAIL netlist: {path} has assign statements, which the finder does not read")
    ports = {}
    for port in PORT.finditer(body):
        direction, bus, high, low, names = port.groups()
        for name in names.split(","):
            name = plain(name)
            if not bus:
                ports[name] = direction
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    instances = {}
    for found in INSTANCE.finditer(body):
        cell, name, pins = found.groups()
        if cell in KEYWORDS:
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            nets = [plain(part) for part in NET.findall(net)]
            connections[pin] = nets[0] if len(nets) == 1 else nets
        instances[plain(name)] = (cell, connections)
    return ports, instances


cells = read_liberty(args.libs.split())
ports, instances = read_netlist(args.netlist, args.top)
print(f"eco_b_find: {len(instances)} instances in {args.netlist}, {len(cells)} cells in the Liberty files")

# CONNECTIVITY
# A net is driven by the output pin of a known cell or by an input port. Any
# pin of an unknown cell or bus makes its net unknown, which keeps it out of
# the counter logic.
driver = {}
loads = {}
unknown = set()
for name, direction in ports.items():
    if direction == "input":
        driver[name] = ("port", name)
    else:
        loads.setdefault(name, []).append(("port", name))
for name, (cell, connections) in instances.items():
    library = cells.get(cell)
    for pin, net in connections.items():
        nets = net if isinstance(net, list) else [net]
        direction = library["pins"].get(pin) if library else None
        for each in nets:
            if re.match(r"\d+'", each):
                continue
            if direction is None or isinstance(net, list):
                unknown.add(each)
            elif direction == "output":
                driver[each] = (name, pin)
            else:
                loads.setdefault(each, []).append((name, pin))

# COUNTER REGISTERS
# Each counter bit comes from its flop's QN, so a register value is the
# complement of the count bit.
pattern = re.compile(re.escape(args.counters) + r"\[(\d+)\]\[(\d+)\](\$\S*)?$")
registers = {}
for name, (cell, connections) in instances.items():
    found = pattern.match(name)
    if found:
        key = (int(found.group(1)), int(found.group(2)))
        if key in registers:
            fail("registers", f"two flops for {args.counters}[{key[0]}][{key[1]}]: {registers[key][0]} and {name}")
        registers[key] = (name, connections.get("QN"))
for channel in range(len(CHANNELS)):
    for bit in range(WIDTH):
        if (channel, bit) not in registers:
            fail("registers", f"no flop for {args.counters}[{channel}][{bit}]")
        elif registers[(channel, bit)][1] is None:
            fail("registers", f"{registers[(channel, bit)][0]} has no QN output")
if failures:
    sys.exit(1)


def pattern_of(index):
    """Bit i of the vector is bit `index` of the counter value i"""
    width = 1 << index
    vector = ((1 << width) - 1) << width
    length = 2 * width
    while length < SPACE:
        vector |= vector << length
        length *= 2
    return vector


def variable(channel, bit):
    return channel * WIDTH + bit


count_bits = {key: pattern_of(variable(*key)) for key in registers}

# COUNTER LOGIC
# Every combinational cell whose inputs are all counter nets, found forward
# from the registers, and simulated in that order over every counter value.
value = {}
for key, (name, net) in registers.items():
    value[net] = ONES ^ count_bits[key]
functions = {}
waiting = {}
order = []
ready = [net for net in value]
while ready:
    net = ready.pop()
    for name in sorted({name for name, pin in loads.get(net, [])}):
        if name == "port" or name in waiting and waiting[name] == 0:
            continue
        cell, connections = instances[name]
        library = cells.get(cell)
        if library is None or library["sequential"] or not library["functions"]:
            continue
        inputs = [pin for pin, direction in library["pins"].items() if direction == "input" and pin in connections]
        if name not in waiting:
            waiting[name] = len({connections[pin] for pin in inputs})
        waiting[name] -= 1
        if waiting[name] == 0:
            order.append(name)
            for output in library["functions"]:
                target = connections.get(output)
                if target and target not in unknown and target not in value:
                    value[target] = None
                    ready.append(target)

for name in order:
    cell, connections = instances[name]
    library = cells[cell]
    inputs = {pin: value[connections[pin]] for pin, direction in library["pins"].items()
              if direction == "input" and pin in connections}
    for output, text in library["functions"].items():
        if output not in connections:
            continue
        if cell not in functions:
            functions[cell] = {}
        if output not in functions[cell]:
            functions[cell][output] = compile_function(text)
        value[connections[output]] = functions[cell][output](inputs, ONES)
counter_nets = {net for net, bits in value.items() if bits is not None}
print(f"eco_b_find: {len(order)} cells and {len(counter_nets)} nets whose inputs are the credit counters alone")


# RTL FUNCTIONS
# The outputs of opc_egress_credits, bit-parallel over the counter values
def counter_value(channel):
    return [count_bits[(channel, bit)] for bit in range(WIDTH)]


def at_least(bits, limit):
    """count >= limit, for a constant limit"""
    if limit <= 0:
        return ONES
    if limit >= 1 << len(bits):
        return 0
    result = ONES
    for index in range(len(bits)):
        if limit >> index & 1:
            result = bits[index] & result
        else:
            result = bits[index] | result
    return result


def any_set(bits):
    result = 0
    for bit in bits:
        result |= bit
    return result


request = counter_value(CHANNELS["request"])
snoop = counter_value(CHANNELS["snoop"])
shared = counter_value(CHANNELS["shared"])


def exactly(bits, number):
    return at_least(bits, number) & (ONES ^ at_least(bits, number + 1))


def line_ok(channel_bits, extra):
    """held[3] >= need + extra, or need == 0 when extra is not 0"""
    result = at_least(channel_bits, 3)
    for count in range(3):
        result |= exactly(channel_bits, count) & at_least(shared, 3 - count + extra)
    return result


targets = {
    "ok_single[VC_REQ]": (any_set(request) | any_set(shared), any_set(request) | at_least(shared, 4)),
    "ok_line[VC_REQ]": (line_ok(request, 0), line_ok(request, 3)),
    "ok_single[VC_SNP]": (any_set(snoop) | any_set(shared), any_set(snoop) | at_least(shared, 4)),
}
snoop_line = line_ok(snoop, 0)

# Functions of revision A that the stage may take instead of building them
# from the counters
helpers = {
    "request_below_four": ONES ^ at_least(request, 4),
    "request_nonzero": any_set(request),
    "request_three": at_least(request, 3),
    "shared_below_four": ONES ^ at_least(shared, 4),
    "shared_four": at_least(shared, 4),
    "shared_below_eight": ONES ^ at_least(shared, 8),
    "shared_bit5": shared[5],
}

# Shorter terms for a pin whose other pins in its group already hold the
# rest: the signal, the literal that the pin must give, and whether that
# literal is the signal itself or its complement. The snoop signals also
# hold no line, which the finder leaves to the line select.
shorter = {
    "ok_single[VC_REQ]": [("req_single_shared", helpers["shared_below_four"], False)],
    "ok_single[VC_SNP]": [("snp_empty_low", ONES ^ (snoop[0] | snoop[1]), True),
                          ("snp_empty_shared", helpers["shared_below_four"], True)],
}


# GROUPS WHERE COUNTER LOGIC ENTERS THE REST
# A group of input pins of a cell is a product group when the cell sees it
# only through the AND of one literal per pin: the outputs take one value
# for that pattern of the group and another, the same for every other
# pattern. A single pin is always one. A term that synthesis split over
# several pins of one cell (B1 to B3 of an AO331, say) is found as such a
# group, and a term that has a net of its own as a single pin.
truth_tables = {}


def truth_table(cell, inputs):
    key = (cell, tuple(inputs))
    if key not in truth_tables:
        library = cells[cell]
        table = {}
        for output, text in library["functions"].items():
            if output not in functions.setdefault(cell, {}):
                functions[cell][output] = compile_function(text)
            rows = []
            for row in range(1 << len(inputs)):
                rows.append(functions[cell][output]({pin: row >> index & 1 for index, pin in enumerate(inputs)}, 1))
            table[output] = rows
        truth_tables[key] = table
    return truth_tables[key]


def literal_patterns(cell, inputs, group):
    """Polarities (one bit a pin of the group) for which the group is a product group"""
    table = truth_table(cell, inputs)
    positions = [inputs.index(pin) for pin in group]
    others = [index for index in range(len(inputs)) if index not in positions]
    found = []
    for polarity in range(1 << len(group)):
        good = True
        for rows in table.values():
            for rest in range(1 << len(others)):
                base = sum((rest >> index & 1) << position for index, position in enumerate(others))
                seen = set()
                for pattern in range(1 << len(group)):
                    if pattern == polarity:
                        continue
                    row = base + sum((pattern >> index & 1) << position for index, position in enumerate(positions))
                    seen.add(rows[row])
                if len(seen) > 1:
                    good = False
                    break
            if not good:
                break
        if good:
            found.append(polarity)
    return found


def literal(net, positive):
    return value[net] if positive else ONES ^ value[net]


frontier = []
for name, (cell, connections) in instances.items():
    library = cells.get(cell)
    if library is None or library["sequential"] or not library["functions"]:
        continue
    outputs = [connections.get(pin) for pin in library["functions"]]
    if all(net in counter_nets for net in outputs if net):
        continue
    inputs = sorted(pin for pin, direction in library["pins"].items() if direction == "input" and pin in connections)
    counter_pins = [pin for pin in inputs if connections[pin] in counter_nets]
    if counter_pins:
        frontier.append((name, cell, inputs, counter_pins))

# Registers and ports that take a counter net directly are reported, since a
# term that ends there cannot be moved by the change
for net in counter_nets:
    for name, pin in loads.get(net, []):
        if name == "port" or cells[instances[name][0]]["sequential"]:
            for label, (before, after) in targets.items():
                if value[net] in (before, ONES ^ before):
                    fail(label, f"its net {net} drives {name}/{pin}, a register or port")

# A request line passes only where a single flit does, so synthesis may
# give either request term any value where the other one decides (the single
# term where the line check passes, the line term where the single check
# fails). Such a term is taken only where no exact one exists, and the
# change gives it the exact function of revision B, for which the same
# holds. The snoop term has no such freedom in revision B, so it must be exact.
care = {"ok_single[VC_REQ]": ONES ^ targets["ok_line[VC_REQ]"][0], "ok_line[VC_REQ]": targets["ok_single[VC_REQ]"][0]}
matches = {label: [] for label in targets}
loose = {label: [] for label in targets}
line_selects = []
for name, cell, inputs, counter_pins in frontier:
    connections = instances[name][1]
    others = [pin for pin in inputs if pin not in counter_pins]
    for size in range(1, len(counter_pins) + 1):
        for group in itertools.combinations(counter_pins, size):
            # Terms of the counters alone
            polarities = [1] if size == 1 else literal_patterns(cell, inputs, group)
            for polarity in polarities:
                product = ONES
                for index, pin in enumerate(group):
                    product &= literal(connections[pin], polarity >> index & 1)
                for label, (before, after) in targets.items():
                    if product == before:
                        matches[label].append((name, group, polarity, "ok"))
                    elif product == ONES ^ before:
                        matches[label].append((name, group, polarity, "not"))
                    elif label in care:
                        if product & care[label] == before & care[label]:
                            loose[label].append((name, group, polarity, "ok"))
                        elif product & care[label] == (ONES ^ before) & care[label]:
                            loose[label].append((name, group, polarity, "not"))

            # The snoop channel's line select, beside its line term
            for select in others:
                members = list(group) + [select]
                for polarity in literal_patterns(cell, inputs, members):
                    product = ONES
                    for index, pin in enumerate(group):
                        product &= literal(connections[pin], polarity >> index & 1)
                    if product in (snoop_line, ONES ^ snoop_line):
                        positive = "positive" if polarity >> size & 1 else "negative"
                        line_selects.append(((connections[select], positive), name, select, members, polarity))


def maximal(found):
    """Per cell, the groups that no larger matching group holds"""
    kept = []
    for entry in found:
        name, group = entry[0], set(entry[1])
        if not any(other[0] == name and group < set(other[1]) for other in found):
            kept.append(entry)
    return kept


def implied_by(function, net, positive):
    return function & (ONES ^ literal(net, positive)) == 0


# MOVES
# Each term's group takes its revision B function on one pin. The other pins
# of the group move too unless the new function already implies their
# literal. Where the other pins of a group already hold the rest of the
# term, a shorter term on the one pin is enough. Requests need no line select:
# in revision B too a request line passes only where a single flit does.
signals = {"ok_single[VC_REQ]": "req_single", "ok_line[VC_REQ]": "req_line", "ok_single[VC_SNP]": "snp_empty"}
moves = []
for label, found in matches.items():
    if not found and loose[label]:
        found = loose[label]
        print(f"eco_b_find: {label} has no exact term, so terms that agree with it where it decides are taken")
    found = maximal(found)
    if not found:
        fail(label, "not found: no group of cell inputs carries the revision A function or its complement")
        continue
    for name, group, polarity, form in found:
        connections = instances[name][1]
        before, after = targets[label]
        overlaps = [other for other in found if other[0] == name and other[1] != group and set(other[1]) & set(group)]
        if overlaps:
            fail(label, f"ambiguous: overlapping groups {group} and {overlaps[0][1]} on {name}")
            continue
        if label == "ok_single[VC_SNP]":
            # The new term is the blocked form, no single credit and no
            # line, so the line select must come in
            same = form == "not"
            full = (ONES ^ after) if same else None
        else:
            same = form == "ok"
            full = after if same else ONES ^ after
        sign = {pin: polarity >> index & 1 for index, pin in enumerate(group)}
        options = []
        for carrier in group:
            others = [pin for pin in group if pin != carrier]
            rest = [pin for pin in others
                    if full is None or not implied_by(full, connections[pin], sign[pin])]
            options.append((1, len(rest), carrier, rest, signals[label], same))
            if full is None:
                continue
            for index, (signal, part, direct) in enumerate(shorter.get(label, [])):
                held = part
                for pin in others:
                    held &= literal(connections[pin], sign[pin])
                if held == full:
                    options.append((0, index, carrier, [], signal, direct))
        rank, count, carrier, rest, signal, direct = min(options)
        for pin in [carrier] + rest:
            positive = bool(sign[pin]) == direct
            moves.append((name, pin, connections[pin], signal, "positive" if positive else "negative", label))
        text = " ".join(f"{pin}={connections[pin]}" for pin in group)
        print(f"eco_b_find: {label} ({form}) enters {name} ({instances[name][0]}) at {text}, "
              f"moving {' '.join([carrier] + rest)} to {signal}")

# HELPERS
# A helper found in either polarity is taken, the true one first. Every net
# of that function carries exactly it, so the first by name will do.
found_helpers = {}
for label, function in helpers.items():
    nets = sorted(net for net in counter_nets if value[net] == function)
    complements = sorted(net for net in counter_nets if value[net] == ONES ^ function)
    if nets:
        found_helpers[label] = (nets[0], "positive")
    elif complements:
        found_helpers[label] = (complements[0], "negative")
    else:
        found_helpers[label] = ("", "none")
    print(f"eco_b_find: helper {label}: {found_helpers[label][0] or 'none, built from the counters'}"
          f" ({found_helpers[label][1]})")

# The line select must be whole. Synthesis may split the line condition over
# several inputs that join the line term in one product, in its own cell or
# in the next one, and taking one of them alone would be wrong.
def other_factor(name, select, members, polarity):
    cell, connections = instances[name]
    library = cells[cell]
    inputs = sorted(pin for pin, direction in library["pins"].items() if direction == "input" and pin in connections)
    for pin in inputs:
        if pin in members or connections[pin] in counter_nets:
            continue
        for wider in literal_patterns(cell, inputs, list(members) + [pin]):
            if wider & ((1 << len(members)) - 1) == polarity:
                return f"{name}/{pin} ({connections[pin]})"
    if set(members) != set(inputs) or len(library["functions"]) != 1:
        return None

    # The whole cell is the product, so follow its output through inverters
    # and buffers to the cells that take it
    output = connections[next(iter(library["functions"]))]
    rows = truth_table(cell, inputs)[next(iter(library["functions"]))]
    pattern = sum((polarity >> members.index(pin) & 1) << index for index, pin in enumerate(inputs))
    positive = rows[pattern] == 1
    frontier_nets = [(output, positive)]
    while frontier_nets:
        net, positive = frontier_nets.pop()
        for load, pin in loads.get(net, []):
            if load == "port":
                continue
            cell, connections = instances[load]
            library = cells.get(cell)
            if library is None or library["sequential"] or not library["functions"]:
                continue
            inputs = sorted(pin for pin, direction in library["pins"].items() if direction == "input" and pin in connections)
            if len(inputs) == 1 and len(library["functions"]) == 1:
                rows = truth_table(cell, inputs)[next(iter(library["functions"]))]
                frontier_nets.append((connections[next(iter(library["functions"]))], positive == (rows[1] == 1)))
                continue
            for other in inputs:
                if other == pin or connections[other] in counter_nets or connections[other] == net:
                    continue
                for wider in literal_patterns(cell, inputs, [pin, other]):
                    if (wider & 1) == positive:
                        return f"{load}/{other} ({connections[other]})"
    return None


selects = sorted({entry[0] for entry in line_selects})
if "ok_single[VC_SNP]" in matches and matches["ok_single[VC_SNP]"]:
    if not selects:
        fail("snoop line select", "not found: no group holds the snoop channel's line term with one other input")
    elif len(selects) > 1:
        fail("snoop line select", f"ambiguous: {', '.join(f'{net} ({sign})' for net, sign in selects)}")
    else:
        for entry in line_selects:
            if entry[0] == selects[0]:
                factor = other_factor(*entry[1:])
                if factor:
                    fail("snoop line select", f"ambiguous: {selects[0][0]} is ANDed with {factor} in the line term, "
                         "so it may be only part of the line select")
        print(f"eco_b_find: snoop line select {selects[0][0]} ({selects[0][1]}), beside the line term at {entry[1]}/{entry[2]}")

pins = [(name, pin) for name, pin, *rest in moves]
if len(set(pins)) != len(pins):
    fail("moves", "one pin would take two functions")
if failures:
    print(f"ECO B FIND FAIL: {len(failures)} of the needed functions")
    sys.exit(1)


# OUTPUT
# One Tcl list a line, read by the revision B stage
def driver_name(net):
    source = driver.get(net)
    return source[0] if source else ""


lines = []
for channel, bit in sorted(registers):
    lines.append(f"register {{held[{channel}][{bit}]}} {{{registers[(channel, bit)][0]}}} QN")
net, positive = selects[0]
lines.append(f"net line_select {{{net}}} {{{driver_name(net)}}} {positive}")
for label, (net, positive) in found_helpers.items():
    lines.append(f"net {label} {{{net}}} {{{driver_name(net)}}} {positive}")
for name, pin, net, signal, polarity, label in moves:
    lines.append(f"move {{{name}}} {pin} {{{net}}} {{{driver_name(net)}}} {signal} {polarity}")
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"eco_b_find: {len(moves)} pins to move")
