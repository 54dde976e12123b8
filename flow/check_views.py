# Timing models against the abstract and each other

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--liberty", nargs="+", required=True, help="one mode's models, slowest corner first")
parser.add_argument("--spef", nargs="*", default=[], help="the extractions of the same corners")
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
    sys.exit(1 if failures or items < (4 if arguments.spef else 3) else 0)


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
    models.append((path, {pin[1][0]: pin for pin in pins_of(cells[0])}))
item("input", [], f"faults in reading {len(models)} models and {len(lef_pins)} signal pins of the abstract")

# Match the pins of every model with the abstract
pin_faults = []
for path, pins in models:
    for name in sorted(lef_pins - set(pins))[:5]:
        pin_faults.append(f"{path} lacks pin {name}")
    for name in sorted(set(pins) - lef_pins)[:5]:
        pin_faults.append(f"{path} has pin {name}, which the abstract lacks")
item("pins", pin_faults, "pins that the models and the abstract do not share")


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


corner_arcs = [output_arcs(pins) for path, pins in models]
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
