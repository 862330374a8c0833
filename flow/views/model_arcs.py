#!/usr/bin/env python3
"""Write the hand-off timing model from the model writer's output.

usage: model_arcs.py WRITTEN.lib OMITTED.tsv MODEL.lib

The model writer does not follow a cell's output-to-output arcs (the full
adder's CON to SN arc), so where a port's worst path runs through one, the
port's setup or hold arc reads easier than the block. write_model.tcl
measures, for every port, its slack without those arcs less its slack with
them, under the model writer's own conditions (OMITTED.tsv, in ps). That
difference is added to every entry of the port's setup or hold table of the
same port transition, rise_constraint for a rising port and fall_constraint
for a falling one: a larger constraint takes the same amount off the slack.

It fails where it can't place a difference: a negative one, which removing
paths cannot give; an output port's, whose clock-to-output arcs it doesn't
change; or a port without the constraint arc or with constraint arcs to more
than one clock. The model is written only if every difference was placed.
"""

import re
import sys

# Differences below this are rounding of the two timing runs (ps)
RESOLUTION = 0.01

SIDES = {"setup_rise": ("setup", "rise"), "setup_fall": ("setup", "fall"),
         "hold_rise": ("hold", "rise"), "hold_fall": ("hold", "fall")}


def fail(message):
    sys.exit(f"model_arcs: FAIL {message}")


def read_table(path):
    """Return {port: {(side, transition): ps}} of the nonzero differences."""
    differences = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", *SIDES]:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 + len(SIDES):
                fail(f"{path} line {number} can't be read: {line.strip()}")
            port, direction, *values = fields
            for key, text in zip(SIDES, values):
                try:
                    value = float(text)
                except ValueError:
                    fail(f"{path} line {number}: {port} {key} is timed in only one of the two runs ({text})")
                if value < -RESOLUTION:
                    fail(f"{path} line {number}: {port} {key} reads {value} ps worse with paths removed")
                if value <= RESOLUTION:
                    continue
                if direction != "input":
                    fail(f"{path} line {number}: {direction} port {port} needs {value} ps on {key}, "
                         "which this script can't place")
                differences.setdefault(port, {})[SIDES[key]] = value
    return differences


def block_end(text, start):
    """Index just past the brace that closes the block opened at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("the written model has an unclosed block")


def shift_values(block, amount):
    """Add amount to every number of a table's values(...)."""
    found = re.search(r'values\((.*?)\);', block, re.S)
    if not found:
        fail("a constraint table has no values")

    def shift(match):
        return f"{float(match.group(0)) + amount:.3f}"

    values = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", shift, found.group(1))
    return block[:found.start(1)] + values + block[found.end(1):]


def correct_pin(pin, port, wanted):
    """Return the pin's text with its constraint tables shifted."""
    placed = {}
    clocks = set()
    pieces = []
    position = 0
    for match in re.finditer(r"\btiming\(\)\s*\{", pin):
        end = block_end(pin, match.start())
        timing = pin[match.start():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
        side = kind.group(1).split("_")[0] if kind else ""
        if side in ("setup", "hold"):
            clocks.add(related.group(1) if related else "")
        for transition in ("rise", "fall"):
            amount = wanted.get((side, transition))
            if amount is None:
                continue
            table = re.search(rf"\b{transition}_constraint\([^)]*\)\s*\{{", timing)
            if not table:
                continue
            table_end = block_end(timing, table.start())
            timing = timing[:table.start()] + shift_values(timing[table.start():table_end], amount) \
                + timing[table_end:]
            placed[(side, transition)] = placed.get((side, transition), 0) + 1
        pieces.append(pin[position:match.start()])
        pieces.append(timing)
        position = end
    pieces.append(pin[position:])
    if len(clocks) > 1:
        fail(f"{port} has constraint arcs to {sorted(clocks)}, and the differences are per port")
    for key, amount in sorted(wanted.items()):
        if placed.get(key) != 1:
            fail(f"{port} needs {amount} ps on its {key[0]} arc for a {key[1]} port, "
                 f"and the model has {placed.get(key, 0)} such tables")
    return "".join(pieces)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[2])
    written, omitted, model = sys.argv[1:]
    differences = read_table(omitted)
    with open(written) as handle:
        text = handle.read()

    corrected = dict(differences)
    pieces = []
    position = 0
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        port = match.group(1)
        if port not in corrected:
            continue
        end = block_end(text, match.start())
        pieces.append(text[position:match.start()])
        pieces.append(correct_pin(text[match.start():end], port, corrected.pop(port)))
        position = end
    pieces.append(text[position:])
    if corrected:
        fail(f"the written model has no pin {', '.join(sorted(corrected))}")

    # Say in the model what was changed
    lines = [f"{port} {side} {transition} +{amount:.3f} ps"
             for port, wanted in sorted(differences.items())
             for (side, transition), amount in sorted(wanted.items())]
    note = ("/* Constraint arcs corrected by model_arcs.py for paths through output-to-output\n"
            "   cell arcs, which the model writer leaves out: "
            + ("; ".join(lines) if lines else "none needed") + " */\n")
    text = "".join(pieces)
    header = re.search(r"\blibrary\s*\([^)]*\)\s*\{\n", text)
    if not header:
        fail(f"{written} has no library header")
    text = text[:header.end()] + note + text[header.end():]
    with open(model, "w") as handle:
        handle.write(text)
    for line in lines:
        print(f"model_arcs: {line}")
    print(f"model_arcs: wrote {model}, {len(lines)} tables of {len(differences)} ports corrected")


if __name__ == "__main__":
    main()
