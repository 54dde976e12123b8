# Reserved tracks in a LEF abstract

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--tech", required=True, help="technology LEF of the kit")
parser.add_argument("--tracks", required=True, help="track script of the kit")
parser.add_argument("--layers", nargs="+", required=True)
parser.add_argument("--period", type=int, required=True)
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
parser.add_argument("--signal-layers", nargs="+", required=True, help="layers that must carry obstructions")
parser.add_argument("--supply-layer", required=True, help="top supply layer, which carries the power pins")
parser.add_argument("--plan", nargs="*", default=[], help="side and layer of each interface, as pattern=side:layer")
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
    print(f"check: {items} items, {failures} failed, on {arguments.lef}")
    sys.exit(1 if failures or items < 9 else 0)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        item("input", [f"cannot read {path}: {error.strerror}"], "faults in the input")
        finish()


class Unreadable(Exception):
    pass


# Read the macro's size, pin shapes and obstructions
# Any statement inside a port or the obstructions other than LAYER and RECT
# stops the check, since a shape it cannot read might cover a track.
def read_abstract(text):
    tokens = re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()
    position = 0
    scale = None
    macros = []

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable("the file ends inside a statement")
        position += 1
        return tokens[position - 1]

    def skip_statement():
        while take() != ";":
            pass

    def read_shapes(shapes, end_word):
        layer = None
        while True:
            word = take()
            if word == "END":
                return
            if word == "LAYER":
                layer = take()
                skip_statement()
            elif word == "RECT":
                values = []
                word = take()
                if word == "MASK":
                    take()
                    word = take()
                while word != ";":
                    values.append(float(word))
                    word = take()
                if len(values) != 4 or layer is None:
                    raise Unreadable(f"a RECT in {end_word} without a layer or with {len(values)} numbers")
                x0, y0, x1, y1 = (round(value * scale) for value in values)
                shapes.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                raise Unreadable(f"{word} in {end_word}, where only LAYER and RECT are read")

    while position < len(tokens):
        word = take()
        if word == "UNITS":
            while (word := take()) != "END":
                if word == "DATABASE":
                    take()
                    scale = int(float(take()))
                    skip_statement()
            take()
        elif word == "MACRO":
            if scale is None:
                raise Unreadable("no DATABASE MICRONS before the macro")
            macro = {"name": take(), "size": None, "pins": {}, "obstructions": {}, "uses": {}, "directions": {},
                     "pin_shapes": {}}
            macros.append(macro)
            while True:
                word = take()
                if word == "END":
                    if take() != macro["name"]:
                        raise Unreadable(f"an END inside macro {macro['name']} that names another")
                    break
                if word == "SIZE":
                    width = float(take())
                    take()
                    height = float(take())
                    skip_statement()
                    macro["size"] = (round(width * scale), round(height * scale))
                elif word == "PIN":
                    pin = take()
                    macro["pin_shapes"].setdefault(pin, [])
                    while (word := take()) != "END":
                        if word == "PORT":
                            shapes = {}
                            read_shapes(shapes, f"pin {pin}")
                            for layer, boxes in shapes.items():
                                macro["pins"].setdefault(layer, []).extend((pin, box) for box in boxes)
                                macro["pin_shapes"][pin].extend((layer, box) for box in boxes)
                        elif word in ("USE", "DIRECTION"):
                            macro["uses" if word == "USE" else "directions"][pin] = take()
                            skip_statement()
                        else:
                            skip_statement()
                    take()
                elif word == "OBS":
                    read_shapes(macro["obstructions"], "OBS")
                else:
                    skip_statement()
        elif word == "END":
            if take() != "LIBRARY":
                raise Unreadable("an END outside every macro")
        elif word in ("PROPERTYDEFINITIONS", "SITE"):
            while take() != "END":
                pass
            take()
        else:
            skip_statement()
    return scale, macros


# Read the abstract, the layers and the kit's tracks
abstract_text = read_text(arguments.lef)
tech_text = read_text(arguments.tech)
tracks_text = read_text(arguments.tracks)
try:
    scale, macros = read_abstract(abstract_text)
except (Unreadable, ValueError) as error:
    item("input", [f"cannot read {arguments.lef}: {error}"], "faults in the input")
    finish()
if len(macros) != 1 or macros[0]["size"] is None:
    item("input", [f"{arguments.lef} holds {len(macros)} macros, not one with a size"], "faults in the input")
    finish()
macro = macros[0]
width, height = macro["size"]

layers = {}
input_faults = []
for name in arguments.layers:
    block = re.search(rf"^\s*LAYER\s+{name}\s*$(.*?)^\s*END\s+{name}\s*$", tech_text, re.S | re.M)
    tracks = re.findall(rf"^\s*make_tracks\s+{name}\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)",
                        tracks_text, re.M)
    if block is None or len(tracks) != 1:
        input_faults.append(f"layer {name}: {'no' if block is None else 'a'} layer in {arguments.tech} "
                            f"and {len(tracks)} track lines in {arguments.tracks}, not one")
        continue
    direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", block.group(1), re.M)
    wire = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
    space = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M)
    if not (direction and wire and space):
        input_faults.append(f"layer {name}: no direction, width or spacing in {arguments.tech}")
        continue
    x_offset, x_pitch, y_offset, y_pitch = (round(float(value) * scale) for value in tracks[0])
    horizontal = direction.group(1) == "HORIZONTAL"
    layers[name] = {
        "horizontal": horizontal,
        "offset": y_offset if horizontal else x_offset,
        "pitch": y_pitch if horizontal else x_pitch,
        "half_width": round(float(wire.group(1)) * scale) // 2,
        "spacing": round(float(space.group(1)) * scale),
    }
item("input", input_faults, f"faults in reading {macro['name']} ({width / scale} by {height / scale} um) and its layers")
if input_faults:
    finish()


# Express a box along and across a layer's tracks
def across(layer, box):
    x0, y0, x1, y1 = box
    return (y0, y1, x0, x1) if layer["horizontal"] else (x0, x1, y0, y1)


# Cut each layer's tracks into reserved ones and the block's own
reserved_faults = []
pin_faults = []
cover_faults = []
reserved_count = {}
for name, layer in layers.items():
    length = width if layer["horizontal"] else height
    span = height if layer["horizontal"] else width
    drawn = macro["obstructions"].get(name, [])
    obstructions = [across(layer, box) for box in drawn]
    pins = [(pin, across(layer, box)) for pin, box in macro["pins"].get(name, [])]
    reserved_count[name] = 0
    index = 0
    while layer["offset"] + index * layer["pitch"] + layer["half_width"] <= span:
        centre = layer["offset"] + index * layer["pitch"]
        where = f"{name} track {index} at {centre / scale:.3f} um"

        # Keep a reserved track's band free of obstructions and pins
        # The band is the track's wire and one spacing on either side, which a
        # chip wire there needs.
        if index % arguments.period == 0:
            reserved_count[name] += 1
            low = centre - layer["half_width"] - layer["spacing"]
            high = centre + layer["half_width"] + layer["spacing"]
            for box, rectangle in zip(obstructions, drawn):
                if box[0] < high and box[1] > low and box[2] < length and box[3] > 0:
                    reserved_faults.append(f"{where} is covered by RECT "
                                           + " ".join(f"{value / scale:.3f}" for value in rectangle))
            for pin, box in pins:
                if box[0] < high and box[1] > low:
                    pin_faults.append(f"{where} holds pin {pin}")

        # Cover the block's own tracks over their whole length
        # A gap may only open where a pin of the layer is.
        else:
            low = centre - layer["half_width"]
            high = centre + layer["half_width"]
            covered = sorted((box[2], box[3]) for box in obstructions if box[0] <= low and box[1] >= high)
            reach = 0
            gaps = []
            for start, end in covered:
                if start > reach:
                    gaps.append((reach, start))
                reach = max(reach, end)
            if reach < length:
                gaps.append((reach, length))
            for start, end in gaps:
                near_pin = any(box[0] < high + 2 * layer["pitch"] and box[1] > low - 2 * layer["pitch"]
                               and box[2] < end + 2 * layer["pitch"] and box[3] > start - 2 * layer["pitch"]
                               for pin, box in pins)
                if not near_pin:
                    cover_faults.append(f"{where} is open from {start / scale:.3f} to {end / scale:.3f} um")
        index += 1

counts = " and ".join(f"{count} reserved {name} tracks" for name, count in reserved_count.items())
if not all(reserved_count.values()):
    item("reserved-tracks", [f"the macro holds no reserved track on {' '.join(arguments.layers)}"], "faults in the tracks")
item("reserved-open", reserved_faults, f"obstructions over {counts}")
item("reserved-pins", pin_faults, f"pins on {counts}")
item("block-covered", cover_faults, "gaps in the obstructions over the block's own tracks, away from pins")


# Read the die and the pins of the final DEF
# Only the header and the pin section are read, and a pin statement that
# holds anything but layer rectangles, a placement and its net, direction and
# use stops the check.
def read_def_pins(path):
    units = None
    die = None
    pins = {}
    uses = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if units is None and (match := re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)):
                units = int(match.group(1))
            elif die is None and (match := re.match(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                                                   line)):
                die = tuple(int(value) for value in match.groups())
            elif re.match(r"^\s*PINS\s+\d+\s*;", line):
                break
        else:
            raise Unreadable(f"no PINS section in {path}")
        if units is None or die is None:
            raise Unreadable(f"no UNITS or rectangular DIEAREA before the pins in {path}")
        tokens = []
        for line in handle:
            if re.match(r"^\s*END\s+PINS", line):
                break
            tokens.extend(line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split())
        else:
            raise Unreadable(f"no END PINS in {path}")
    position = 0
    while position < len(tokens):
        if tokens[position] != "-":
            raise Unreadable(f"{tokens[position]} where a pin statement should start in {path}")
        name = tokens[position + 1]
        position += 2
        shapes = []
        pending = []
        while tokens[position] != ";":
            word = tokens[position]
            if word == "+":
                position += 1
                continue
            if word in ("NET", "DIRECTION", "SPECIAL", "PORT"):
                position += 1 if word in ("SPECIAL", "PORT") else 2
            elif word == "USE":
                uses[name] = tokens[position + 1]
                position += 2
            elif word == "LAYER":
                values = [int(value) for value in tokens[position + 2:position + 10] if value not in ("(", ")")]
                if len(values) != 4 or tokens[position + 2] != "(":
                    raise Unreadable(f"pin {name}: a LAYER with other than one rectangle in {path}")
                pending.append((tokens[position + 1], values))
                position += 10
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(tokens[position + 2]), int(tokens[position + 3]), tokens[position + 5]
                for layer, (x0, y0, x1, y1) in pending:
                    corners = [place(corner_x, corner_y, orientation) for corner_x, corner_y in ((x0, y0), (x1, y1))]
                    xs = [x + corner[0] for corner in corners]
                    ys = [y + corner[1] for corner in corners]
                    shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                pending = []
                position += 6
            else:
                raise Unreadable(f"pin {name}: {word} is not read in {path}")
        if pending:
            raise Unreadable(f"pin {name}: shapes without a placement in {path}")
        pins[name] = shapes
        position += 1
    return units, die, pins, uses


# Turn a point of a pin by its DEF orientation
def place(x, y, orientation):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turns:
        raise Unreadable(f"orientation {orientation}")
    return turns[orientation]


# Name the die edge that a pin shape touches
def side_of(box, die_box):
    if box[0] == die_box[0]:
        return "west"
    if box[2] == die_box[2]:
        return "east"
    if box[1] == die_box[1]:
        return "south"
    if box[3] == die_box[3]:
        return "north"
    return "inside"


try:
    def_units, die, def_pins, def_uses = read_def_pins(arguments.def_file)
except (Unreadable, ValueError, IndexError) as error:
    item("input", [f"cannot read the pins of {arguments.def_file}: {error}"], "faults in the input")
    finish()

# Match the size with the die
# The DEF is counted in its own units, so both are compared in microns.
die_width = (die[2] - die[0]) / def_units
die_height = (die[3] - die[1]) / def_units
size_faults = []
if abs(width / scale - die_width) > 0.5 / scale or abs(height / scale - die_height) > 0.5 / scale:
    size_faults.append(f"SIZE {width / scale:.3f} BY {height / scale:.3f} um, but the DEF's die is "
                       f"{die_width:.3f} by {die_height:.3f} um")
item("size", size_faults, f"faults in the size against the die of {arguments.def_file} ({die_width:.3f} by {die_height:.3f} um)")

# Match each signal pin's side and layer with the DEF
# The abstract counts from the die's lower left corner, so the DEF's shapes
# are moved by the die's origin and scaled to the abstract's units.
ratio = scale / def_units
macro_box = (0, 0, width, height)
def_box = tuple(round(value * ratio) for value in (0, 0, die[2] - die[0], die[3] - die[1]))
side_faults = []
layer_faults = []
placed = {}
signal_pins = sorted(name for name, shapes in def_pins.items() if def_uses.get(name) not in ("POWER", "GROUND"))
for name in signal_pins:
    def_shapes = {(layer, side_of(tuple(round((value - origin) * ratio) for value, origin in zip(box, die[:2] * 2)), def_box))
                  for layer, box in def_pins[name]}
    lef_shapes = {(layer, side_of(box, macro_box)) for layer, box in macro["pin_shapes"].get(name, [])}
    if name not in macro["pin_shapes"]:
        side_faults.append(f"{name} is in the DEF but not in the abstract")
        continue
    def_sides = {side for layer, side in def_shapes}
    lef_sides = {side for layer, side in lef_shapes}
    def_layers = {layer for layer, side in def_shapes}
    lef_layers = {layer for layer, side in lef_shapes}
    if def_sides != lef_sides or "inside" in lef_sides:
        side_faults.append(f"{name} on the {' '.join(sorted(lef_sides)) or 'no'} edge, the DEF's on {' '.join(sorted(def_sides))}")
    if def_layers != lef_layers:
        layer_faults.append(f"{name} on {' '.join(sorted(lef_layers)) or 'no layer'}, the DEF's on {' '.join(sorted(def_layers))}")
    for layer, side in lef_shapes:
        placed.setdefault((side, layer), []).append(name)
for name in sorted(set(macro["pin_shapes"]) - set(def_pins)):
    side_faults.append(f"{name} is in the abstract but not in the DEF")
for (side, layer), names in sorted(placed.items()):
    groups = sorted({re.sub(r"\[\d+\]$", "", name).split("_")[0] for name in names})
    print(f"check: {side} edge {layer}: {len(names)} pins of {' '.join(groups)}")
item("pin-sides", side_faults, f"pins of {len(signal_pins)} whose edge differs from the DEF's")
item("pin-layers", layer_faults, f"pins of {len(signal_pins)} whose layer differs from the DEF's")

# Hold every pin to its interface's edge and layer
if arguments.plan:
    plan_faults = []
    rules = []
    for rule in arguments.plan:
        match = re.fullmatch(r"([^=]+)=(west|east|south|north):(\w+)", rule)
        if match is None:
            item("input", [f"plan entry {rule} is not pattern=side:layer"], "faults in the input")
            finish()
        rules.append((re.compile(match.group(1).replace("*", ".*")), match.group(2), match.group(3)))
    for name, shapes in sorted(macro["pin_shapes"].items()):
        if macro["uses"].get(name) in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in rules if rule[0].fullmatch(name)), None)
        found = {(side_of(box, macro_box), layer) for layer, box in shapes}
        if rule is None:
            plan_faults.append(f"{name} belongs to no interface of the plan")
        elif found != {(rule[1], rule[2])}:
            plan_faults.append(f"{name} on {' '.join(f'{side} {layer}' for side, layer in sorted(found))}, "
                               f"not {rule[1]} {rule[2]}")
    item("pin-plan", plan_faults, f"pins off their interface's edge and layer ({' '.join(arguments.plan)})")

# Keep the power pins on the top supply layer
supply_faults = []
supplies = sorted(name for name, use in macro["uses"].items() if use in ("POWER", "GROUND"))
for use in ("POWER", "GROUND"):
    if not any(macro["uses"][name] == use for name in supplies):
        supply_faults.append(f"no pin with USE {use}")
for name in supplies:
    layers_used = sorted({layer for layer, box in macro["pin_shapes"][name]})
    if layers_used != [arguments.supply_layer]:
        supply_faults.append(f"{name} on {' '.join(layers_used) or 'no layer'}, not {arguments.supply_layer} alone")
item("supply-pins", supply_faults, f"faults in the supply pins {' '.join(supplies)} on {arguments.supply_layer}")

# Find an obstruction on every signal layer
obstruction_faults = [f"no obstruction on {name}" for name in arguments.signal_layers if not macro["obstructions"].get(name)]
item("obstructed", obstruction_faults, f"signal layers of {' '.join(arguments.signal_layers)} without an obstruction")
finish()
