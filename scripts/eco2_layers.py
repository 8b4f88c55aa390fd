"""Nets rerouted and the metal and via layers changed between two DEFs of one block.

The ECO of a metal revision may change only wiring: the components, pins and supply wiring must
be equal, and each net's routed shapes are compared as sets. The layers of the shapes that differ
are the masks that the revision cuts.

usage: python3 scripts/eco2_layers.py START_DEF FINAL_DEF
"""

import collections
import re
import sys


def fail(message):
    sys.exit(f"eco2_layers: {message}")


def sections(path):
    found = {}
    name = None
    lines = []
    for line in open(path):
        match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;", line)
        if match:
            name = match.group(1)
            lines = []
            continue
        if name and line.startswith(f"END {name}"):
            found[name] = "".join(lines)
            name = None
            continue
        if name:
            lines.append(line)
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in found:
            fail(f"{path} has no {name} section")
    return found


def shapes(text):
    """Each net's routed statements, with '*' coordinates filled in, as a set of (layer, text)."""
    nets = {}
    for entry in text.split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        routed = entry.split("+ ROUTED", 1)
        statements = set()
        if len(routed) == 2:
            for statement in re.split(r"\bNEW\b", routed[1]):
                statement = statement.split("+", 1)[0].strip()
                if not statement:
                    continue
                layer = statement.split()[0]
                points = re.findall(r"\(\s*([^)]*)\)", statement)
                x = y = None
                filled = []
                for point in points:
                    values = point.split()
                    if values[0] == "*":
                        values[0] = x
                    if len(values) > 1 and values[1] == "*":
                        values[1] = y
                    x, y = values[0], values[1] if len(values) > 1 else y
                    filled.append(" ".join(values))
                tail = re.sub(r"\([^)]*\)", "", statement).split()[1:]
                if len(filled) > 1 or "RECT" in tail:
                    statements.add((layer, f"{layer} {' '.join(filled)} {' '.join(tail)}"))
                for word in tail:
                    match = re.match(r"VIA(\d)(\d)", word)
                    if match:
                        statements.add((f"V{match.group(1)}", f"{word} {filled[0]}"))
                    elif word not in ("RECT", "TAPER", "MASK", "VIRTUAL") and not word.lstrip("-").isdigit():
                        fail(f"net {name}: unknown word {word}")
        nets[name] = statements
    return nets


start = sections(sys.argv[1])
final = sections(sys.argv[2])
for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
    print(f"{name.lower()}: {'equal' if start[name] == final[name] else 'DIFFER'}")
before = shapes(start["NETS"])
after = shapes(final["NETS"])
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
rerouted = []
layers = collections.Counter()
for name in sorted(set(before) & set(after)):
    difference = before[name] ^ after[name]
    if difference:
        rerouted.append(name)
        layers.update(layer for layer, text in difference)
for name in added:
    layers.update(layer for layer, text in after[name])
print(f"nets: {len(before)} before, {len(after)} after, {len(added)} new, {len(removed)} removed, "
      f"{len(rerouted)} of the others rerouted")
order = sorted(layers, key=lambda layer: (int(layer[1:]), layer[0] == "V"))
print("shapes changed by layer: " + ", ".join(f"{layer} {layers[layer]}" for layer in order))
print("layers changed: " + " ".join(order))
for name in added:
    print(f"  new {name}")
for name in rerouted:
    print(f"  rerouted {name}")
if start["COMPONENTS"] != final["COMPONENTS"]:
    fail("the components differ, so the change is not metal only")
