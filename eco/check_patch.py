#!/usr/bin/env python3
# Patched netlist against the ECO netlist

import argparse
import sys
import time
from pathlib import Path


from find_patch import clock_name
from netlist import EcoError, Library, Model, Netlist, Side, Stimulus, classify, differs, prove

START = time.time()


def report(message):
    print(f"check: [{time.time() - START:6.1f} s] {message}", flush=True)


def clock_sources(model):
    """The clock port or gate of each register, traced as the patch search does."""
    return {register: clock_name(model, register) for register in model.clocks}


def main():
    parser = argparse.ArgumentParser(description="Prove a patched netlist equal to the ECO netlist")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--ignore-outputs", nargs="*", default=[],
                        help="output ports that the layout adds or rewires, such as the scan outputs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--words", type=int, default=64)
    parser.add_argument("--conflicts", type=int, default=10000)
    options = parser.parse_args()
    hold = dict(item.split("=") for item in options.hold)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    library = Library(options.liberty)
    patched_model = Model(Netlist(options.patched), library, hold)
    eco_model = Model(Netlist(options.eco), library, hold)
    report(f"read {options.patched} and {options.eco}")
    for model in (patched_model, eco_model):
        for point in [point for point in model.points if point.startswith("out:")
                      and point[4:].split("[")[0] in options.ignore_outputs]:
            del model.points[point]
    faults = []

    # Compare the structure: every net driven, the same points, the same clocks
    for model, path in ((patched_model, options.patched), (eco_model, options.eco)):
        undriven = model.undriven()
        if undriven:
            names = ", ".join(model.net_names[net] for net in undriven[:5])
            faults.append(f"{len(undriven)} nets without a driver in {path}: {names}")
    missing = sorted(set(eco_model.points) - set(patched_model.points))
    extra = sorted(set(patched_model.points) - set(eco_model.points))
    if missing:
        faults.append(f"{len(missing)} points of the ECO netlist are missing, for example {missing[0]}")
    if extra:
        report(f"{len(extra)} points only in the patched netlist (registers the change removed), for example {extra[0]}")
    patched_clocks = clock_sources(patched_model)
    eco_clocks = clock_sources(eco_model)
    for register in sorted(set(patched_clocks) & set(eco_clocks)):
        if patched_clocks[register] != eco_clocks[register]:
            faults.append(f"register {register} is clocked by {patched_clocks[register]}, "
                          f"not {eco_clocks[register]}")
    if faults:
        for fault in faults:
            report(f"FAIL {fault}")
        sys.exit(1)

    # Simulate both on shared random inputs
    stimulus = Stimulus(set(patched_model.free) | set(eco_model.free), options.words)
    patched = Side(None, library, hold, stimulus, patched_model)
    eco = Side(None, library, hold, stimulus, eco_model)
    shared = sorted(set(patched_model.points) & set(eco_model.points))
    differing = [point for point in shared if differs(patched, eco, point)]
    report(f"{len(shared)} shared points, {len(differing)} differ in {stimulus.words * 64} random patterns")
    if differing:
        report(f"FAIL {len(differing)} points differ, for example {', '.join(differing[:5])}")
        sys.exit(1)

    # Prove every shared point: structure first, then a SAT sweep, then a full proof of the rest
    unproven, suspects, aig, patched_literals, eco_literals = classify(patched, eco, work, options.conflicts)
    report(f"{len(shared) - len(suspects)} points equal in structure, {len(suspects) - len(unproven)} "
           f"proven by the sweep, {len(unproven)} left")
    if unproven:
        pairs = [(patched_literals[patched_model.points[point]], eco_literals[eco_model.points[point]])
                 for point in unproven]
        counterexample = prove(aig, pairs, work / "proof")
        if counterexample is not None:
            stimulus.add_counterexample(counterexample, 1)
            patched.simulate()
            eco.simulate()
            differing = [point for point in unproven if differs(patched, eco, point)]
            report(f"FAIL the points differ under a counterexample, for example {', '.join(differing[:5])}")
            sys.exit(1)
        report(f"{len(unproven)} points proven by the full proof")
    report(f"PASS the patched netlist equals the ECO netlist on all {len(shared)} shared points")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"check: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    except Exception as error:
        print(f"check: FAIL the check could not run: {error!r}", file=sys.stderr)
        sys.exit(2)
