#!/usr/bin/env python3
# Patch file applied to the base netlist text

import argparse
import re
import sys
from collections import Counter

from netlist import EcoError, Instance, Library, Netlist

TIE_MASTER = "TIELOx1_ASAP7_75t_R"


def tcl_split(text):
    """Split a Tcl list into its words; braces group and are removed."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 1
            start = position + 1
            position += 1
            while depth:
                if position >= len(text):
                    raise EcoError(f"patch: unbalanced braces in {text}")
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
            words.append(text[start:position - 1])
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            words.append(text[start:position])
    return words


def read_patch(path):
    entries = []
    for number, line in enumerate(open(path), start=1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tcl_split(line)
        if words[0] not in ("flop", "gate", "move", "unused"):
            raise EcoError(f"patch: line {number} starts with {words[0]}")
        entries.append(words)
    return entries


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return f"\\{name} "


def net_text(net):
    if net.startswith("\\"):
        return net + " "
    return net


def write_netlist(netlist, path):
    lines = [f"module {netlist.module}({', '.join(netlist.port_order)});"]
    for port in netlist.port_order:
        direction, bits = netlist.ports[port]
        width = netlist.widths.get(port)
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{port};")
    declared = set(netlist.port_order)
    for wire, width in netlist.wires:
        if wire not in declared:
            declared.add(wire)
            lines.append(f"  wire {'' if width is None else f'[{width[0]}:{width[1]}] '}{net_text(wire)};")
    for instance in netlist.instances:
        pins = []
        for pin, nets in instance.connections.items():
            if len(nets) == 1:
                pins.append(f"    .{pin}({net_text(nets[0])})")
            else:
                pins.append(f"    .{pin}({{ {', '.join(net_text(net) for net in nets)} }})")
        lines.append(f"  {instance.master} {verilog_name(instance.name)} (")
        lines.append(",\n".join(pins))
        lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Apply a patch file to the base netlist")
    parser.add_argument("--base", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--remove-ports", nargs="*", default=[],
                        help="ports to leave out, as in the functional copy of a netlist")
    parser.add_argument("--drop", type=int, default=0,
                        help="replace the gate of this number by the low tie, to see the check fail")
    options = parser.parse_args()

    netlist = Netlist(options.base)
    instances = {instance.name: instance for instance in netlist.instances}
    entries = read_patch(options.patch)
    added = []
    tie = "eco_tie_low"
    counts = Counter()

    # Output net of every base pin, and the net of each signal
    def output_net(instance_name, pin):
        instance = instances.get(instance_name)
        if instance is None or pin not in instance.connections:
            raise EcoError(f"patch: no base pin {instance_name}/{pin}")
        return instance.connections[pin][0]

    new_nets = {}

    def source_net(words):
        kind = words[0]
        if kind == "pin":
            return output_net(words[1], words[2])
        if kind == "port":
            if words[1] not in netlist.ports and words[1].split("[")[0] not in netlist.ports:
                raise EcoError(f"patch: no port {words[1]}")
            return words[1]
        if kind == "tie":
            if words[1] != "0":
                raise EcoError("patch: only a low tie is available")
            return tie
        if kind in ("gate", "flop"):
            return new_nets.setdefault((words[1], words[2]), f"{words[1]}_{words[2]}")
        raise EcoError(f"patch: unknown signal {' '.join(words)}")

    # Fault for the check's own test: one gate gives way to the low tie
    dropped = None
    gates = [words for words in entries if words[0] == "gate"]
    if options.drop:
        if options.drop > len(gates):
            raise EcoError(f"patch: there is no gate number {options.drop} to leave out")
        dropped = gates[options.drop - 1][1]
        new_nets[(dropped, "Y")] = tie

    # New cells
    for words in entries:
        if words[0] == "gate":
            name, master = words[1], words[2]
            if name == dropped:
                continue
            connections = {}
            for item in words[3:]:
                pin, source = tcl_split(item)
                connections[pin] = [source_net(tcl_split(source))]
            connections["Y"] = [source_net(["gate", name, "Y"])]
            added.append(Instance(name, master, connections))
            counts[master] += 1
        elif words[0] == "flop":
            name, master = words[1], words[2]
            fields = {tcl_split(item)[0]: tcl_split(item)[1] for item in words[3:]}
            register = fields["register"]
            connections = {"D": [source_net(tcl_split(fields["D"]))], "SI": [tie],
                           "SE": [source_net(tcl_split(fields["SE"]))], "CLK": [source_net(tcl_split(fields["CLK"]))],
                           "QN": [source_net(["flop", name, "QN"])]}
            # The register keeps its RTL name here, so that the checks match it by name
            added.append(Instance(register, master, connections))
            counts[master] += 1

    # Moved pins
    moved = 0
    for words in entries:
        if words[0] != "move":
            continue
        load, signal = tcl_split(words[1]), tcl_split(words[2])
        if load[0] != "pin" or load[1] not in instances:
            raise EcoError(f"patch: no base load {words[1]}")
        instance = instances[load[1]]
        if load[2] not in instance.connections:
            raise EcoError(f"patch: {load[1]} has no pin {load[2]}")
        instance.connections = dict(instance.connections)
        instance.connections[load[2]] = [source_net(signal)]
        moved += 1

    # Unused cells keep their place, with every input on the low tie
    unused = 0
    library = Library(options.liberty)
    for words in entries:
        if words[0] != "unused":
            continue
        instance = instances.get(words[1])
        if instance is None:
            raise EcoError(f"patch: no base cell {words[1]}")
        library.load([instance.master])
        directions = library.cells[instance.master].directions
        instance.connections = {pin: ([tie] if directions.get(pin) == "input" else nets)
                                for pin, nets in instance.connections.items()}
        unused += 1

    # Nets whose driver was left out stay undriven, so that the check sees the fault
    netlist.instances.append(Instance("eco_tie", TIE_MASTER, {"L": [tie]}))
    netlist.instances.extend(added)
    netlist.wires.append((tie, None))
    for net in sorted(set(new_nets.values())):
        netlist.wires.append((net, None))

    # Ports left out become plain wires
    for port in options.remove_ports:
        if port not in netlist.ports:
            raise EcoError(f"patch: no port {port} to leave out")
        del netlist.ports[port]
        netlist.port_order.remove(port)
        netlist.wires.append((port, netlist.widths.get(port)))
    write_netlist(netlist, options.out)
    summary = ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
    print(f"eco: applied {summary}, {moved} moved pins and {unused} unused cells to {options.out}")
    if dropped:
        print(f"eco: gate {dropped} replaced by the low tie")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco: FAIL {error}", file=sys.stderr)
        sys.exit(1)
