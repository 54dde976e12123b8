#!/usr/bin/env python3
# Functional patch of the frozen netlist

import argparse
import re
import copy
import json
import sys
import time
from pathlib import Path

import numpy as np

from netlist import (ONES, EcoError, Instance, Library, Model, Netlist, Side, Stimulus, classify, differs,
                     group_of, prove, real_net, variables)

START = time.time()

# Generic cells for the glue of a substitution, mapped onto spares later
GLUE = {"and": ("AND2x2_ASAP7_75t_R", "Y"), "or": ("OR2x2_ASAP7_75t_R", "Y"),
        "xor": ("XOR2x2_ASAP7_75t_R", "Y"), "not": ("INVx1_ASAP7_75t_R", "Y")}

# Costs in cells: an inverter is often absorbed in mapping, and fewer inputs break ties
INVERSION = 0.25
LEAF = 0.01


def report(message):
    print(f"eco: [{time.time() - START:6.1f} s] {message}", flush=True)


def find_changed(base, eco, work, conflicts, rounds):
    """Changed points, with counterexamples added until each changed bus shows a difference."""
    unproven, suspects, aig, base_literals, eco_literals = classify(base, eco, work, conflicts)
    for attempt in range(rounds):
        shown = {point for point in unproven if differs(base, eco, point)}
        shown_groups = {group_of(point) for point in shown}
        unknown = [point for point in unproven if point not in shown and group_of(point) not in shown_groups]
        report(f"{len(suspects or [])} points differ in structure, {len(unproven)} not proven equal by the sweep, "
               f"{len(shown)} differ in simulation, {len(unknown)} to prove")
        if not unknown:
            return unproven, aig, base_literals, eco_literals
        pairs = [(base_literals[base.model.points[point]], eco_literals[eco.model.points[point]]) for point in unknown]
        counterexample = prove(aig, pairs, work / "unknown")
        if counterexample is None:
            report(f"{len(unknown)} points proven equal")
            return [point for point in unproven if point not in unknown], aig, base_literals, eco_literals
        base.stimulus.add_counterexample(counterexample, attempt)
        base.simulate()
        eco.simulate()
    raise EcoError(f"changed points still unresolved after {rounds} counterexamples")


class Patch:
    """New cells and moved pins on the base netlist."""

    def __init__(self, flop_master):
        self.flop_master = flop_master
        self.cells = []
        self.moves = {}
        self.flops = []
        self.count = 0
        self.copied = {}
        self.inverted = {}
        self.substitutions = []

    def new_net(self):
        self.count += 1
        return f"eco_n{self.count}"

    def add_cell(self, master, connections):
        name = f"eco_g{len(self.cells) + 1}"
        self.cells.append(Instance(name, master, {pin: [net] for pin, net in connections.items()}))
        return name

    def gate(self, kind, inputs):
        master, output = GLUE[kind]
        net = self.new_net()
        pins = ["A"] if kind == "not" else ["A", "B"]
        connections = dict(zip(pins, inputs))
        connections[output] = net
        self.add_cell(master, connections)
        return net

    def apply(self, netlist):
        patched = copy.copy(netlist)
        patched.instances = []
        for instance in netlist.instances:
            moved = self.moves.get(instance.name)
            if moved:
                connections = dict(instance.connections)
                for pin, net in moved.items():
                    connections[pin] = [net]
                instance = Instance(instance.name, instance.master, connections)
            patched.instances.append(instance)
        for cell in self.cells:
            moved = self.moves.get(cell.name)
            if moved:
                connections = dict(cell.connections)
                for pin, net in moved.items():
                    connections[pin] = [net]
                cell.connections = connections
            patched.instances.append(cell)
        for flop in self.flops:
            patched.instances.append(Instance(flop["name"], self.flop_master, {
                "D": [flop["data"]], "SI": ["1'b0"], "SE": [flop["enable"]], "CLK": [flop["clock"]],
                "QN": [flop["output"]]}))
        return patched


class Rectifier:
    def __init__(self, base_netlist, eco, library, hold, stimulus, options):
        self.base_netlist = base_netlist
        self.eco = eco
        self.library = library
        self.hold = hold
        self.stimulus = stimulus
        self.options = options
        self.patch = Patch(options.flop)
        self.work = Path(options.work)
        self.leaf_nets = set()
        self.eco_depth = np.zeros(len(eco.model.net_names), dtype=np.int64)
        for node, (_, _, _, output) in enumerate(eco.model.nodes):
            self.eco_depth[output] = eco.simulator.level[node]

    # Current patched base
    def rebuild(self):
        self.side = Side(self.patch.apply(self.base_netlist), self.library, self.hold, self.stimulus)
        self.index()

    def index(self):
        """Index the current values of the patched base by signature."""
        model = self.side.model
        self.nets = self.side.referable_nets()
        self.equivalent = {}
        values = self.side.values
        for net in self.nets.tolist():
            for key, inverted in ((values[net].tobytes(), False), ((~values[net]).tobytes(), True)):
                self.equivalent.setdefault(key, []).append((net, inverted))
        self.level = self.side.simulator.level

        # Keep only the copies of ECO nets that still match them
        eco_values = self.eco.values
        for eco_net, name in list(self.patch.copied.items()):
            net = model.net_index.get(name)
            if net is None or not np.array_equal(values[net], eco_values[eco_net]):
                del self.patch.copied[eco_net]
        self.depth = np.zeros(len(model.net_names), dtype=np.int64)
        for node, (_, _, _, output) in enumerate(model.nodes):
            self.depth[output] = self.level[node]
        self.scratch = np.concatenate([values, np.zeros((1, values.shape[1]), dtype=np.uint64)])

    def base_equivalent(self, values, forbidden):
        for net, inverted in self.equivalent.get(values.tobytes(), []):
            if net not in forbidden:
                return net, inverted
        return None

    # Cost of copying an ECO net, cut where the base has an equal net
    def eco_cone(self, net, forbidden, limit):
        model = self.eco.model
        values = self.eco.values
        found = self.leaf(net, forbidden)
        if found is not None:
            return [], {net: found}
        cone = []
        instances = set()
        leaves = {}
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current != net:
                found = self.leaf(current, forbidden)
                if found is not None:
                    leaves[current] = found
                    continue
            if current not in model.driver:
                return None
            node = model.driver[current]
            if node not in model.node_pins:
                return None
            cone.append(node)
            instances.add(model.node_pins[node][0])
            if len(instances) > limit:
                return None
            stack.extend(model.nodes[node][2])
        return cone, leaves

    def leaf(self, eco_net, forbidden):
        if eco_net in self.patch.copied:
            name = self.patch.copied[eco_net]
            net = self.side.model.net_index.get(name)
            if net is not None and net not in forbidden:
                return ("base", net, False)
            if net is None:
                return ("copied", name, False)
        found = self.base_equivalent(self.eco.values[eco_net], forbidden)
        return None if found is None else ("base",) + found

    def eco_cost(self, net, forbidden, limit):
        found = self.eco_cone(net, forbidden, limit)
        if found is None:
            return None
        cone, leaves = found
        return len({self.eco.model.node_pins[node][0] for node in cone}) + LEAF * len(leaves)

    # Implementation of a required function on its care set
    def implement(self, target, care, forbidden, partners, limit):
        # Keep only the words where the care set has a bit
        columns = np.nonzero(care)[0]
        target, care = target[columns], care[columns]
        self.view = (self.side.values[self.nets][:, columns], self.eco.values[:, columns])
        options = []
        if not (care & target).any():
            options.append((0.0, ("const", 0)))
        if not (care & ~target).any():
            options.append((0.0, ("const", 1)))
        for cost, source in self.search(target, care, forbidden, limit):
            options.append((cost, source))
        for x_net in partners:
            for operation in ("and", "or", "xor"):
                for x_polarity in (False, True):
                    x = self.side.values[x_net][columns] ^ (ONES if x_polarity else np.uint64(0))
                    if operation == "and":
                        if (care & ~x & target).any():
                            continue
                        sub_care, sub_target = care & x, target
                    elif operation == "or":
                        if (care & x & ~target).any():
                            continue
                        sub_care, sub_target = care & ~x, target
                    else:
                        sub_care, sub_target = care, target ^ x
                    if not sub_care.any():
                        continue
                    for cost, source in self.search(sub_target, sub_care, forbidden, limit - 1):
                        extra = INVERSION + LEAF + 1 if x_polarity else LEAF + 1
                        options.append((cost + extra, ("op", operation, (x_net, x_polarity), source)))
        if not options:
            return None
        options.sort(key=lambda option: option[0])
        return options[0]

    def search(self, target, care, forbidden, limit):
        """Existing base nets, then copies of ECO nets, equal to the target on the care set."""
        found = []
        rows, eco_rows = self.view
        difference = rows ^ target
        equal = ~((difference & care).any(axis=1))
        opposite = ~((~difference & care).any(axis=1))
        for mask, inverted in ((equal, False), (opposite, True)):
            candidates = [int(net) for net in self.nets[mask] if int(net) not in forbidden]
            candidates.sort(key=lambda net: self.depth[net])
            for net in candidates[:1]:
                found.append((INVERSION + LEAF if inverted else LEAF, ("net", net, inverted)))
        if found and found[0][0] < INVERSION:
            return found
        difference = eco_rows ^ target
        equal = ~((difference & care).any(axis=1))
        opposite = ~((~difference & care).any(axis=1))
        eco_depth = self.eco_depth
        for mask, inverted in ((equal, False), (opposite, True)):
            candidates = np.nonzero(mask)[0]
            candidates = [int(net) for net in candidates if real_net(self.eco.model, int(net))]
            candidates.sort(key=lambda net: eco_depth[net])
            best = None
            for net in candidates[:40]:
                cost = self.eco_cost(net, forbidden, limit)
                if cost is not None and (best is None or cost < best[0]):
                    best = (cost, net)
            if best is not None:
                found.append((best[0] + (INVERSION if inverted else 0), ("eco", best[1], inverted)))
        return found

    # Build a chosen implementation into the patch
    def build(self, source, forbidden):
        kind = source[0]
        if kind == "const":
            return f"1'b{source[1]}"
        if kind == "net":
            _, net, inverted = source
            self.leaf_nets.add(net)
            name = self.side.model.net_names[net]
            return self.invert(name) if inverted else name
        if kind == "op":
            _, operation, (x_net, x_inverted), other = source
            self.leaf_nets.add(x_net)
            x_name = self.side.model.net_names[x_net]
            if x_inverted:
                x_name = self.invert(x_name)
            return self.patch.gate(operation, [x_name, self.build(other, forbidden)])
        _, net, inverted = source
        name = self.copy_eco(net, forbidden)
        return self.invert(name) if inverted else name

    def invert(self, name):
        if name not in self.patch.inverted:
            self.patch.inverted[name] = self.patch.gate("not", [name])
        return self.patch.inverted[name]

    def copy_eco(self, net, forbidden):
        if net in self.patch.copied:
            return self.patch.copied[net]
        model = self.eco.model
        cone, leaves = self.eco_cone(net, forbidden, 10 ** 6)
        names = {}
        for leaf, (kind, source, inverted) in leaves.items():
            if kind == "base":
                self.leaf_nets.add(source)
                source = self.side.model.net_names[source]
            names[leaf] = self.invert(source) if inverted else source
        if net in names:
            return names[net]
        instances = {}
        for node in cone:
            instance_name, pin, _ = model.node_pins[node]
            instances.setdefault(instance_name, []).append(node)
        for node in sorted(cone, key=lambda index: self.eco.simulator.level[index]):
            output = model.nodes[node][3]
            names.setdefault(output, self.patch.new_net())
        for instance_name, nodes in instances.items():
            instance = model.instance_of[instance_name]
            connections = {}
            for node in nodes:
                _, pin, pins = model.node_pins[node]
                connections[pin] = names[model.nodes[node][3]]
                for input_pin, input_net in zip(pins, model.nodes[node][2]):
                    connections[input_pin] = names[input_net] if input_net in names else None
            missing = [pin for pin, value in connections.items() if value is None]
            if missing:
                raise EcoError(f"copy: {instance_name} input {missing[0]} has no source")
            self.patch.add_cell(instance.master, connections)
        for node in cone:
            self.patch.copied[model.nodes[node][3]] = names[model.nodes[node][3]]
        return names[net]

    # New registers of the ECO netlist
    def add_flops(self, new_points):
        eco_model = self.eco.model
        for point in new_points:
            if not point.startswith("reg:"):
                raise EcoError(f"new point {point} is not a register; only new registers are supported")
            register = point[4:]
            name = eco_model.registers[register]
            clock = self.clock_source(name, eco_model.clocks[register])
            self.patch.flops.append({"name": name, "register": register, "data": "1'b0", "clock": clock,
                                     "enable": self.options.scan_enable, "output": self.patch.new_net()})
        self.rebuild()
        for flop in self.patch.flops:
            target = self.eco.point_values(f"reg:{flop['register']}")
            care = np.full_like(target, ONES)
            choice = self.implement(target, care, set(), [], self.options.cone_limit)
            if choice is None:
                raise EcoError(f"no implementation found for the data of new register {flop['name']}")
            cost, source = choice
            flop["data"] = self.build(source, set())
            report(f"new register {flop['name']}: data from {describe(source, self)} ({cost:.2f})")

    def clock_source(self, name, clocks):
        model = self.eco.model
        sources = []
        for net_name in clocks:
            net = model.net_index[net_name]
            free = [free_name for free_name, free_net in model.free.items() if free_net == net]
            if not free or not free[0].startswith("port:"):
                raise EcoError(f"new register {name} is clocked by {net_name}, not by a clock port")
            sources.append(free[0][5:])
        if len(sources) != 1:
            raise EcoError(f"new register {name} has {len(sources)} clocks")
        if self.options.spare_clock and sources[0] != self.options.spare_clock:
            raise EcoError(f"new register {name} is clocked by {sources[0]}, and the spare flops by "
                           f"{self.options.spare_clock}")
        return sources[0]

    # Substitution search
    def frontier(self, changed):
        """Base nets that feed new logic of the ECO netlist in the cones of the changed points."""
        eco_model = self.eco.model
        eco_values = self.eco.values
        found = set()
        eco_points = [eco_model.points[point] for point in changed if point in eco_model.points]
        for node in self.eco.simulator.fanin_nodes(eco_points):
            if self.base_equivalent(eco_values[eco_model.nodes[node][3]], set()) is not None:
                continue
            for net in eco_model.nodes[node][2]:
                match = self.base_equivalent(eco_values[net], set())
                if match is not None:
                    found.add(match[0])
        return self.usable(found)

    def nearby(self, points, depth):
        """Base nets within a few cells of the given points."""
        model = self.side.model
        found = set()
        layer = {model.points[point] for point in points}
        for _ in range(depth + 1):
            following = set()
            for net in layer:
                if net in found:
                    continue
                found.add(net)
                if net in model.driver:
                    following.update(model.nodes[model.driver[net]][2])
            layer = following
        return self.usable(found)

    def usable(self, nets):
        model = self.side.model
        return {net for net in nets if real_net(model, net) and model.net_names[net] not in ("1'b0", "1'b1")}

    def loads_in(self, net, cone_nodes):
        model = self.side.model
        loads = set()
        for node in self.side.simulator.loads[net]:
            if node not in cone_nodes:
                continue
            instance_name, _, pins = model.node_pins[node]
            for position, input_net in enumerate(model.nodes[node][2]):
                if input_net == net and pins[position] is not None:
                    loads.add((instance_name, pins[position]))
        # A pin moves for every output of its cell
        nodes = set()
        for instance_name, pin in loads:
            for node in model.instance_nodes[instance_name]:
                pins = model.node_pins[node][2]
                if pin in pins:
                    nodes.add(node)
        return sorted(loads), nodes

    def evaluate_candidate(self, net, changed_nodes, changed):
        model = self.side.model
        simulator = self.side.simulator
        loads, load_nodes = self.loads_in(net, changed_nodes)
        if not loads:
            return None
        cone = set(load_nodes) | simulator.fanout_nodes([model.nodes[node][3] for node in load_nodes])
        cone_nets = {model.nodes[node][3] for node in cone}
        reached = [point for point, point_net in model.points.items() if point_net in cone_nets]
        covered = [point for point in reached if point in changed]
        if not covered:
            return None
        load_pins = set(loads)
        forced = len(model.net_names)
        groups = self.cone_groups(cone, net, forced, load_pins)
        words = self.stimulus.words

        # Simulate the cone in place with the moved pins forced, then restore it
        values = self.scratch
        rows = np.array(sorted(cone_nets), dtype=np.int64)
        results = []
        for value in (np.uint64(0), ONES):
            values[forced] = value
            simulator.run(None, words, groups, values)
            good = np.full(words, ONES, dtype=np.uint64)
            for point in reached:
                if point in self.eco.model.points:
                    good &= ~(values[model.points[point]] ^ self.eco.point_values(point))
            results.append(good)
        values[rows] = self.side.values[rows]
        good_zero, good_one = results
        if (~good_zero & ~good_one).any():
            return None
        care = good_zero ^ good_one
        target = good_one & care
        if not ((target ^ self.side.values[net]) & care).any():
            return None
        return {"net": net, "loads": loads, "cone": cone, "cone_nets": cone_nets, "covered": covered,
                "target": target, "care": care}

    def cone_groups(self, cone, net, forced, load_pins):
        simulator = self.side.simulator
        model = self.side.model
        buckets = {}
        for index in cone:
            buckets.setdefault((int(simulator.level[index]), simulator.function_id[index]), []).append(index)
        groups = []
        for key in sorted(buckets):
            members = buckets[key]
            rows = []
            for index in members:
                instance_name, _, pins = model.node_pins.get(index, (None, None, []))
                inputs = list(model.nodes[index][2])
                for position, input_net in enumerate(inputs):
                    if input_net == net and position < len(pins) and (instance_name, pins[position]) in load_pins:
                        inputs[position] = forced
                rows.append(inputs)
            inputs = np.array(rows, dtype=np.int64).reshape(len(members), -1)
            outputs = np.array([model.nodes[index][3] for index in members], dtype=np.int64)
            groups.append((simulator.functions[key[1]], inputs, outputs, members))
        return groups

    def rectify_round(self, changed):
        """Substitute base nets until every changed point is covered.

        Nets that feed new ECO logic are tried first, widest cover first. The
        points left over then take the cheapest of the nets near them. Every
        substitution is proven on all points that it reaches before it is
        kept, and substitutions of one round touch disjoint cones.
        """
        model = self.side.model
        changed = set(changed)
        self.changed_nodes = self.side.simulator.fanin_nodes([model.points[point] for point in changed])
        self.covered = set()
        self.accepted_nets = set()
        self.leaf_nets = set()
        self.copied_literals = {}
        accepted = 0

        frontier = self.frontier(changed)
        ranked = sorted(frontier, key=lambda net: (-len(self.points_reached(net, changed)), self.depth[net]))
        report(f"{len(changed)} changed points, {len(ranked)} nets feed new logic")
        for net in ranked:
            reached = self.points_reached(net, changed)
            if not reached or all(point in self.covered for point in reached):
                continue
            if self.substitute(net, changed):
                accepted += 1

        left = sorted(changed - self.covered)
        if left:
            near = self.nearby(left, self.options.near_depth)
            groups = sorted({point.rsplit("[", 1)[0] for point in left})
            report(f"{len(left)} points left, {len(near)} nets near them, in {', '.join(groups)}")
            options = []
            for net in sorted(near, key=lambda net: -self.depth[net]):
                reached = self.points_reached(net, changed)
                if not reached or all(point in self.covered for point in reached):
                    continue
                found = self.evaluate_candidate(net, self.changed_nodes, changed)
                if found is None:
                    continue
                choice = self.choose(net, found)
                if choice is not None:
                    options.append((choice[0] / len(found["covered"]), self.depth[net], net))
            for _, _, net in sorted(options):
                reached = self.points_reached(net, changed)
                if all(point in self.covered for point in reached):
                    continue
                if self.substitute(net, changed):
                    accepted += 1
        return accepted

    def choose(self, net, found):
        model = self.side.model
        forbidden = found["cone_nets"] | self.accepted_nets
        partners = [net] + [other for other, _ in self.equivalent.get(self.side.values[net].tobytes(), [])
                            if other != net and other not in forbidden]
        partners += [model.net_index[flop["output"]] for flop in self.patch.flops
                     if model.net_index[flop["output"]] not in forbidden]
        return self.implement(found["target"], found["care"], forbidden, partners[:6], self.options.cone_limit)

    def substitute(self, net, changed):
        """Find, prove and keep one substitution of a base net."""
        model = self.side.model
        for attempt in range(self.options.local_tries):
            found = self.evaluate_candidate(net, self.changed_nodes, changed)
            if found is None or found["cone_nets"] & self.accepted_nets or found["cone_nets"] & self.leaf_nets:
                return False
            choice = self.choose(net, found)
            if choice is None:
                return False
            forbidden = found["cone_nets"] | self.accepted_nets
            counterexample, copies = self.prove_substitution(net, found, choice[1], forbidden)
            if counterexample is None:
                break
            self.stimulus.add_counterexample(counterexample, 1000 + len(self.patch.substitutions) * 10 + attempt)
            self.side.simulate()
            self.eco.simulate()
            self.index()
        else:
            return False
        cost, source = choice
        signal = self.build(source, forbidden)
        for eco_net, literal in copies.items():
            if eco_net in self.patch.copied:
                self.copied_literals[self.patch.copied[eco_net]] = literal
        flops = {flop["name"]: flop for flop in self.patch.flops}
        for instance_name, pin in found["loads"]:
            if instance_name in flops:
                flops[instance_name]["data"] = signal
            else:
                self.patch.moves.setdefault(instance_name, {})[pin] = signal
        self.accepted_nets |= found["cone_nets"]
        self.covered |= set(found["covered"])
        driver = reference(model, net)
        self.patch.substitutions.append({
            "net": driver, "new": driver[0] == "pin" and driver[1] in {cell.name for cell in self.patch.cells},
            "loads": len(found["loads"]), "points": len(found["covered"]),
            "function": describe(source, self), "cost": round(cost, 2)})
        report(f"substitute {format_reference(reference(model, net))} on {len(found['loads'])} loads "
               f"for {len(found['covered'])} points: {describe(source, self)} ({cost:.2f})")
        if len(self.patch.cells) > self.options.max_cells:
            raise EcoError(f"the patch has grown past {self.options.max_cells} cells; no small substitution found")
        return True

    # Proof of one substitution on every point that it reaches
    def prove_substitution(self, net, found, source, forbidden):
        aig = self.aig
        copies = {}
        signal = self.source_literal(source, forbidden, copies)
        model = self.side.model
        literals = {}
        load_pins = set(found["loads"])
        for node in sorted(found["cone"], key=lambda index: self.side.simulator.level[index]):
            instance_name, _, pins = model.node_pins.get(node, (None, None, []))
            _, tree, inputs, output = model.nodes[node]
            values = {}
            for position, input_net in enumerate(inputs):
                if input_net == net and position < len(pins) and (instance_name, pins[position]) in load_pins:
                    values[f"v{position}"] = signal
                elif input_net in literals:
                    values[f"v{position}"] = literals[input_net]
                else:
                    values[f"v{position}"] = self.base_literals[input_net]
            literals[output] = aig.build(tree, values)
        pairs = []
        for point, point_net in model.points.items():
            if point_net in literals and point in self.eco.model.points:
                pairs.append((literals[point_net], self.eco_literals[self.eco.model.points[point]]))
        return prove(aig, pairs, self.work / "local"), copies

    def source_literal(self, source, forbidden, copies):
        kind = source[0]
        if kind == "const":
            return source[1]
        if kind == "net":
            return self.base_literals[source[1]] ^ int(source[2])
        if kind == "op":
            _, operation, (x_net, x_inverted), other = source
            left = self.base_literals[x_net] ^ int(x_inverted)
            right = self.source_literal(other, forbidden, copies)
            tree = {"and": ("and", ("var", "a"), ("var", "b")), "or": ("or", ("var", "a"), ("var", "b")),
                    "xor": ("xor", ("var", "a"), ("var", "b"))}[operation]
            return self.aig.build(tree, {"a": left, "b": right})
        _, eco_net, inverted = source
        cone, leaves = self.eco_cone(eco_net, forbidden, 10 ** 6)
        literals = {}
        for leaf, (kind, leaf_source, leaf_inverted) in leaves.items():
            base = self.base_literals[leaf_source] if kind == "base" else self.copied_literals[leaf_source]
            literals[leaf] = base ^ int(leaf_inverted)
        eco_model = self.eco.model
        for node in sorted(cone, key=lambda index: self.eco.simulator.level[index]):
            _, tree, inputs, output = eco_model.nodes[node]
            literals[output] = self.aig.build(tree, {f"v{position}": literals[input_net]
                                                     for position, input_net in enumerate(inputs)})
        for node in cone:
            copies[eco_model.nodes[node][3]] = literals[eco_model.nodes[node][3]]
        return literals[eco_net] ^ int(inverted)

    def points_reached(self, net, changed):
        model = self.side.model
        loads, load_nodes = self.loads_in(net, self.changed_nodes)
        reach = self.side.simulator.fanout_nodes([model.nodes[node][3] for node in load_nodes]) | load_nodes
        reach_nets = {model.nodes[node][3] for node in reach}
        return [point for point in changed if model.points[point] in reach_nets]


def reference(model, net):
    """How a layout script finds a base signal: its driver pin, an input port or a constant."""
    name = model.net_names[net]
    if name in ("1'b0", "1'b1"):
        return ["tie", int(name[-1])]
    if net in model.driver:
        node = model.driver[net]
        instance_name, pin, _ = model.node_pins[node]
        return ["pin", instance_name, pin]
    return ["port", name]


def format_reference(item):
    return " ".join(str(part) for part in item)


def describe(source, rectifier, depth=0):
    kind = source[0]
    if kind == "const":
        return f"constant {source[1]}"
    if kind == "net":
        text = format_reference(reference(rectifier.side.model, source[1]))
        return f"not ({text})" if source[2] else f"({text})"
    if kind == "op":
        _, operation, (x_net, x_inverted), other = source
        x_text = format_reference(reference(rectifier.side.model, x_net))
        x_text = f"not ({x_text})" if x_inverted else f"({x_text})"
        return f"{operation}({x_text}, {describe(other, rectifier, depth + 1)})"
    _, net, inverted = source
    text = f"copy of {rectifier.eco.model.net_names[net]}"
    return f"not ({text})" if inverted else f"({text})"


def main():
    parser = argparse.ArgumentParser(description="Find a functional patch of a base netlist")
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in function mode")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--spare-clock", default="", help="clock port of the spare flops")
    parser.add_argument("--collapse-buffers", action="store_true",
                        help="join the nets that data buffers of the base split")
    parser.add_argument("--ignore-outputs", nargs="*", default=[],
                        help="output ports that the layout adds or rewires, such as the scan outputs")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_R", help="master of a spare flop")
    parser.add_argument("--work", required=True)
    parser.add_argument("--words", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--conflicts", type=int, default=10000)
    parser.add_argument("--max-cells", type=int, default=80)
    parser.add_argument("--cone-limit", type=int, default=24)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--local-tries", type=int, default=4)
    parser.add_argument("--near-depth", type=int, default=6)
    options = parser.parse_args()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    hold = dict(item.split("=") for item in options.hold)

    # Read both netlists and simulate the ECO netlist
    library = Library(options.liberty)
    base_netlist = Netlist(options.base)
    if options.collapse_buffers:
        report(f"{collapse_buffers(base_netlist)} data buffers and inverter pairs of the base joined to their input nets")
    eco_netlist = Netlist(options.eco)
    report(f"read {options.base} ({len(base_netlist.instances)} cells) and {options.eco} "
           f"({len(eco_netlist.instances)} cells)")
    eco_model = Model(eco_netlist, library, hold)
    base_model = Model(base_netlist, library, hold)

    # Leave out the outputs that only the layout drives, as the equivalence proof does
    for model in (eco_model, base_model):
        for point in [point for point in model.points if point.startswith("out:")
                      and point[4:].split("[")[0] in options.ignore_outputs]:
            del model.points[point]
    names = set(base_model.free) | set(eco_model.free)
    stimulus = Stimulus(names, options.words, options.seed)
    eco = Side(eco_netlist, library, hold, stimulus, eco_model)
    new_points = sorted(set(eco.model.points) - set(base_model.points))
    gone_points = sorted(set(base_model.points) - set(eco.model.points))
    report(f"{len(new_points)} new points, {len(gone_points)} points gone")
    for point in gone_points:
        report(f"  gone: {point}")

    # Compare the clocks of shared registers
    for name in sorted(set(base_model.flops) & set(eco.model.flops)):
        if clock_name(base_model, name) != clock_name(eco.model, name):
            raise EcoError(f"register {name} changes clock, which a metal patch does not cover")

    # Add the new registers, then substitute until every point is proven equal
    rectifier = Rectifier(base_netlist, eco, library, hold, stimulus, options)
    rectifier.add_flops(new_points)
    for round_number in range(options.rounds):
        rectifier.rebuild()
        changed, rectifier.aig, rectifier.base_literals, rectifier.eco_literals = \
            find_changed(rectifier.side, eco, work / "proof", options.conflicts, 40)
        rectifier.index()
        if not changed:
            report(f"the patched netlist equals the ECO netlist on every point, proven after round {round_number}")
            break
        if rectifier.rectify_round(changed) == 0:
            raise EcoError(f"no substitution found for {len(changed)} changed points, for example {changed[0]}")
    else:
        raise EcoError(f"points still changed after {options.rounds} rounds")

    write_results(rectifier, work, base_model)
    report(f"patch found: {len(rectifier.patch.substitutions)} substitutions, {len(rectifier.patch.flops)} new registers")


def collapse_buffers(netlist):
    """Join each data buffer's output net to its input net and drop the buffer.

    The placer and the repairs split nets with buffers after synthesis, so a
    signal's loads stand on several nets of the routed netlist. With the
    buffers gone, a substitution moves every load of the signal. Port
    buffers and clock tree buffers stay, so that the patch never loads a port
    or a clock net.
    """
    port_bits = {bit for direction, bits in netlist.ports.values() for bit in bits}
    joined = {}
    kept = []
    for instance in netlist.instances:
        if (re.match(r"^(BUF|HB)\w*_ASAP7_75t_", instance.master)
                and not re.match(r"^(clkbuf|clk_)", instance.name) and not instance.name.endswith("_clock_buffer")
                and len(instance.connections.get("A", [])) == 1 and len(instance.connections.get("Y", [])) == 1
                and instance.connections["A"][0] not in port_bits and instance.connections["Y"][0] not in port_bits):
            joined[instance.connections["Y"][0]] = instance.connections["A"][0]
        else:
            kept.append(instance)

    # Join the far end of each inverter pair to the pair's input as well
    inverters = {instance.connections["Y"][0]: instance for instance in kept
                 if re.match(r"^INV\w*_ASAP7_75t_", instance.master) and not re.match(r"^(clkbuf|clk_)", instance.name)
                 and len(instance.connections.get("A", [])) == 1 and len(instance.connections.get("Y", [])) == 1}
    pairs = set()
    for output, instance in inverters.items():
        middle = instance.connections["A"][0]
        while middle in joined:
            middle = joined[middle]
        first = inverters.get(middle)
        if first is None or output in port_bits:
            continue
        joined[output] = first.connections["A"][0]
        pairs.add(instance.name)
    kept = [instance for instance in kept if instance.name not in pairs]

    def root(net):
        seen = 0
        while net in joined and seen < 1000:
            net = joined[net]
            seen += 1
        return net

    for instance in kept:
        instance.connections = {pin: [root(net) for net in nets] for pin, nets in instance.connections.items()}
    netlist.assigns = [(left, root(right)) for left, right in netlist.assigns]
    netlist.instances = kept
    return len(joined)


def clock_name(model, name):
    """The clock port or clock gate behind a register, through the tree's buffers and inverters.

    A regional copy of a clock gate counts as the gate itself, since it shares
    the gate's clock, enable and test enable.
    """
    if not hasattr(model, "free_name"):
        model.free_name = {net: free_name for free_name, net in model.free.items()}
    result = []
    for net_name in model.clocks[name]:
        net = model.net_index[net_name]
        inverted = False
        for _ in range(64):
            if net in model.free_name or net not in model.driver:
                break
            _, tree, inputs, _ = model.nodes[model.driver[net]]
            if len(inputs) != 1 or tree not in (("var", "v0"), ("not", ("var", "v0"))):
                break
            inverted ^= tree[0] == "not"
            net = inputs[0]
        driver = model.nodes[model.driver[net]][0] if net in model.driver else "nothing"
        label = model.free_name.get(net, f"net driven by {driver}")
        result.append((re.sub(r"_region\d+/", "/", label), inverted))
    return tuple(result)


def write_results(rectifier, work, base_model):
    patch = rectifier.patch
    model = rectifier.side.model

    # Keep the new cells that a moved pin or a new register reads, directly or through others
    outputs_of = {cell.name: [nets[0] for pin, nets in cell.connections.items()
                              if rectifier.library.cells[cell.master].directions.get(pin) == "output"]
                  for cell in patch.cells}
    new_names = set(outputs_of)
    live = {net for name, moved in patch.moves.items() if name not in new_names for net in moved.values()}
    live |= {flop["data"] for flop in patch.flops}
    cells = []
    grown = True
    while grown:
        grown = False
        for cell in patch.cells:
            if cell in cells or not any(net in live for net in outputs_of[cell.name]):
                continue
            cells.append(cell)
            grown = True
            for pin, nets in cell.connections.items():
                if rectifier.library.cells[cell.master].directions.get(pin) == "input":
                    live.update(nets)
    cells.sort(key=lambda cell: int(cell.name[5:]))

    # Name every base signal that the new logic reads by its driver
    new_nets = set()
    for cell in cells:
        for pin, nets in cell.connections.items():
            if rectifier.library.cells[cell.master].directions.get(pin) == "output":
                new_nets.update(nets)
    flop_outputs = {flop["output"]: flop["name"] for flop in patch.flops}
    inputs = {}
    for cell in cells:
        for pin, nets in cell.connections.items():
            if rectifier.library.cells[cell.master].directions.get(pin) != "input":
                continue
            for net in nets:
                if net in new_nets or net in inputs:
                    continue
                if net in flop_outputs:
                    inputs[net] = ["flop", flop_outputs[net], "QN"]
                else:
                    inputs[net] = reference(model, model.net_index[net])
    driven = [net for name, moved in patch.moves.items() if name not in new_names for net in moved.values()]
    driven += [flop["data"] for flop in patch.flops]
    for net in driven:
        if net not in new_nets and net not in inputs:
            inputs[net] = ["flop", flop_outputs[net], "QN"] if net in flop_outputs else \
                reference(model, model.net_index[net])

    # Base cells left without loads
    unused = sorted(set(dead_cells(rectifier.side, rectifier)) -
                    set(dead_cells(Side(rectifier.base_netlist, rectifier.library, rectifier.hold,
                                        rectifier.stimulus, base_model), rectifier)))

    logic = work / "logic.v"
    identifiers = {}

    def identifier(net):
        source = inputs.get(net)
        if source and source[0] == "tie":
            return f"1'b{source[1]}"
        if net in ("1'b0", "1'b1"):
            return net
        if net not in identifiers:
            identifiers[net] = f"s{len(identifiers)}"
        return identifiers[net]

    outputs = sorted({net for name, moved in patch.moves.items() if name not in new_names for net in moved.values()} |
                     {flop["data"] for flop in patch.flops})
    lines = ["// Patch logic", "", "module eco_logic ("]
    ports = [f"  input {identifier(net)}" for net in sorted(inputs) if inputs[net][0] != "tie"]
    ports += [f"  output {identifier(net)}" for net in outputs if net in new_nets]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in sorted(new_nets):
        if net not in outputs:
            lines.append(f"  wire {identifier(net)};")
    for cell in cells:
        library_cell = rectifier.library.cells[cell.master]
        for pin in library_cell.outputs:
            if pin not in cell.connections:
                continue
            tree = library_cell.functions[pin]
            text = verilog_expression(tree, {name: identifier(cell.connections[name][0]) for name in variables(tree)})
            lines.append(f"  assign {identifier(cell.connections[pin][0])} = {text};")
    lines.append("endmodule")
    logic.write_text("\n".join(lines) + "\n")

    signals = {}
    for net in outputs:
        signals[net] = {"port": identifier(net)} if net in new_nets else {"base": inputs[net]}
    record = {
        "inputs": {identifier(net): source for net, source in sorted(inputs.items()) if source[0] != "tie"},
        "complements": {identifier(net): complement for net, complement in
                        ((net, structural_complement(rectifier.side, net, new_names)) for net in sorted(inputs))
                        if complement is not None and inputs[net][0] != "tie"},
        "flops": [{"name": flop["name"], "clock": ["port", flop["clock"]], "scan_enable": ["port", flop["enable"]],
                   "data": signals[flop["data"]]} for flop in patch.flops],
        "moves": [{"load": ["pin", instance_name, pin], "signal": signals[net]}
                  for instance_name, moved in sorted(patch.moves.items()) if instance_name not in new_names
                  for pin, net in sorted(moved.items())],
        "unused": unused,
        "substitutions": patch.substitutions,
        "glue_cells": len(cells),
    }
    (work / "patch.json").write_text(json.dumps(record, indent=1) + "\n")
    report(f"wrote {logic} ({len(cells)} cells before mapping, {len(record['moves'])} moved pins, "
           f"{len(unused)} base cells left unused)")


def structural_complement(side, name, new_names):
    """A base inverter that reads the net, or the net's own inverter input."""
    model = side.model
    net = model.net_index.get(name)
    if net is None:
        return None
    inverter = ("not", ("var", "v0"))
    if net in model.driver:
        _, tree, inputs, _ = model.nodes[model.driver[net]]
        if tree == inverter and len(inputs) == 1 and real_net(model, inputs[0]):
            return reference(model, inputs[0])
    for node in side.simulator.loads[net]:
        instance_name = model.node_pins.get(node, (None,))[0]
        _, tree, inputs, output = model.nodes[node]
        if tree == inverter and instance_name not in new_names and instance_name is not None:
            return reference(model, output)
    return None


def dead_cells(side, rectifier):
    model = side.model
    simulator = side.simulator
    base_names = {instance.name for instance in rectifier.base_netlist.instances}
    points = set(model.points.values())
    dead = set()
    changed = True
    while changed:
        changed = False
        for instance_name, nodes in model.instance_nodes.items():
            if instance_name in dead or instance_name not in base_names:
                continue
            if rectifier.library.cells[model.instance_of[instance_name].master].is_flop:
                continue
            live = False
            for node in nodes:
                output = model.nodes[node][3]
                if output in points:
                    live = True
                for load in simulator.loads[output]:
                    owner = model.node_pins.get(load, (None,))[0]
                    if owner not in dead:
                        live = True
            if not live:
                dead.add(instance_name)
                changed = True
    return sorted(dead)


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_expression(tree[1], names)}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(tree[1], names)} {symbol} {verilog_expression(tree[2], names)})"


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco: FAIL {error}", file=sys.stderr)
        sys.exit(1)
