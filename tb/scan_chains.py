#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
UNSCANNED = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
THRESHOLD = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


class Netlist:
    def __init__(self, path, top):
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read the netlist {path} ({error.strerror})")
        self.instances = []
        self.ports = {}
        self.parent = {}
        self.read_module(text, top, path)

    # Join nets that an assign makes one
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def read_module(self, text, top, path):
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token == "endmodule":
                statements.append(current + [token])
                current = []
            else:
                current.append(token)

        # Keep the statements of the top module
        inside = False
        found = False
        for statement in statements:
            if statement and statement[-1] == "endmodule":
                statement = statement[:-1]
                if inside:
                    inside = False
                if not statement:
                    continue
            if len(statement) >= 2 and statement[0] == "module":
                inside = statement[1] == top
                found = found or inside
                continue
            if inside and statement:
                self.read_statement(statement, path)
        if not found:
            fail(f"no module {top} in {path}")
        if not self.instances:
            fail(f"module {top} in {path} holds no cells")

    def read_statement(self, statement, path):
        keyword = statement[0]
        if keyword in DECLARATIONS:
            self.read_declaration(statement)
        elif keyword == "assign":
            equals = statement.index("=")
            self.join("".join(statement[1:equals]), "".join(statement[equals + 1:]))
        elif len(statement) >= 3 and statement[2] == "(":
            self.read_instance(statement, path)
        elif len(statement) >= 2 and statement[1] == "#":
            fail(f"a parameterized cell in {path} is not read: {' '.join(statement[:3])}")
        else:
            fail(f"cannot read the statement '{' '.join(statement[:6])}' in {path}")

    def read_declaration(self, statement):
        direction = statement[0]
        names = statement[1:]
        width = None
        if names and names[0] == "[":
            close = names.index("]")
            msb, lsb = int(names[1]), int(names[3])
            width = (msb, lsb)
            names = names[close + 1:]
        if direction not in {"input", "output", "inout"}:
            return
        for name in (name for name in names if name != ","):
            if width is None:
                self.ports[name] = direction
            else:
                step = 1 if width[1] >= width[0] else -1
                for bit in range(width[0], width[1] + step, step):
                    self.ports[f"{name}[{bit}]"] = direction

    def read_instance(self, statement, path):
        master, name = statement[0], statement[1]
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != "." or statement[position + 2] != "(":
                fail(f"cannot read the pins of {name} in {path}")
            pin = statement[position + 1]
            depth = 1
            end = position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                end += 1
            expression = "".join(statement[position + 3:end - 1])
            if expression:
                pins[pin] = expression
            position = end
        self.instances.append((master, name, pins))


def read_models(paths):
    models = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read the cell models {path} ({error.strerror})")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)^\s*endmodule",
                                 text, re.MULTILINE | re.DOTALL):
            name, port_list, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", body, re.MULTILINE):
                for port in re.findall(r"\b[A-Za-z_]\w*\b", re.sub(r"\[.*?\]|\b(wire|reg|logic)\b", "", declaration.group(2))):
                    directions[port] = declaration.group(1)
            order = [port.strip() for port in port_list.split(",") if port.strip()]
            models[name] = (order, directions)
    if not models:
        fail("no cell models were read")
    return models


def threshold_wrappers(netlist, models, macros):
    """Give each L and SL cell of the netlist the R model of the same function."""
    masters = sorted({master for master, _, _ in netlist.instances})
    missing = []
    wrappers = []
    for master in masters:
        if master in models or master in macros:
            continue
        match = THRESHOLD.match(master)
        twin = match and match.group(1) + "R"
        if not twin or twin not in models:
            missing.append(master)
            continue
        order, directions = models[twin]
        lines = [f"module {master} ({', '.join(order)});"]
        lines += [f"  {directions[port]} {port};" for port in order]
        connections = ", ".join(f".{port}({port})" for port in order)
        lines += [f"  {twin} twin ({connections});", "endmodule"]
        wrappers.append("\n".join(lines) + "\n")
    if missing:
        fail(f"no model for {len(missing)} cells of the netlist, such as {', '.join(missing[:5])}")
    return wrappers


def trace_chains(netlist, scan_in, scan_out):
    loads = {}
    for index, (_, _, pins) in enumerate(netlist.instances):
        for pin, net in pins.items():
            loads.setdefault(netlist.find(net), []).append((index, pin))
    outputs = {}
    for port, direction in netlist.ports.items():
        match = re.fullmatch(rf"{re.escape(scan_out)}\[(\d+)\]", port)
        if match and direction == "output":
            outputs.setdefault(netlist.find(port), []).append(int(match.group(1)))

    # Follow a net through buffers and inverters to the next scan input or scan output
    def next_stops(net):
        stops = []
        visited = set()
        pending = [(netlist.find(net), 0)]
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            stops += [("port", chain, inverted) for chain in outputs.get(net, [])]
            for index, pin in loads.get(net, []):
                master, _, pins = netlist.instances[index]
                if pin == "SI" and SCAN_FLOP.match(master):
                    stops.append(("flop", index, inverted))
                elif pin == "A" and "Y" in pins and BUFFER.match(master):
                    pending.append((netlist.find(pins["Y"]), inverted))
                elif pin == "A" and "Y" in pins and INVERTER.match(master):
                    pending.append((netlist.find(pins["Y"]), inverted ^ 1))
        return stops

    inputs = sorted(int(match.group(1)) for port, direction in netlist.ports.items()
                    if direction == "input" and (match := re.fullmatch(rf"{re.escape(scan_in)}\[(\d+)\]", port)))
    if not inputs:
        fail(f"the netlist has no {scan_in} ports, so no chain was found")
    if inputs != list(range(len(inputs))):
        fail(f"the {scan_in} ports are not numbered from 0 without gaps: {inputs}")
    ends = sorted(chain for chains in outputs.values() for chain in chains)
    if ends != inputs:
        fail(f"the netlist has {scan_out} ports {ends} for {scan_in} ports {inputs}")

    chains = {}
    owner = {}
    faults = []
    for chain in inputs:
        flops = []
        inversions = 0
        complete = False
        net = f"{scan_in}[{chain}]"
        while True:
            stops = next_stops(net)
            where = f"after {len(flops)} flops" if flops else f"at {scan_in}[{chain}]"
            if not stops:
                faults.append(f"chain {chain} stops {where}: net {net} reaches no scan flop and no {scan_out}")
                break
            if len(stops) > 1:
                names = [f"{scan_out}[{target}]" if kind == "port" else netlist.instances[target][1]
                         for kind, target, _ in stops]
                faults.append(f"chain {chain} forks {where}: net {net} reaches {', '.join(names[:4])}")
                break
            kind, target, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                if target != chain:
                    faults.append(f"chain {chain} ends at {scan_out}[{target}], not at {scan_out}[{chain}]")
                elif not flops:
                    faults.append(f"chain {chain} holds no flops")
                else:
                    complete = True
                break
            name = netlist.instances[target][1]
            if target in owner:
                faults.append(f"chain {chain} runs {where} into {name}, which is already on chain {owner[target]}")
                break
            owner[target] = chain
            flops.append(target)
            inversions += 1
            net = netlist.instances[target][2].get("QN")
            if net is None:
                faults.append(f"chain {chain} stops at {name}, whose QN is open")
                break
        chains[chain] = (flops, inversions % 2)
        if complete:
            polarity = "inverting" if inversions % 2 else "not inverting"
            print(f"scan: chain {chain} traced, {len(flops)} flops, {polarity}")

    # Every flop must be scanned and on a chain
    scan_flops = [index for index, (master, _, _) in enumerate(netlist.instances) if SCAN_FLOP.match(master)]
    loose = [netlist.instances[index][1] for index in scan_flops if index not in owner]
    if loose:
        faults.append(f"{len(loose)} scan flops are on no chain, such as {', '.join(loose[:3])}")
    unscanned = [name for master, name, _ in netlist.instances if UNSCANNED.match(master)]
    if unscanned:
        faults.append(f"{len(unscanned)} flops and latches are not scanned, such as {', '.join(unscanned[:3])}")
    return chains, faults


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write what the shift test needs.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell models of the kit")
    parser.add_argument("--macros", nargs="*", default=[], help="models of the macros")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True, help="folder for the chain table and the threshold models")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    print(f"scan: read {len(netlist.instances)} cells of {arguments.top} from {arguments.netlist}")
    models = read_models(arguments.models)
    macros = set(read_models(arguments.macros)) if arguments.macros else set()
    wrappers = threshold_wrappers(netlist, models, macros)

    chains, faults = trace_chains(netlist, arguments.scan_in, arguments.scan_out)
    for fault in faults:
        print(f"scan: FAIL {fault}")
    if faults:
        sys.exit(1)

    # Write the chain table and the threshold models
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    count = max(chains) + 1
    lengths = ", ".join(str(len(chains[chain][0])) if chain in chains else "0" for chain in range(count))
    parities = ", ".join(str(chains[chain][1]) if chain in chains else "0" for chain in range(count))
    header = f"// Generated by tb/scan_chains.py from {arguments.netlist}, do not edit\n\n"
    (out / "scan_chains.svh").write_text(
        header
        + f"localparam int SCAN_CHAINS = {count};\n"
        + f"localparam int SCAN_FLOPS [SCAN_CHAINS] = '{{{lengths}}};\n"
        + f"localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{{{parities}}};\n")
    (out / "threshold_cells.v").write_text(
        header + "// L and SL cells run on the R model of the same function, since the kit's models are R only\n\n"
        + "\n".join(wrappers))
    with open(out / "scan_chains.txt", "w") as listing:
        for chain, (flops, inverts) in chains.items():
            listing.write(f"chain {chain} {len(flops)} {inverts}\n")
            listing.writelines(f"  {netlist.instances[index][1]}\n" for index in flops)
    print(f"scan: {len(chains)} chains, {sum(len(flops) for flops, _ in chains.values())} flops, "
          f"{len(wrappers)} L and SL cells on R models, written to {out}")


if __name__ == "__main__":
    main()
