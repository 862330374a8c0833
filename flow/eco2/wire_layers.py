# Wiring changes by layer between two layouts

import re
import sys
from collections import defaultdict

if len(sys.argv) != 3:
    sys.exit("usage: wire_layers.py BEFORE.def AFTER.def")


# Read each signal net's wire segments and vias, by layer
def read_wires(path):
    wires = defaultdict(lambda: defaultdict(set))
    section = False
    name = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                section = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if not section:
                continue
            if words[0] == "-":
                name = words[1]
                continue
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW") and index + 1 < len(words):
                    layer = words[index + 1]
            if layer is not None and name is not None and ("ROUTED" in words or "NEW" in words):
                text = " ".join(words)
                segment = text[text.find(layer):]
                wires[name][layer].add(re.sub(r"\s+", " ", segment.rstrip(" ;")))
    return wires


before = read_wires(sys.argv[1])
after = read_wires(sys.argv[2])
print("wire_layers: %d nets before, %d after" % (len(before), len(after)))

# Count the nets whose wiring on each layer differs
changed = defaultdict(set)
for name in set(before) | set(after):
    layers = set(before.get(name, {})) | set(after.get(name, {}))
    for layer in layers:
        if before.get(name, {}).get(layer, set()) != after.get(name, {}).get(layer, set()):
            changed[layer].add(name)
nets = set()
for layer in sorted(changed):
    nets |= changed[layer]
    print("wire_layers: %-4s %5d nets changed" % (layer, len(changed[layer])))
print("wire_layers: %d nets changed on any layer" % len(nets))
for name in sorted(changed.get("M1", set()))[:20]:
    print("wire_layers: M1 changed on %s" % name)
