#!/usr/bin/env python3
"""Slack comparison of the readback views."""

import math
import re
import sys

# Worst slacks of the design must agree to the written precision.
WORST_TOLERANCE = 0.01

# The model must give each port's slack to within this many ps of the
# routed block under the same constraints. Its arcs are tables over slew
# and load, and the top's drivers and loads fall between their points, so
# interpolation leaves about a picosecond. Three is small against the 8 ps
# hold uncertainty and the 10 ps hold margin of the layout.
MODEL_TOLERANCE = 3.0

# Leave the clock and reset ports out of the model comparison
# A clock port's slack in the block is that of the paths inside it, which
# the model doesn't hold, and a reset pin is only bounded by a maximum delay
# to its synchronizer inside the block.
MODEL_SKIPPED = {"core_clk", "lite_clk", "core_rst_n", "lite_rst_n"}


def read_slacks(path):
    worst = {}
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = to_number(fields[2], path, number)
            elif fields[0] == "port" and len(fields) == 4:
                ports[fields[1]] = (to_number(fields[2], path, number), to_number(fields[3], path, number))
            else:
                sys.exit(f"compare: FAIL {path} line {number} can't be read: {line.strip()}")
    if set(worst) != {"setup", "hold"} or not ports:
        sys.exit(f"compare: FAIL {path} lacks the worst slacks or the port slacks")
    return worst, ports


def to_number(text, path, number):
    if text in ("INF", "-INF"):
        return math.inf if text == "INF" else -math.inf
    try:
        return float(text)
    except ValueError:
        sys.exit(f"compare: FAIL {path} line {number} has no slack but '{text}'")


def read_spread(sdc_path):
    """Largest early to late spread of the reference registers' clock arrival."""
    spreads = []
    with open(sdc_path) as handle:
        for line in handle:
            found = re.search(r"clock arrival ([-0-9.]+) ps early, ([-0-9.]+) ps late", line)
            if found:
                spreads.append(float(found.group(2)) - float(found.group(1)))
    if not spreads:
        sys.exit(f"compare: FAIL {sdc_path} names no reference register")
    return max(spreads)


def differences(reference, other, signal_only):
    """Yield (port, side, reference slack, other slack) of the common ports."""
    names = set(reference)
    if signal_only:
        names -= {"VDD", "VSS"}
    missing = names ^ set(other)
    if missing:
        sys.exit(f"compare: FAIL the port lists differ in {', '.join(sorted(missing)[:5])}")
    for name in sorted(names):
        for index, side in enumerate(("setup", "hold")):
            yield name, side, reference[name][index], other[name][index]


def compare_worst(reference, reference_ports, other, spread):
    """Compare the worst slacks, which may differ only where a port path is worst."""
    failed = 0
    for index, side in enumerate(("setup", "hold")):
        loss = reference[side] - other[side]
        port_worst = min(slacks[index] for slacks in reference_ports.values())
        through_port = abs(port_worst - reference[side]) <= WORST_TOLERANCE
        if abs(loss) <= WORST_TOLERANCE:
            state = "ok, equal"
        elif through_port and 0 < loss <= spread + WORST_TOLERANCE:
            state = f"ok, {loss:.3f} ps worse on a port path"
        else:
            state = "FAIL"
            failed += 1
        print(f"compare: worst {side} {reference[side]:.3f} ps, with the view {other[side]:.3f} ps, {state}")
    return failed


def check_sdc(project_path, view_path, sdc_path):
    project_worst, project_ports = read_slacks(project_path)
    view_worst, view_ports = read_slacks(view_path)

    # Each port may read worse by up to the spread of its clock reference
    # The project's constraints time each port against a register's own
    # clock path and credit the path it shares with the other register. The
    # numbers hold the arrival alone, so that credit is lost, and it can't
    # exceed the early to late spread at the reference register.
    spread = read_spread(sdc_path)
    failed = compare_worst(project_worst, project_ports, view_worst, spread)

    # The chip reads the view alone, so it may source nothing
    with open(sdc_path) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"\s*source\s", line) or re.search(r"at_mean_arrival|mean_clock_arrival", line):
                print(f"compare: {sdc_path} line {number} needs a file from outside, FAIL")
                failed += 1
    worst_loss = (0.0, "")
    for name, side, project, view in differences(project_ports, view_ports, False):
        if math.isinf(project) or math.isinf(view):
            if project != view:
                print(f"compare: {name} {side} is timed in only one of the two, FAIL")
                failed += 1
            continue
        loss = project - view
        if loss < -WORST_TOLERANCE or loss > spread + WORST_TOLERANCE:
            print(f"compare: {name} {side} {project:.3f} ps, with the view {view:.3f} ps, FAIL")
            failed += 1
        worst_loss = max(worst_loss, (loss, f"{name} {side}"))
    print(f"compare: {len(project_ports)} ports, at most {worst_loss[0]:.3f} ps worse with the view "
          f"({worst_loss[1]}), allowed {spread:.3f} ps and none better")
    return failed


def check_model(block_path, model_path):
    _, block_ports = read_slacks(block_path)
    _, model_ports = read_slacks(model_path)
    failed = 0
    largest = (0.0, "")
    count = 0
    for name, side, block, model in differences(block_ports, model_ports, True):
        if name in MODEL_SKIPPED:
            continue
        count += 1
        if math.isinf(block) or math.isinf(model):
            if block != model:
                print(f"compare: {name} {side} is timed in only one of the two, FAIL")
                failed += 1
            continue
        delta = model - block
        if abs(delta) > MODEL_TOLERANCE:
            print(f"compare: {name} {side} block {block:.3f} ps, model {model:.3f} ps, FAIL")
            failed += 1
        largest = max(largest, (abs(delta), f"{name} {side} block {block:.3f} ps, model {model:.3f} ps"))
    print(f"compare: {count // 2} ports, {len(MODEL_SKIPPED)} clock and reset ports left out, largest difference {largest[0]:.3f} ps ({largest[1]}), "
          f"allowed {MODEL_TOLERANCE} ps")
    return failed


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "sdc":
        failed = check_sdc(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "model":
        failed = check_model(*sys.argv[2:])
    else:
        sys.exit("usage: compare.py sdc PROJECT VIEW SDC | compare.py model BLOCK MODEL")
    if failed:
        sys.exit(f"compare: FAIL {failed} comparisons out of bounds")
    print("compare: passed")


if __name__ == "__main__":
    main()
