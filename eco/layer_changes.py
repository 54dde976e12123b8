# ECO layer changes

import argparse
import collections
import re
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF of the base layout")
parser.add_argument("--after", required=True, help="DEF of the patched layout")
parser.add_argument("--before", help="DEF that the stage read, whose other nets must come through unchanged")
parser.add_argument("--changed", help="file of the nets that the stage routed, one a line")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--frozen", default="", help="layers that the ECO may not change")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"eco: FAIL {text}")


# Read the layer order and the layers of each via from the kit
layer_order = []
via_layers = {}
with open(arguments.tech_lef) as lef:
    via = None
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None and re.fullmatch(r"[MV][1-9]", words[1]):
            layer_order.append(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            via_layers[via] = []
        elif via is not None and words[0] == "LAYER":
            via_layers[via].append(words[1])
        elif via is not None and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None


# Split a DEF into its sections, and each section into its entries
def read_def(path):
    start = time.time()
    sections = {}
    section = None
    entry = None
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|NONDEFAULTRULES)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                    sections[section] = []
                elif stripped and not stripped.startswith("#"):
                    sections.setdefault("HEADER", []).append(stripped)
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if stripped.startswith("- "):
                entry = [stripped]
                sections[section].append(entry)
            elif entry is not None:
                entry.append(stripped)
    print(f"eco: read {path} in {time.time() - start:.0f} s")
    return sections


def named(entries):
    table = {}
    for entry in entries:
        table[entry[0].split()[1]] = " ".join(entry)
    return table


def def_via_layers(entries):
    for entry in entries:
        words = " ".join(entry).split()
        name = words[1]
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers += words[index + 1:index + 4]
            elif word == "RECT" and index + 1 < len(words):
                layers.append(words[index + 1])
        via_layers[name] = sorted(set(layers))


# List the shapes of a net's wiring by layer
# Each wire segment, via and patch becomes one item on each layer that it
# touches. Items are compared as written, which is exact for wiring that was
# copied and conservative for wiring that was written anew.
def shapes(text, special):
    items = collections.Counter()
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    rule = ""
    if "NONDEFAULTRULE" in words:
        rule = words[words.index("NONDEFAULTRULE") + 1]
    index = 0
    layer = None
    width = rule
    shape = ""
    last = None
    previous = None
    mask = ""
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD") and index + 1 < len(words):
            if word == "SHIELD":
                index += 1
            layer = words[index + 1]
            index += 2
            width = rule
            if special and index < len(words) and re.fullmatch(r"-?\d+", words[index]):
                width = words[index]
                index += 1
            shape = ""
            last = None
            previous = None
            continue
        if layer is None:
            index += 1
            continue
        if word == "SHAPE":
            shape = words[index + 1]
            index += 2
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word in ("TAPER", "+", ";"):
            index += 1
        elif word in ("TAPERRULE", "STYLE"):
            width = f"{width}:{words[index + 1]}"
            index += 2
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" and last else values[0]
            y = last[1] if values[1] == "*" and last else values[1]
            point = (x, y, values[2] if len(values) > 2 else "")
            if last is not None and previous == "point":
                items[(layer, "wire", width, shape, mask, last, point)] += 1
                mask = ""
            last = point
            previous = "point"
            index = close + 1
        elif word == "RECT":
            if words[index + 1] == "(":
                close = words.index(")", index)
                items[(layer, "patch", mask, last, tuple(words[index + 2:close]))] += 1
                index = close + 1
            else:
                close = words.index(")", words.index(")", index) + 1)
                items[(words[index + 1], "rect", mask, tuple(words[index + 2:close + 1]))] += 1
                index = close + 1
            mask = ""
            previous = "rect"
        elif word == "POLYGON":
            close = index + 2
            while close < len(words) and words[close] == "(":
                close = words.index(")", close) + 1
            items[(words[index + 1], "polygon", mask, tuple(words[index + 2:close]))] += 1
            index = close
        elif word == "VIRTUAL":
            close = words.index(")", index)
            last = (words[index + 2], words[index + 3], "")
            previous = "virtual"
            index = close + 1
        elif word in via_layers:
            repeat = ()
            step = index + 1
            if step < len(words) and words[step] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                repeat = (words[step],)
                step += 1
            if step < len(words) and words[step] == "DO":
                repeat += tuple(words[step:step + 7])
                step += 7
            for via_layer in via_layers[word]:
                items[(via_layer, "via", word, mask, last, repeat)] += 1
            mask = ""
            previous = "via"
            index = step
        else:
            index += 1
    return items


def compare(kind, before, after, by_layer):
    differing = [name for name in set(before) | set(after) if before.get(name) != after.get(name)]
    for name in differing:
        for item, count in shapes(before.get(name, ""), kind == "special").items():
            by_layer[item[0]][item] -= count
        for item, count in shapes(after.get(name, ""), kind == "special").items():
            by_layer[item[0]][item] += count
    return differing


base = read_def(arguments.base)
after = read_def(arguments.after)
for sections in (base, after):
    def_via_layers(sections.get("VIAS", []))

# Compare the cells, the ports, the blockages and the header
# The ECO is metal-only, so every cell stays with its master and place, and
# the ports, the reserved tracks and the rows are as in the base.
for section in ("COMPONENTS", "PINS"):
    old = named(base.get(section, []))
    new = named(after.get(section, []))
    differing = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
    if differing:
        fail(f"{len(differing)} entries of {section} differ from the base, such as {', '.join(differing[:3])}")
for section in ("BLOCKAGES", "HEADER", "NONDEFAULTRULES"):
    old = collections.Counter(" ".join(entry) if isinstance(entry, list) else entry for entry in base.get(section, []))
    new = collections.Counter(" ".join(entry) if isinstance(entry, list) else entry for entry in after.get(section, []))
    if old != new:
        fail(f"{sum(((old - new) + (new - old)).values())} lines of {section} differ from the base")

# Compare the wiring, layer by layer
by_layer = collections.defaultdict(collections.Counter)
special_nets = compare("special", named(base.get("SPECIALNETS", [])), named(after.get("SPECIALNETS", [])), by_layer)
base_nets = named(base.get("NETS", []))
after_nets = named(after.get("NETS", []))
nets = compare("regular", base_nets, after_nets, by_layer)
added = [name for name in nets if name not in base_nets]
removed = [name for name in nets if name not in after_nets]
changed_layers = []
lines = []
for layer in layer_order:
    counter = by_layer.get(layer, collections.Counter())
    gained = sum(count for count in counter.values() if count > 0)
    lost = -sum(count for count in counter.values() if count < 0)
    if gained or lost:
        changed_layers.append(layer)
        lines.append(f"{layer}: {gained} shapes added, {lost} removed")
for layer in by_layer:
    if layer not in layer_order and any(by_layer[layer].values()):
        fail(f"shapes changed on {layer}, which is no metal or via layer of the kit")
unchanged = [layer for layer in layer_order if layer not in changed_layers]
if special_nets:
    fail(f"the special nets {', '.join(sorted(special_nets)[:3])} differ from the base")
frozen = arguments.frozen.split()
for layer in changed_layers:
    if layer in frozen:
        fail(f"frozen layer {layer} changed")

# Check that the stage changed no other net
if arguments.before:
    routed = set(open(arguments.changed).read().split()) if arguments.changed else set()
    before_nets = named(read_def(arguments.before).get("NETS", []))
    moved = sorted(name for name in set(before_nets) | set(after_nets)
                   if name not in routed and before_nets.get(name) != after_nets.get(name))
    if moved:
        fail(f"{len(moved)} nets that the stage did not route differ from {arguments.before}, such as {', '.join(moved[:3])}")
    else:
        print(f"eco: every net but the {len(routed)} routed is as in {arguments.before}")

with open(arguments.out, "w") as out:
    out.write(f"changed: {' '.join(changed_layers)}\n")
    out.write(f"unchanged: {' '.join(unchanged)}\n")
    out.write(f"nets: {len(nets)} differ from the base, {len(added)} added, {len(removed)} removed\n")
    for line in lines:
        out.write(line + "\n")
    out.write("frozen = [" + ", ".join(f'"{layer}"' for layer in unchanged) + "]\n")
print(f"eco: layers changed from the base: {' '.join(changed_layers) or 'none'}")
print(f"eco: layers unchanged: {' '.join(unchanged)}")
print(f"eco: {len(nets)} nets differ from the base, {len(added)} added, {len(removed)} removed")
for line in lines:
    print(f"eco: {line}")
print(f"eco: {len(failures)} failed")
sys.exit(1 if failures else 0)
