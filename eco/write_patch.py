#!/usr/bin/env python3
# Patch file from the mapped patch logic

import argparse
import json
import re
import sys
from collections import Counter

from netlist import EcoError, Netlist


def tcl_word(text):
    text = str(text)
    if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text):
        return text
    if any(character in text for character in "{}\\"):
        raise EcoError(f"patch: name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_word(item) if not isinstance(item, list) else "{" + tcl_list(item) + "}" for item in items)


def main():
    parser = argparse.ArgumentParser(description="Write the patch file of a mapped patch")
    parser.add_argument("--record", required=True, help="patch.json of the patch search")
    parser.add_argument("--mapped", required=True, help="patch logic mapped onto the spare kinds")
    parser.add_argument("--variants", required=True, help="spare functions and their tied pins")
    parser.add_argument("--flop", required=True, help="master of a spare flop")
    parser.add_argument("--max-gates", type=int, default=0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--counts", required=True)
    options = parser.parse_args()

    record = json.load(open(options.record))
    variants = json.load(open(options.variants))
    mapped = Netlist(options.mapped)

    # Base signals of the module inputs
    signals = {}
    for port, source in record["inputs"].items():
        signals[port] = source

    # Inverters of module inputs become the base's own complement of that input
    complements = record.get("complements", {})
    gates = []
    for instance in mapped.instances:
        if instance.master not in variants:
            raise EcoError(f"patch: {instance.name} is a {instance.master}, not a spare kind")
        variant = variants[instance.master]
        connections = {pin: nets[0] for pin, nets in instance.connections.items()}
        output = connections.pop(variant["output"])
        if variant["inverter"] and list(connections.values())[0] in complements:
            signals[output] = complements[list(connections.values())[0]]
            continue
        gates.append((instance, variant, connections, output))

    # Name the gates
    names = {}
    for number, (instance, variant, connections, output) in enumerate(gates, start=1):
        names[output] = f"eco_g{number}"
        signals[output] = ["gate", names[output], variant["output"]]
    for left, right in mapped.assigns:
        signals[left] = signals.get(right, ["tie", int(right[-1])] if right in ("1'b0", "1'b1") else None)
        if signals[left] is None:
            raise EcoError(f"patch: {left} is assigned from {right}, which has no source")

    def signal(net):
        if net in ("1'b0", "1'b1"):
            return ["tie", int(net[-1])]
        if net not in signals:
            raise EcoError(f"patch: net {net} of the mapped logic has no source")
        return signals[net]

    def record_signal(item):
        return item["base"] if "base" in item else signal(item["port"])

    lines = ["# Metal-only patch of the frozen netlist", ""]
    for item in record["substitutions"]:
        where = "in the new logic" if item["new"] else f"at {tcl_list(item['net'])}"
        lines.append(f"# substitution {where}, loads moved {item['loads']}, points fixed {item['points']}")
    lines.append("")
    counts = Counter()

    # New registers
    flops = []
    for number, flop in enumerate(record["flops"], start=1):
        name = f"eco_f{number}"
        signals_of_flop = ["flop", name, "QN"]
        for port, source in record["inputs"].items():
            if source[:2] == ["flop", flop["name"]]:
                signals[port] = signals_of_flop
        flops.append((name, flop))
    for name, flop in flops:
        counts[options.flop] += 1
        lines.append(tcl_list(["flop", name, options.flop, ["register", flop["name"]],
                               ["D", record_signal(flop["data"])], ["CLK", flop["clock"]],
                               ["SE", flop["scan_enable"]]]))

    # New gates, with each tied pin on the cluster's tie cell
    for instance, variant, connections, output in gates:
        counts[variant["kind"]] += 1
        pins = [[real_pin, signal(net)] for pin, net in sorted(connections.items())
                for real_pin in variant["pins"][pin]]
        pins += [[pin, ["tie", 0]] for pin in variant["tied"]]
        pins.sort()
        lines.append(tcl_list(["gate", names[output], variant["kind"]] + pins))
    if options.max_gates and len(gates) > options.max_gates:
        raise EcoError(f"patch: {len(gates)} gates, more than the bound of {options.max_gates}")
    tied_high = [line for line in lines if "{tie 1}" in line]
    if tied_high:
        raise EcoError("patch: a pin is tied high, and the spare clusters carry only a low tie")

    # Moved base pins
    for move in record["moves"]:
        lines.append(tcl_list(["move", move["load"], record_signal(move["signal"])]))

    # Base cells left without loads
    for name in record["unused"]:
        lines.append(tcl_list(["unused", name]))

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    table = [f"{'kind':24} {'count':>5}"]
    for kind, count in sorted(counts.items()):
        table.append(f"{kind:24} {count:5d}")
    table.append(f"{'moved pins':24} {len(record['moves']):5d}")
    table.append(f"{'unused base cells':24} {len(record['unused']):5d}")
    with open(options.counts, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(f"eco: {line}" for line in table))


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco: FAIL {error}", file=sys.stderr)
        sys.exit(1)
