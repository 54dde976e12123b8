# Timing models against the abstract and each other

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--liberty", nargs="+", required=True, help="one mode's models, slowest corner first")
parser.add_argument("--spef", nargs="*", default=[], help="the extractions of the same corners")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, whose die gives the models' area")
arguments = parser.parse_args()

items = 0
failures = 0


def item(name, faults, detail):
    global items, failures
    items += 1
    if not faults:
        print(f"PASS {name}: 0 {detail}")
        return
    failures += 1
    print(f"FAIL {name}: {len(faults)} {detail}")
    for fault in faults[:10]:
        print(f"  {fault}")
    if len(faults) > 10:
        print(f"  and {len(faults) - 10} more")


def finish():
    print(f"check: {items} items, {failures} failed, on {' '.join(arguments.liberty)}")
    sys.exit(1 if failures or items < (5 if arguments.spef else 4) else 0)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        item("input", [f"cannot read {path}: {error.strerror}"], "faults in the input")
        finish()


class Unreadable(Exception):
    pass


# Parse Liberty groups into (name, arguments, attributes, children)
def read_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"\\]+', text)
    position = 0

    def read_group(name, group_arguments):
        nonlocal position
        attributes = {}
        children = []
        while True:
            if position >= len(tokens):
                raise Unreadable(f"the file ends inside group {name}")
            word = tokens[position]
            position += 1
            if word == "}":
                return (name, group_arguments, attributes, children)
            if position >= len(tokens):
                raise Unreadable(f"the file ends after {word}")
            mark = tokens[position]
            position += 1
            if mark == ":":
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[word] = " ".join(value).strip('"')
            elif mark == "(":
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append(read_group(word, values))
                elif tokens[position] == ";":
                    position += 1
                    attributes.setdefault(word, values)
                else:
                    raise Unreadable(f"{tokens[position]} after {word}(...)")
            else:
                raise Unreadable(f"{mark} after {word}")

    if tokens[:2] != ["library", "("]:
        raise Unreadable("no library group at the start")
    position = 2
    name = tokens[position].strip('"')
    position += 3
    return read_group("library", [name])


def pins_of(group):
    for child in group[3]:
        if child[0] == "pin":
            yield child
        elif child[0] == "bus":
            yield from pins_of(child)


# Read the abstract's signal pins
lef_pins = set()
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", read_text(arguments.lef), re.S | re.M):
    use = re.search(r"^\s*USE\s+(\w+)", match.group(2), re.M)
    if use is None or use.group(1) not in ("POWER", "GROUND"):
        lef_pins.add(match.group(1))
if not lef_pins:
    item("input", [f"no signal pins in {arguments.lef}"], "faults in the input")
    finish()

# Read each corner's model of the block
models = []
for path in arguments.liberty:
    try:
        library = read_liberty(read_text(path))
    except (Unreadable, IndexError) as error:
        item("input", [f"cannot read {path}: {error}"], "faults in the input")
        finish()
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [arguments.top]]
    if len(cells) != 1:
        item("input", [f"{path} holds {len(cells)} cells named {arguments.top}"], "faults in the input")
        finish()
    models.append((path, {pin[1][0]: pin for pin in pins_of(cells[0])}, cells[0][2].get("area")))
item("input", [], f"faults in reading {len(models)} models and {len(lef_pins)} signal pins of the abstract")

# Match the pins of every model with the abstract
pin_faults = []
for path, pins, area in models:
    for name in sorted(lef_pins - set(pins))[:5]:
        pin_faults.append(f"{path} lacks pin {name}")
    for name in sorted(set(pins) - lef_pins)[:5]:
        pin_faults.append(f"{path} has pin {name}, which the abstract lacks")
item("pins", pin_faults, "pins that the models and the abstract do not share")


# Read the die of the final DEF
units = None
die = None
try:
    with open(arguments.def_file) as handle:
        for line in handle:
            if match := re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line):
                units = int(match.group(1))
            elif match := re.match(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line):
                die = [int(value) for value in match.groups()]
            elif re.match(r"^\s*(COMPONENTS|PINS)\s", line):
                break
except OSError as error:
    item("input", [f"cannot read {arguments.def_file}: {error.strerror}"], "faults in the input")
    finish()
if units is None or die is None:
    item("input", [f"no UNITS or rectangular DIEAREA in the header of {arguments.def_file}"], "faults in the input")
    finish()
die_area = (die[2] - die[0]) * (die[3] - die[1]) / units / units

# Give every model the die's area
# The writer's own figure is the sum of the cell areas, and the flow replaces
# it, so a model with any other area was not written by the flow.
area_faults = []
for path, pins, area in models:
    try:
        if abs(float(area) - die_area) > 0.01:
            area_faults.append(f"{path} gives area {area} um2")
    except (TypeError, ValueError):
        area_faults.append(f"{path} gives no area")
item("area", area_faults, f"models whose area is not the die's {die_area:.4f} um2 ({(die[2] - die[0]) / units:.3f} by "
     f"{(die[3] - die[1]) / units:.3f} um, {arguments.def_file})")


# Order each clock-to-output arc from the slow corner to the fast one
# Written in one session with several corners loaded, a fast model took the
# slow corner's delays, so each arc must be faster at each faster corner.
def output_arcs(pins):
    arcs = {}
    for name, pin in pins.items():
        if pin[2].get("direction") != "output":
            continue
        for number, timing in enumerate(group for group in pin[3] if group[0] == "timing"):
            if timing[2].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in timing[3]:
                if table[0] in ("cell_rise", "cell_fall"):
                    first = float(table[2]["values"][0].split(",")[0])
                    arcs[(name, timing[2].get("related_pin"), number, table[0])] = first
    return arcs


corner_arcs = [output_arcs(pins) for path, pins, area in models]
order_faults = []
for key, slow in corner_arcs[0].items():
    delays = [arcs.get(key) for arcs in corner_arcs]
    if None in delays:
        order_faults.append(f"{key[0]} from {key[1]}: missing in {arguments.liberty[delays.index(None)]}")
    elif any(later >= earlier for earlier, later in zip(delays, delays[1:])):
        order_faults.append(f"{key[0]} from {key[1]} {key[3]}: " + " ".join(f"{delay:.1f}" for delay in delays) + " ps")
if not corner_arcs[0]:
    order_faults.append(f"no clock-to-output arc in {arguments.liberty[0]}")
example = sorted(key for key in corner_arcs[0] if key[3] == "cell_rise")[:1]
for key in example:
    print(f"check: {key[0]} rises {' '.join(f'{arcs.get(key, 0):.1f}' for arcs in corner_arcs)} ps after {key[1]}, "
          "slowest corner first")
item("corner-order", order_faults, f"of {len(corner_arcs[0])} clock-to-output delays not falling from corner to corner")

# Count the nets of each extraction
# Every corner is extracted from the same wires, so each file must name the
# block and hold the same number of nets.
if arguments.spef:
    spef_faults = []
    counts = []
    for path in arguments.spef:
        design = None
        nets = 0
        try:
            with open(path) as handle:
                for line in handle:
                    if line.startswith("*D_NET"):
                        nets += 1
                    elif design is None and line.startswith("*DESIGN "):
                        design = line.split(None, 1)[1].strip().strip('"')
        except OSError as error:
            spef_faults.append(f"cannot read {path}: {error.strerror}")
            continue
        if design != arguments.top or nets == 0:
            spef_faults.append(f"{path} names design {design} and holds {nets} nets")
        counts.append(nets)
    if len(set(counts)) > 1:
        spef_faults.append(f"the extractions hold {' '.join(str(count) for count in counts)} nets")
    item("extractions", spef_faults, f"faults in {len(arguments.spef)} extractions of {max(counts, default=0)} nets")
finish()
