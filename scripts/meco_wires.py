#!/usr/bin/env python3
# ============================================================================
# meco_wires.py: routing changes between base and ECO DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("base_def")
parser.add_argument("eco_def")
parser.add_argument("--nets", required=True, help="file for the names of the changed nets")
arguments = parser.parse_args()


def section(text, name, path):
    match = re.search(rf"^{name}\b.*?^END {name}\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"meco_wires: {path} has no {name} section")
    return match.group(0)


def via_layers(text):
    layers = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "VIAS", "DEF"), re.S | re.M):
        cut = re.search(r"\bLAYERS \S+ (\S+) \S+", match.group(2)) or re.search(r"\bRECT (V\d)\b", match.group(2))
        if cut:
            layers[match.group(1)] = cut.group(1)
    return layers


def nets(text, path):
    found = {}
    body = section(text, "NETS", path)
    for match in re.finditer(r"^\s*- (\S+)(.*?)\s;\s*$", body, re.S | re.M):
        routing = match.group(2).split("+ ROUTED", 1)
        found[match.group(1)] = routing[1] if len(routing) == 2 else ""
    return found


# Wire length (DEF units) and vias by layer of one net's routing
def measure(routing, vias, length, cuts):
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "(":
                close = words.index(")", index)
                coordinates = words[index + 1:close]
                if points and len(coordinates) >= 2:
                    x = points[-1][0] if coordinates[0] == "*" else int(coordinates[0])
                    y = points[-1][1] if coordinates[1] == "*" else int(coordinates[1])
                    points.append((x, y))
                elif len(coordinates) >= 2 and "*" not in coordinates[:2]:
                    points.append((int(coordinates[0]), int(coordinates[1])))
                index = close + 1
            elif words[index] == "RECT":
                length[layer + " patch"] += 1
                break
            elif words[index].startswith("+"):
                break
            else:
                name = words[index]
                cut = vias.get(name)
                if cut is None:
                    digits = re.match(r"VIA(\d)\d", name)
                    if not digits:
                        sys.exit(f"meco_wires: via {name} of layer {layer} has no known cut layer")
                    cut = "V" + digits.group(1)
                cuts[cut] += 1
                index += 1
        for start, end in zip(points, points[1:]):
            length[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])


texts = []
for path in (arguments.base_def, arguments.eco_def):
    with open(path) as handle:
        texts.append(handle.read())
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", texts[0], re.M).group(1))

for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
    same = section(texts[0], name, arguments.base_def) == section(texts[1], name, arguments.eco_def)
    print(f"meco_wires: {name:<12} {'unchanged' if same else 'CHANGED'}")

base_nets = nets(texts[0], arguments.base_def)
eco_nets = nets(texts[1], arguments.eco_def)
changed = sorted(name for name in base_nets.keys() | eco_nets.keys() if base_nets.get(name) != eco_nets.get(name))
with open(arguments.nets, "w") as handle:
    for name in changed:
        state = "new" if name not in base_nets else "removed" if name not in eco_nets else "rerouted"
        handle.write(f"{state} {name}\n")
print(f"meco_wires: {len(base_nets)} nets in the base, {len(eco_nets)} after, {len(changed)} with other routing")

# Statements of one net by the layer that they start on
def statements(routing):
    grouped = {}
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.split()
        if words:
            grouped.setdefault(words[0], []).append(" ".join(words))
    return {layer: sorted(lines) for layer, lines in grouped.items()}


touched = set()
for name in changed:
    before, after = statements(base_nets.get(name, "")), statements(eco_nets.get(name, ""))
    touched |= {layer for layer in before.keys() | after.keys() if before.get(layer) != after.get(layer)}

tallies = []
for text, found in zip(texts, (base_nets, eco_nets)):
    vias = via_layers(text)
    length, cuts = Counter(), Counter()
    for name in changed:
        measure(found.get(name, ""), vias, length, cuts)
    tallies.append((length, cuts))

print(f"meco_wires: {'layer':<10} {'base':>12} {'eco':>12}   (changed nets; wires in um, vias and patches counted)")
for layer in sorted(set(tallies[0][0]) | set(tallies[1][0]) | set(tallies[0][1]) | set(tallies[1][1])):
    if layer.startswith("V"):
        print(f"meco_wires: {layer:<10} {tallies[0][1][layer]:>12d} {tallies[1][1][layer]:>12d}")
    elif layer.endswith("patch"):
        print(f"meco_wires: {layer:<10} {tallies[0][0][layer]:>12d} {tallies[1][0][layer]:>12d}")
    else:
        print(f"meco_wires: {layer:<10} {tallies[0][0][layer] / units:>12.3f} {tallies[1][0][layer] / units:>12.3f}")
print(f"meco_wires: statements changed on {' '.join(sorted(touched)) or 'no layer'} (by the layer that each statement names)")
