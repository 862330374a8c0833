#!/usr/bin/env python3
"""South edge pin order with the routed positions."""

import argparse
import re
import sys


def read_def_pins(path):
    """Return the die box and {pin: (layer, x0, y0, x1, y1)} in DEF units."""
    pins = {}
    die = None
    units = None
    entry = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS"):
                entry = ""
            elif line.startswith("END PINS"):
                break
            elif entry is not None:
                entry += line
                if line.rstrip().endswith(";"):
                    name, pin = parse_pin(entry)
                    if pin is not None:
                        pins[name] = pin
                    entry = ""
    if units is None or die is None or not pins:
        sys.exit(f"pin_order: FAIL {path} has no units, die area or pins")
    return units, die, pins


def parse_pin(entry):
    name = entry.split()[1]
    if "+ USE SIGNAL" not in entry:
        return name, None
    layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if len(layers) != 1 or place is None:
        sys.exit(f"pin_order: FAIL can't read the shape and place of {name}")
    if place.group(3) != "N":
        sys.exit(f"pin_order: FAIL {name} is placed {place.group(3)}, only N is read")
    layer, *box = layers[0]
    x, y = int(place.group(1)), int(place.group(2))
    box = [int(value) for value in box]
    return name, (layer, x + box[0], y + box[1], x + box[2], y + box[3])


def read_order(path):
    with open(path) as handle:
        return [line.split()[1] for line in handle if line.startswith("S ")]


def south_rows(def_path, order_path):
    units, die, pins = read_def_pins(def_path)
    order = read_order(order_path)
    rows = []
    for index, name in enumerate(order):
        if name not in pins:
            sys.exit(f"pin_order: FAIL {name} of the order file is not a signal pin of the DEF")
        layer, x0, y0, x1, y1 = pins[name]
        if y0 != die[1]:
            sys.exit(f"pin_order: FAIL {name} does not touch the south edge")
        rows.append((index, name, layer, (x0 + x1) / 2 / units, (y0 + y1) / 2 / units))
    for before, after in zip(rows, rows[1:]):
        if after[3] <= before[3]:
            sys.exit(f"pin_order: FAIL {after[1]} does not lie east of {before[1]}")
    return rows


def format_rows(rows):
    lines = ["# Saponite-R2C south edge pins, west to east",
             "# Position of each pin's centre in um from the block's lower left corner",
             "# index name layer x y"]
    lines += [f"{index} {name} {layer} {x:.3f} {y:.3f}" for index, name, layer, x, y in rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", metavar="WRITTEN", help="compare this written file instead of writing")
    parser.add_argument("def_file")
    parser.add_argument("order_file")
    parser.add_argument("output", nargs="?")
    arguments = parser.parse_args()

    # Read the routed pins in the order file's order
    print(f"pin_order: reading {arguments.def_file}")
    text = format_rows(south_rows(arguments.def_file, arguments.order_file))

    # Compare the written file with the DEF
    if arguments.check:
        with open(arguments.check) as handle:
            written = handle.read()
        if written != text:
            for number, (old, new) in enumerate(zip(written.splitlines(), text.splitlines()), 1):
                if old != new:
                    print(f"pin_order: line {number} reads '{old}', the DEF gives '{new}'")
                    break
            sys.exit(f"pin_order: FAIL {arguments.check} differs from the DEF")
        print(f"pin_order: {len(text.splitlines()) - 3} south pins equal to the DEF, in order")
        return

    # Write the pin order file
    if not arguments.output:
        parser.error("give the output file")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"pin_order: wrote {len(text.splitlines()) - 3} south pins to {arguments.output}")


if __name__ == "__main__":
    main()
