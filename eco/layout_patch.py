#!/usr/bin/env python3
# Layout patch from the netlist patch

import argparse
import sys


def fail(message):
    print(f"eco: FAIL {message}")
    sys.exit(1)


def words(line, number):
    """Split a line of the netlist patch as a Tcl list of plain words and braced groups."""
    items, depth, current = [], 0, ""
    for character in line:
        if character == "{":
            if depth > 0:
                current += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth < 0:
                fail(f"line {number} has an unmatched brace")
            if depth > 0:
                current += character
            else:
                items.append(current)
                current = ""
        elif character.isspace() and depth == 0:
            if current:
                items.append(current)
                current = ""
        else:
            current += character
    if depth != 0:
        fail(f"line {number} has an unmatched brace")
    if current:
        items.append(current)
    return items


def group(text, number):
    """Read a braced group such as 'pin INST PIN' or 'D {gate G Y}'."""
    return words(text, number)


def signal(text, number):
    """Name a signal as the layout stages do, or None for a tied pin."""
    parts = group(text, number)
    kind = parts[0] if parts else ""
    if kind == "tie" and parts[1:] == ["0"]:
        return None
    if kind == "pin" and len(parts) == 3:
        return f"pin:{parts[1]}/{parts[2]}"
    if kind == "port" and len(parts) == 2:
        return f"port:{parts[1]}"
    if kind in ("gate", "flop") and len(parts) == 3:
        return f"cell:{parts[1]}/{parts[2]}"
    fail(f"line {number}: no layout signal for {{{text}}}")


def braced(text):
    if any(character in text for character in "{} \t"):
        fail(f"name {text} cannot stand in a layout patch")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write the layout patch of a netlist patch")
    parser.add_argument("--patch", required=True, help="patch file of the patch search")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        lines = open(options.patch).read().splitlines()
    except OSError as error:
        fail(f"cannot read {options.patch}: {error}")

    out = ["# Layout patch, written by eco/layout_patch.py from the netlist patch", ""]
    counts = {"cell": 0, "move": 0, "free": 0}
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        items = words(text, number)
        keyword = items[0]
        if keyword == "flop":
            if len(items) < 4:
                fail(f"line {number}: flop NAME MASTER ... expected")
            name, master = items[1], items[2].split("_ASAP7_")[0]
            pins = {}
            for entry in items[3:]:
                parts = group(entry, number)
                pins[parts[0]] = parts[1] if len(parts) == 2 else None
            if "D" not in pins:
                fail(f"line {number}: flop {name} has no data input")
            if group(pins.get("CLK") or "", number) != ["port", "clk_core"] \
                    or group(pins.get("SE") or "", number) != ["port", "scan_en"]:
                fail(f"line {number}: flop {name} is not clocked by clk_core and enabled by scan_en as the spare flops are")
            data = signal(pins["D"], number)
            connections = f"{{D {braced(data)}}}" if data else "{}"
            out.append(f"cell {name} {master} {connections}")
            counts["cell"] += 1
        elif keyword == "gate":
            name, master = items[1], items[2].split("_ASAP7_")[0]
            connections = []
            for entry in items[3:]:
                parts = group(entry, number)
                if len(parts) != 2:
                    fail(f"line {number}: pin entry {{{entry}}} is not PIN SIGNAL")
                source = signal(parts[1], number)
                if source:
                    connections += [parts[0], braced(source)]
            out.append(f"cell {name} {master} {{{' '.join(connections)}}}")
            counts["cell"] += 1
        elif keyword == "move":
            if len(items) != 3:
                fail(f"line {number}: move {{pin INST PIN}} SIGNAL expected")
            load = group(items[1], number)
            if len(load) != 3 or load[0] != "pin":
                fail(f"line {number}: a move names a base pin")
            source = signal(items[2], number)
            if source is None:
                fail(f"line {number}: a move onto a tied signal")
            out.append(f"move {braced(load[1] + '/' + load[2])} {braced(source)}")
            counts["move"] += 1
        elif keyword == "unused":
            out.append(f"free {braced(items[1])}")
            counts["free"] += 1
        else:
            fail(f"line {number}: unknown keyword {keyword}")

    with open(options.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"eco: layout patch of {counts['cell']} cells, {counts['move']} moved pins, {counts['free']} freed cells in {options.out}")


if __name__ == "__main__":
    main()
