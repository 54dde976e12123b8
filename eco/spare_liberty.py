#!/usr/bin/env python3
# Liberty of the spare kinds for mapping

import argparse
import json
import sys

import numpy as np

from netlist import EcoError, Library, evaluate, variables


def simplify(tree, zero):
    """Tie the named inputs low and fold the constants."""
    kind = tree[0]
    if kind == "var":
        return ("const", 0) if tree[1] in zero else tree
    if kind == "const":
        return tree
    if kind == "not":
        child = simplify(tree[1], zero)
        return ("const", 1 - child[1]) if child[0] == "const" else ("not", child)
    left, right = simplify(tree[1], zero), simplify(tree[2], zero)
    if kind == "and":
        if ("const", 0) in (left, right):
            return ("const", 0)
        if left == ("const", 1):
            return right
        if right == ("const", 1):
            return left
    elif kind == "or":
        if ("const", 1) in (left, right):
            return ("const", 1)
        if left == ("const", 0):
            return right
        if right == ("const", 0):
            return left
    else:
        if left == ("const", 0):
            return right
        if right == ("const", 0):
            return left
    return (kind, left, right)


def liberty_text(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return str(tree[1])
    if kind == "not":
        return f"!{liberty_text(tree[1])}"
    symbol = {"and": "*", "or": "+", "xor": "^"}[kind]
    return f"({liberty_text(tree[1])} {symbol} {liberty_text(tree[2])})"


def truth_table(tree, names):
    rows = 1 << len(names)
    values = {}
    for index, name in enumerate(names):
        pattern = sum(1 << row for row in range(rows) if (row >> index) & 1)
        values[name] = np.uint64(pattern)
    mask = np.uint64((1 << rows) - 1) if rows < 64 else np.uint64(0xFFFFFFFFFFFFFFFF)
    return int(evaluate(tree, values) & mask)


def assignments(count):
    """Each input tied low (None) or given a signal, signals numbered in order of first use."""
    def extend(prefix, used):
        if len(prefix) == count:
            yield list(prefix)
            return
        for choice in [None] + list(range(used + 1)):
            yield from extend(prefix + [choice], max(used, choice + 1) if choice is not None else used)
    yield from extend([], 0)


def join(tree, names):
    kind = tree[0]
    if kind == "var":
        return names.get(tree[1], tree)
    if kind == "const":
        return tree
    return (kind,) + tuple(join(child, names) for child in tree[1:])


def depends_not(tree, names, pin):
    low = truth_table(simplify(tree, {pin}), names)
    high = truth_table(substitute_high(tree, pin), names)
    return low == high


def substitute_high(tree, pin):
    kind = tree[0]
    if kind == "var":
        return ("const", 1) if tree[1] == pin else tree
    if kind == "const":
        return tree
    return (kind,) + tuple(substitute_high(child, pin) for child in tree[1:])


def main():
    parser = argparse.ArgumentParser(description="Write a Liberty of the spare kinds")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--variants", required=True)
    parser.add_argument("--per-cluster", nargs="*", default=[],
                        help="KIND=N for the kinds that a cluster holds more than once")
    options = parser.parse_args()

    library = Library(options.liberty)
    library.load(options.cells)
    per_cluster = {item.split("=")[0]: int(item.split("=")[1]) for item in options.per_cluster}

    # Each kind, and each way of tying some inputs low or joining some to one signal,
    # that leaves a function of every signal it has
    seen = {}
    for name in options.cells:
        cell = library.cells[name]
        if len(cell.outputs) != 1 or cell.box or cell.is_flop:
            continue
        output = cell.outputs[0]
        tree = cell.functions[output]
        inputs = variables(tree)
        for assignment in assignments(len(inputs)):
            tied = [pin for pin, group in zip(inputs, assignment) if group is None]
            groups = {}
            for pin, group in zip(inputs, assignment):
                if group is not None:
                    groups.setdefault(group, []).append(pin)
            pins = {members[0]: members for members in groups.values()}
            renamed = {pin: ("var", members[0]) for members in groups.values() for pin in members}
            reduced = simplify(join(tree, renamed), set(tied))
            support = sorted(pins)
            if reduced[0] == "const" or sorted(variables(reduced)) != support:
                continue
            if any(depends_not(reduced, support, pin) for pin in support):
                continue
            key = (len(support), truth_table(reduced, support))
            changes = len(tied) + sum(len(members) - 1 for members in pins.values())
            # Price a function by the share of a cluster that it takes, and
            # each input that it ties or joins, so that the mapping spends the
            # kinds that every cluster holds twice before the single ones
            prefix = name.split("_ASAP7_")[0]
            cost = 1.0 / per_cluster.get(prefix, 1) + 0.25 * (len(tied) + sum(len(members) - 1 for members in pins.values()))
            rank = (cost, changes)
            if key in seen and seen[key]["rank"] <= rank:
                continue
            label = "_".join("".join(members) for members in pins.values())
            variant = name if changes == 0 else f"{name}__{label}"
            seen[key] = {"name": variant, "kind": name, "output": output, "tree": reduced, "pins": pins,
                         "tied": tied, "area": round(cost, 3), "rank": rank, "inverter": key == (1, 0b01)}
    variants = sorted(seen.values(), key=lambda item: item["name"])
    if not variants:
        raise EcoError("spares: no combinational spare kind")

    lines = ["library (eco_spares) {", "  delay_model : table_lookup;", "  time_unit : \"1ps\";",
             "  capacitive_load_unit (1,ff);", "  voltage_unit : \"1V\";", "  current_unit : \"1mA\";"]
    for item in variants:
        lines.append(f"  cell ({item['name']}) {{")
        lines.append(f"    area : {item['area']};")
        for pin in sorted(item["pins"]):
            lines.append(f"    pin ({pin}) {{ direction : input; capacitance : 0.5; }}")
        lines.append(f"    pin ({item['output']}) {{ direction : output; function : \"{liberty_text(item['tree'])}\"; }}")
        lines.append("  }")
    lines.append("}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(options.variants, "w") as handle:
        json.dump({item["name"]: {"kind": item["kind"], "tied": item["tied"], "output": item["output"],
                                  "pins": item["pins"], "inverter": item["inverter"]} for item in variants},
                  handle, indent=1)
        handle.write("\n")
    print(f"eco: {len(variants)} spare functions from {len(options.cells)} kinds in {options.out}")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco: FAIL {error}", file=sys.stderr)
        sys.exit(1)
