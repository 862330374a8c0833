#!/usr/bin/env python3
# ECO cone planner

import argparse
import bisect
import collections
import gzip
import hashlib
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--new", required=True, help="netlist of the patched RTL")
parser.add_argument("--old", required=True, help="netlist of the start database")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--expect", nargs="+", required=True,
                    help="registers whose next state must change, or that are new")
parser.add_argument("--prefix", default="eco1")
parser.add_argument("--patterns", type=int, default=65536)
parser.add_argument("--slacks", required=True, help="setup slack and arrival of each start net, in ps")
parser.add_argument("--plan", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


def say(text):
    print("cones: " + text, flush=True)


# Read the cells' pins and functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        braces = [(found.start(), found.group()) for found in re.finditer(r"[{}]", text)]
        starts = [position for position, _ in braces]
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            index = bisect.bisect_left(starts, match.end() - 1)
            depth = 0
            for position, brace in braces[index:]:
                depth += 1 if brace == "{" else -1
                if depth == 0:
                    break
            body = text[match.end():position]
            sequential = bool(re.search(r"\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body or name.startswith("fakeram")
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("pin (")[0].split("pin(")[0])
                pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


# Turn a Liberty function into Python over bit vectors
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'()*+^&|]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            result = "(M ^ %s)" % primary()
        elif token == "(":
            result = expression()
            take()
        elif token in ("0", "1"):
            result = "M" if token == "1" else "0"
        else:
            result = "v['%s']" % token
        while peek() == "'":
            take()
            result = "(M ^ %s)" % result
        return result

    def product():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            result = "(%s & %s)" % (result, primary())
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = "(%s ^ %s)" % (result, product())
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = "(%s | %s)" % (result, exclusive())
        return result

    source = expression()
    return eval("lambda v, M: " + source)


# Read a flat structural netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    instances = {}
    assigns = []
    ports = {}
    statements = re.split(r";(?=(?:[^\\]|\\\S*\s)*$)", text) if False else split_statements(text)
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
            continue
        if head in ("input", "output", "inout"):
            body = statement[len(head):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body, re.S)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in re.split(r"\s*,\s*", names.strip()):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = head
            else:
                for name in re.split(r"\s*,\s*", body):
                    ports[normal(name)] = head
            continue
        if head == "assign":
            left, right = statement[len(head):].split("=", 1)
            assigns.append((normal(left), normal(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit("cones: unparsed statement in %s: %s" % (path, statement[:200]))
        master, name, body = match.group(1), normal(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [normal(bit) for bit in value.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin.group(1), index)] = bit
            elif value:
                pins[pin.group(1)] = normal(value)
        instances[name] = (master, pins)
    return instances, assigns, ports


def split_statements(text):
    statements = []
    current = []
    index = 0
    length = len(text)
    while index < length:
        character = text[index]
        if character == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    statements.append("".join(current))
    return statements


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def pin_direction(cells, master, pin):
    return cells[master]["pins"].get(pin.split("[")[0], ("input", None))[0]


class Netlist:
    def __init__(self, path, cells):
        self.instances, assigns, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                if pins:
                    sys.exit("cones: cell %s of %s has no Liberty" % (master, name))
                continue
            for pin, net in pins.items():
                if pin_direction(cells, master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.cells = cells

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


# Draw the same patterns for the same leaf in both netlists
# Segments differ in their share of ones, and the register address bits
# are counted through every value in the first two, so that rare decodes
# are exercised.
PATTERNS = arguments.patterns
MASK = (1 << PATTERNS) - 1


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    address = re.search(r"access_address\[(\d+)\]", key)
    segment = PATTERNS // len(SEGMENT_WORDS)
    value = 0
    for index, (kind, count) in enumerate(SEGMENT_WORDS):
        if address and index < 2:
            bits = counting_bits(int(address.group(1)) - 2, segment, index)
        else:
            bits = generator.getrandbits(segment)
            for _ in range(count - 1):
                other = generator.getrandbits(segment)
                bits = (bits & other) if kind == "and" else (bits | other)
        value |= bits << (index * segment)
    return value & MASK


# Each segment combines random words: an AND of n words has ones at 2^-n
SEGMENT_WORDS = [("and", 1), ("and", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 5), ("or", 5)]


def counting_bits(bit, length, offset):
    bits = 0
    for position in range(length):
        if ((position + offset * 7) >> bit) & 1:
            bits |= 1 << position
    return bits


class Simulator:
    def __init__(self, netlist, functions, constant_leaves):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.leaf_keys = {}
        self.constant_leaves = constant_leaves

    def leaf_key(self, net):
        if net in self.netlist.driver:
            name, pin = self.netlist.driver[net]
            return "reg:%s/%s" % (name, pin)
        if net in self.netlist.ports:
            return "port:" + net
        return "undriven:" + net

    def value(self, net):
        stack = [net]
        while stack:
            current = self.netlist.resolve(stack[-1])
            if current in self.values:
                self.values[stack.pop()] = self.values[current]
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or self.netlist.cells[self.netlist.instances[driver[0]][0]]["sequential"]:
                key = self.leaf_key(current)
                if key in self.constant_leaves:
                    self.values[current] = self.constant_leaves[key]
                else:
                    self.values[current] = leaf_value(key)
                self.leaf_keys[current] = key
                continue
            name, pin = driver
            master, pins = self.netlist.instances[name]
            missing = [pins[other] for other in self.input_pins(master, pins)
                       if self.netlist.resolve(pins[other]) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {other: self.values[self.netlist.resolve(pins[other])] for other in self.input_pins(master, pins)}
            self.values[current] = self.functions[(master, pin)](inputs, MASK) & MASK
        return self.values[self.netlist.resolve(net)]

    def input_pins(self, master, pins):
        return [pin for pin in pins if pin_direction(self.netlist.cells, master, pin) == "input"]


def compile_all(cells):
    functions = {}
    for name, cell in cells.items():
        if cell["sequential"]:
            continue
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function:
                functions[(name, pin)] = compile_function(function)
    return functions


# Read both netlists and the libraries
say("reading %d Liberty files" % len(arguments.liberty))
cells = read_liberty(arguments.liberty)
functions = compile_all(cells)
say("reading %s" % arguments.new)
new = Netlist(arguments.new, cells)
say("reading %s" % arguments.old)
old = Netlist(arguments.old, cells)

# Hold scan_en at 0, as in functional mode
constants = {"port:scan_en": 0}
new_simulator = Simulator(new, functions, constants)
old_simulator = Simulator(old, functions, constants)


# List the endpoints: data pins of registers, clock gates and macros, and outputs
def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is None or not cell["sequential"]:
            continue
        for pin, net in pins.items():
            if pin_direction(netlist.cells, master, pin) != "input" or pin in ("CLK", "clk", "SE", "SI"):
                continue
            found["%s/%s" % (name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            found["port:" + port] = port
    return found


new_endpoints = endpoints(new)
old_endpoints = endpoints(old)
say("%d endpoints in the patched netlist, %d in the start" % (len(new_endpoints), len(old_endpoints)))

# Compare the next state of every endpoint
changed = []
for key in sorted(new_endpoints):
    new_value = new_simulator.value(new_endpoints[key])
    if key not in old_endpoints:
        changed.append((key, "new"))
        continue
    if old_simulator.value(old_endpoints[key]) != new_value:
        changed.append((key, "changed"))
missing = sorted(set(old_endpoints) - set(new_endpoints))
report = open(arguments.report, "w")
for key, kind in changed:
    report.write("endpoint %s %s\n" % (kind, key))
    say("endpoint %s: %s" % (kind, key))
for key in missing:
    report.write("endpoint removed %s\n" % key)
    say("endpoint removed: %s" % key)

# Check the change against the expected registers
expected = set(arguments.expect)
found_registers = set(key.rsplit("/", 1)[0] for key, kind in changed)
if found_registers != expected or missing:
    say("FAIL: changed endpoints %s, expected %s" % (sorted(found_registers), sorted(expected)))
    sys.exit(1)

# Index the start's nets by function
# Rare functions (fewer than 1 in 4,096 patterns on either value) are
# never matched, since their patterns tell them apart too weakly, and
# are rebuilt from their inputs instead. Every address decode of the
# register map is hit at least 32 times by the counting segments.
say("simulating the start netlist")
by_value = collections.defaultdict(list)
threshold = PATTERNS // 4096
for net in sorted(set(old.driver) | set(old.ports)):
    driver = old.driver.get(net)
    if driver is not None:
        master = old.instances[driver[0]][0]
        if old.cells[master]["sequential"] and not master.startswith(("SDF", "DFF")):
            continue
        if master.startswith(("TIE",)):
            continue
    elif old.ports.get(net) != "input" or net in ("core_clk", "lite_clk", "scan_en"):
        continue
    value = old_simulator.value(net)
    ones = bin(value).count("1")
    if min(ones, PATTERNS - ones) < threshold:
        continue
    by_value[value].append(net)


# Collect the start's cone of an endpoint, to prefer nearby matches
def old_cone(net, limit=4000):
    seen = set()
    stack = [net]
    while stack and len(seen) < limit:
        current = old.resolve(stack.pop())
        if current in seen:
            continue
        seen.add(current)
        driver = old.driver.get(current)
        if driver is None:
            continue
        master, pins = old.instances[driver[0]]
        if old.cells[master]["sequential"]:
            continue
        for pin, other in pins.items():
            if pin_direction(old.cells, master, pin) == "input":
                stack.append(other)
    return seen


# Build the patch
plan = open(arguments.plan, "w")
plan.write("# ECO plan, written by flow/eco1/cones.py\n")
made = {}
counter = [0]
new_flops = {}
added_cells = []


def fresh(kind):
    counter[0] += 1
    return "%s_%s_%d" % (arguments.prefix, kind, counter[0])


def tcl(text):
    return "{" + text + "}"


# Create the new registers first, as their outputs may feed the cones
for key, kind in changed:
    if kind != "new":
        continue
    name = key.rsplit("/", 1)[0]
    if name in new_flops:
        continue
    master, pins = new.instances[name]
    clock = new.resolve(pins["CLK"])
    if clock in new.ports:
        source = "port " + clock
    else:
        source = "gate " + new.driver[clock][0]
    output_net = fresh("net")
    plan.write("eco_flop %s %s %s %s %s\n" % (tcl(name), master, tcl(source.split()[0]), tcl(source.split()[1]), output_net))
    for pin, net in pins.items():
        if pin_direction(new.cells, master, pin) == "output":
            made[new.resolve(net)] = output_net
    new_flops[name] = output_net


INVERTER = "INVx1_ASAP7_75t_R"


# Read the start's setup slacks and arrivals
# Of the start nets with the wanted function, the one that arrives first
# is reused, so that the new gates after it get the most time.
net_slack = {}
net_arrival = {}
with open(arguments.slacks) as handle:
    for line in handle:
        name, slack, arrival = line.rsplit(None, 2)
        name = normal(name.strip("{}"))
        net_slack[name] = float(slack) if slack.lower() != "inf" else float("inf")
        net_arrival[name] = float(arrival) if arrival.lower() not in ("inf", "-inf") else 0.0


def pick(candidates, preferred):
    return sorted(candidates, key=lambda item: (net_arrival.get(item, float("inf")), item not in preferred, item))[0]


def realize(net, preferred):
    net = new.resolve(net)
    if net in made:
        return made[net]
    value = new_simulator.value(net)
    driver = new.driver.get(net)
    is_leaf = driver is None or new.cells[new.instances[driver[0]][0]]["sequential"]
    if is_leaf:
        key = new_simulator.leaf_keys.get(net) or new_simulator.leaf_key(net)
        if key.startswith("port:"):
            made[net] = key[5:]
            plan.write("eco_port_net %s\n" % tcl(key[5:]))
            return key[5:]
        name, pin = key[4:].rsplit("/", 1)
        if name not in old.instances:
            sys.exit("cones: leaf %s is in neither netlist" % key)
        target = old.instances[name][1].get(pin)
        if target is None:
            sys.exit("cones: leaf %s has no net in the start" % key)
        made[net] = target
        return target
    candidates = by_value.get(value, [])
    if candidates:
        made[net] = pick(candidates, preferred)
        report.write("reused %s, slack %.1f ps, arrival %.1f ps\n" % (made[net], net_slack.get(made[net], 0.0), net_arrival.get(made[net], 0.0)))
        return made[net]

    # Invert a start net of the complementary function
    candidates = by_value.get(MASK ^ value, [])
    if candidates:
        source = pick(candidates, preferred)
        instance = fresh("cell")
        output_net = fresh("net")
        plan.write("eco_cell %s %s\n" % (instance, INVERTER))
        plan.write("eco_connect %s A %s\n" % (instance, tcl(source)))
        plan.write("eco_connect %s Y %s\n" % (instance, output_net))
        added_cells.append((instance, INVERTER, "inverse of " + source))
        made[net] = output_net
        return output_net

    name, pin = driver
    master, pins = new.instances[name]
    connections = {}
    for other, other_net in sorted(pins.items()):
        if pin_direction(new.cells, master, other) == "input":
            connections[other] = realize(other_net, preferred)
    instance = fresh("cell")
    output_net = fresh("net")
    plan.write("eco_cell %s %s\n" % (instance, master))
    for other, other_net in sorted(connections.items()):
        plan.write("eco_connect %s %s %s\n" % (instance, other, tcl(other_net)))
    plan.write("eco_connect %s %s %s\n" % (instance, pin, output_net))
    added_cells.append((instance, master, name))
    made[net] = output_net
    return output_net


for key, kind in changed:
    if key.startswith("port:"):
        sys.exit("cones: an output port changed, which the ECO does not handle")
    name, pin = key.rsplit("/", 1)
    net = new_endpoints[key]
    preferred = old_cone(old_endpoints[key]) if key in old_endpoints else set()
    source = realize(net, preferred)
    plan.write("eco_endpoint %s %s %s\n" % (tcl(name), pin, tcl(source)))
    report.write("rewired %s/%s to %s\n" % (name, pin, source))

for instance, master, origin in added_cells:
    report.write("added %s %s as %s\n" % (instance, master, origin))
report.write("cells added %d, flops added %d\n" % (len(added_cells), len(new_flops)))
plan.close()
report.close()
say("%d endpoints rewired, %d cells and %d flops to add" % (len(changed), len(added_cells), len(new_flops)))
