# ECO 2 spare cell plan

import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--near", type=float, default=18.0)
parser.add_argument("--reach", type=float, default=45.0)
arguments = parser.parse_args()


# Read the placed cells and the nets of the base's final layout
def read_def(path):
    components = {}
    pins = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                place = statement.index("(")
                components[name] = (master, int(statement[place + 1]), int(statement[place + 2]))
            else:
                name = statement[1]
                connections = []
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    connections.append((statement[index + 1], statement[index + 2]))
                    index += 4
                nets[name] = connections
                for connection in connections:
                    pins[connection] = name
            statement = []
    return components, pins, nets


components, pins, nets = read_def(arguments.def_file)
print("plan: read %d cells and %d nets" % (len(components), len(nets)))


def find_register(pattern):
    found = [name for name in components if re.match(pattern, name)]
    if len(found) != 1:
        sys.exit("plan: FAIL %d registers match %s" % (len(found), pattern))
    return found[0]


def output_net(instance, pin="QN"):
    net = pins.get((instance, pin))
    if net is None:
        sys.exit("plan: FAIL %s/%s is on no net" % (instance, pin))
    return net


def place(instance):
    master, x, y = components[instance]
    return x / 1000.0, y / 1000.0


class Signal:
    # A net and the value it has when the term that it stands for holds
    def __init__(self, net, holds, x, y, label):
        self.net = net
        self.holds = holds
        self.x = x
        self.y = y
        self.label = label


def register_signal(instance, holds_when_set, label):
    # The flop's QN is the inverse of the register, so a term that asks the
    # register to be 1 holds when QN is 0
    x, y = place(instance)
    return Signal(output_net(instance), 0 if holds_when_set else 1, x, y, label)


# Gather the spare islands
islands = {}
for name, (master, x, y) in components.items():
    match = re.match(r"^spare_(\d+)_(\w+)$", name)
    if not match:
        continue
    island = "spare_" + match.group(1)
    islands.setdefault(island, {"cells": {}, "xs": [], "ys": []})
    islands[island]["cells"][match.group(2)] = name
    islands[island]["xs"].append(x / 1000.0)
    islands[island]["ys"].append(y / 1000.0)
for island in islands.values():
    island["x"] = sum(island["xs"]) / len(island["xs"])
    island["y"] = sum(island["ys"]) / len(island["ys"])
print("plan: %d islands" % len(islands))

KINDS = {
    "NOR3": (["nor3"], ["A", "B", "C"]),
    "NOR2": (["nor2_0", "nor2_1"], ["A", "B"]),
    "OR2": (["or2"], ["A", "B"]),
    "NAND3": (["nand3"], ["A", "B", "C"]),
    "NAND2": (["nand2_0", "nand2_1"], ["A", "B"]),
    "AND2": (["and2"], ["A", "B"]),
    "AOI22": (["aoi22"], ["A1", "A2", "B1", "B2"]),
    "INV": (["inv_0", "inv_1"], ["A"]),
    "FLOP": (["flop_0", "flop_1"], ["D"]),
}
used = set()
rows = []
gates = []


def take(kind, x, y, reach):
    # Take the free spare of a kind in the island nearest a point
    best = None
    for name, island in islands.items():
        for suffix in KINDS[kind][0]:
            cell = island["cells"].get(suffix)
            if cell is None or cell in used:
                continue
            distance = math.hypot(island["x"] - x, island["y"] - y)
            if distance <= reach and (best is None or distance < best[0]):
                best = (distance, name, cell, island)
    if best is None:
        return None
    used.add(best[2])
    return best


def gate(kind, inputs, net, label, reach=None):
    x = sum(signal.x for signal in inputs) / len(inputs)
    y = sum(signal.y for signal in inputs) / len(inputs)
    found = take(kind, x, y, reach or arguments.reach)
    if found is None:
        return None
    distance, island_name, cell, island = found
    for pin, signal in zip(KINDS[kind][1], inputs):
        rows.append((island_name, cell, pin, signal.net))
    rows.append((island_name, cell, "Y", net))
    gates.append((label, kind, cell, [signal.label for signal in inputs], distance))
    return Signal(net, None, island["x"], island["y"], label)


# Reduce terms to one that holds when all hold
# Terms that hold at 0 go into NOR gates (which then give 1) or pairs into
# an OR2, terms that hold at 1 into NAND gates (which then give 0) or pairs
# into an AND2. Each level groups neighbours by place. The first level
# takes a narrower gate close by before a wider one further away, since
# its wires load the counters' own nets, and the last pair of terms that
# hold at 0 meets in an OR2, so that the result holds at 0 without an
# inverter.
def all_of(terms, prefix):
    level = 0
    while len(terms) > 1:
        level += 1
        next_terms = []
        for holds in (0, 1):
            group_terms = [term for term in terms if term.holds == holds]
            if len(group_terms) < 2:
                next_terms.extend(group_terms)
                continue
            remaining = sorted(group_terms, key=lambda term: (term.x, term.y))
            index = 0
            while len(remaining) > 1:
                seed = remaining.pop(0)
                remaining.sort(key=lambda term: math.hypot(term.x - seed.x, term.y - seed.y))
                size = 2 if len(remaining) in (1, 3) else 3
                group = [seed] + remaining[:size - 1]
                del remaining[:size - 1]
                wide, narrow, pair = ("NOR3", "NOR2", "OR2") if holds == 0 else ("NAND3", "NAND2", "AND2")
                net = "%s_%d_%d" % (prefix, level, index)
                result = None
                last = len(terms) == len(group)
                if last and holds == 0 and len(group) == 2:
                    result = gate(pair, group, net, net)
                    if result is not None:
                        result.holds = 0
                        next_terms.append(result)
                        index += 1
                        continue
                reaches = (arguments.near, arguments.reach) if level == 1 else (arguments.reach,)
                for reach in reaches:
                    if len(group) == 3:
                        result = gate(wide, group, net, net, reach)
                    if result is None:
                        result = gate(narrow, group[:2], net, net, reach)
                        if result is not None and len(group) == 3:
                            remaining.insert(0, group[2])
                    if result is not None:
                        result.holds = 1 - holds
                        break
                if result is None:
                    result = gate(pair, group[:2], net, net)
                    if result is None:
                        sys.exit("plan: FAIL no spare within reach joins %s" % ", ".join(term.label for term in group))
                    if len(group) == 3:
                        remaining.insert(0, group[2])
                    result.holds = holds
                next_terms.append(result)
                index += 1
            next_terms.extend(remaining)
        if len(next_terms) == len(terms):
            # One term of each kind: invert the one that holds at 1
            one = [term for term in next_terms if term.holds == 1][0]
            inverted = gate("INV", [one], "%s_%d_invert" % (prefix, level), "%s_%d_invert" % (prefix, level))
            inverted.holds = 0
            next_terms = [term for term in next_terms if term is not one] + [inverted]
        terms = next_terms
    return terms[0]


# Name the registers that the change reads
def bit_registers(name, width):
    return [find_register(r"^u_control\.%s\\\[%d\\\]\$" % (name, bit)) for bit in range(width)]


stall_bits = bit_registers("stall_cycles", 32)
low_bits = bit_registers("job_cycles_low", 4)
high_bits = bit_registers("job_cycles_high", 28)
stall_cycle = find_register(r"^u_ingress\.stall_cycle\$")
job_running = find_register(r"^u_control\.job_running\$")
clear = find_register(r"^u_control\.clear\$")
core_reset = find_register(r"^u_core_reset_sync\.output_stage\\\[1\\\]\$")
gates_by_name = {
    "stall": "u_control.u_gate_stall_cycles.u_icg",
    "job_low": "u_control.u_gate_job_cycles_low.u_icg",
    "job_high": "u_control.u_gate_job_cycles_high.u_icg",
}
for instance in gates_by_name.values():
    if instance not in components:
        sys.exit("plan: FAIL no clock gate %s" % instance)

# Pick the two spare flops nearest the counters
counter_x = sum(place(name)[0] for name in stall_bits + high_bits) / 60
counter_y = sum(place(name)[1] for name in stall_bits + high_bits) / 60
flops = {}
for counter in ("stall", "job"):
    found = take("FLOP", counter_x, counter_y, 1000.0)
    flops[counter] = found[2]
    gates.append(("%s_saturated" % counter, "FLOP", found[2], [], found[0]))
print("plan: saturation registers in %s and %s" % (flops["stall"], flops["job"]))


def saturation_signal(counter):
    x, y = place(flops[counter])
    return Signal(output_net(flops[counter]), None, x, y, "%s_saturated_n" % counter)


# Build the saturation terms
# STALL_CYCLES steps to all ones when it holds 0xFFFFFFFE and a stall cycle
# counts; JOB_CYCLES when its high part is all ones, its low part 0xE and
# the job runs. Bit 0 must be 0, so its term holds when its QN is 1.
def count_terms(bits, label):
    terms = []
    for bit, register in enumerate(bits):
        terms.append(register_signal(register, bit != 0, "%s[%d]" % (label, bit)))
    return terms


stall_terms = count_terms(stall_bits, "stall_cycles")
stall_terms.append(register_signal(stall_cycle, True, "stall_cycle"))
job_terms = count_terms(low_bits, "job_cycles_low")
job_terms += [register_signal(register, True, "job_cycles_high[%d]" % bit) for bit, register in enumerate(high_bits)]
job_terms.append(register_signal(job_running, True, "job_running"))

# Clear the counters on core reset or clear
not_reset = register_signal(core_reset, True, "core_reset_n")
not_clear = register_signal(clear, True, "clear_n")
counters_clear = gate("NAND2", [not_reset, not_clear], "eco2_counters_clear", "counters_clear")

for counter, terms in (("stall", stall_terms), ("job", job_terms)):
    step = all_of(terms, "eco2_%s_full" % counter)
    if step.holds == 1:
        step = gate("INV", [step], "eco2_%s_full_n" % counter, "%s_full_n" % counter)
    saturated_n = saturation_signal(counter)

    # Set on the step to all ones, hold until the clear
    # next = ~(saturated_n & step_n | counters_clear), one AOI22 with its
    # second pair on the clear.
    inputs = [saturated_n, step, counters_clear, counters_clear]
    next_state = gate("AOI22", inputs, "eco2_%s_next" % counter, "%s_next" % counter)
    rows.append((flops[counter].rsplit("_flop", 1)[0], flops[counter], "D", next_state.net))

    # Stop the counter's gates once saturated, unless the counters clear
    allowed = gate("OR2", [counters_clear, saturated_n], "eco2_%s_allowed" % counter, "%s_allowed" % counter)
    for gate_key in ([counter] if counter == "stall" else ["job_low", "job_high"]):
        instance = gates_by_name[gate_key]
        old = Signal(pins[(instance, "ENA")], None, *place(instance), label="%s_enable" % gate_key)
        enable = gate("AND2", [old, allowed], "eco2_%s_enable" % gate_key, "%s_enable" % gate_key)
        rows.append(("-", instance, "ENA", enable.net))

# Move revision bit 0 onto the TIEHI of bit 1
low_tie = "u_control.u_revision.u_bit0"
high_tie = "u_control.u_revision.u_bit1"
low_net = pins[(low_tie, "L")]
high_net = pins[(high_tie, "H")]
for instance, pin in nets[low_net]:
    if instance != low_tie:
        rows.append(("-", instance, pin, high_net))

# Check every net named and write the table
for island, cell, pin, net in rows:
    if cell not in components:
        sys.exit("plan: FAIL no cell %s" % cell)
with open(arguments.table, "w") as table:
    table.write("# ECO 2 on the spare-cell base: written by flow/eco2/plan.py from the base's final layout\n")
    table.write("# Each row connects a pin to a net; an island of - marks a cell of the design.\n")
    table.write("# island\tcell\tpin\tnet\n")
    for row in rows:
        table.write("\t".join(row) + "\n")
    table.write("# gates: term, kind, cell, inputs, distance from the inputs' centre in um\n")
    for label, kind, cell, inputs, distance in gates:
        table.write("# %s\t%s\t%s\t%s\t%.1f\n" % (label, kind, cell, " ".join(inputs), distance))
print("plan: %d spare cells, %d connections, written to %s" % (len(used), len(rows), arguments.table))
