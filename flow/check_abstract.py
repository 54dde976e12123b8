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
    sys.exit(1 if failures or items < 4 else 0)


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
            macro = {"name": take(), "size": None, "pins": {}, "obstructions": {}}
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
                    while (word := take()) != "END":
                        if word == "PORT":
                            shapes = {}
                            read_shapes(shapes, f"pin {pin}")
                            for layer, boxes in shapes.items():
                                macro["pins"].setdefault(layer, []).extend((pin, box) for box in boxes)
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
finish()
