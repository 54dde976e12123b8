# Read-back of the hand-off views

import argparse
import json
import os
import re
import sys

# Slack figures of the read-back may differ from sign-off's by this much
TOLERANCE_PS = 5.0

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--repository", required=True, help="checkout whose scripts a view must not name")
parser.add_argument("--report", help="sign-off report with the slack figures")
parser.add_argument("--figures", nargs="*", default=[], help="logs of the read-back sessions, one per mode and corner")
parser.add_argument("--sdc", nargs="*", default=[], help="constraint views")
parser.add_argument("--lef", help="abstract of the block")
parser.add_argument("--liberty", nargs="*", default=[], help="timing models")
parser.add_argument("--spef", nargs="*", default=[], help="extraction views, whose wire capacitance is compared with sign-off's")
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
    print(f"check: {items} items, {failures} failed")
    sys.exit(1 if failures or items < 1 else 0)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, TypeError) as error:
        item("input", [f"cannot read {path}: {getattr(error, 'strerror', error)}"], "faults in the input")
        finish()


# Refuse a check with nothing to check
if not (arguments.figures or arguments.sdc or (arguments.lef and arguments.liberty)):
    item("input", ["no figures, constraint views or abstract with models given"], "faults in the input")
    finish()
missing = [path for path in ([arguments.report] if arguments.figures else []) + arguments.figures + arguments.sdc
           + ([arguments.lef] if arguments.lef else []) + arguments.liberty + arguments.spef
           if path is None or not os.path.isfile(path)]
if missing:
    item("input", [f"cannot read {path}" for path in missing], "faults in the input")
    finish()

# Screen the constraint views for scripts of the flow and of sign-off
# A view must hold plain constraints only, so any source command and any path
# into the sign-off installation or this checkout fails it. Comments are
# screened for paths too.
repository = os.path.realpath(arguments.repository)
folders = sorted(name for name in os.listdir(repository)
                 if os.path.isdir(os.path.join(repository, name)) and not name.startswith(".") and name != "build")
path_pattern = re.compile(r"(/opt/signoff\S*|" + "|".join(re.escape(root) + r"\S*" for root in {repository, arguments.repository})
                          + r"|(?<![\w./\\-])(?:\./)?(?:" + "|".join(re.escape(name) for name in folders) + r")/[\w./-]+)")
for path in arguments.sdc:
    faults = []
    lines = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        lines += 1
        if re.match(r"^\s*source\b", line):
            faults.append(f"{path} line {number}: {line.strip()[:100]}")
            continue
        for match in path_pattern.finditer(line):
            faults.append(f"{path} line {number} names {match.group(1)}")
    item("sdc-scripts", faults, f"source commands and paths into /opt/signoff or {repository} in {lines} lines of {path}")

# Name the drivers and reference registers that the views hold
# Both stay in the constraint views on purpose and are stated, not checked.
for path in arguments.sdc:
    text = read_text(path)
    drivers = re.findall(r"^\s*set_driving_cell\b.*?-lib_cell\s+\{?(\S+?)\}?\s", text, re.M)
    if drivers:
        print(f"readback: {path} sets a driving cell on {len(drivers)} inputs, clocks included: "
              f"{' '.join(sorted(set(drivers)))}, a cell of the kit")
    for clock, pin in sorted(set(re.findall(r"-clock\s+\[get_clocks\s+\{(\S+)\}\]\s.*?-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]",
                                             text))):
        print(f"readback: {path} counts the port budgets of {clock} from the clock arrival at {pin}")


# Read the abstract's pins with their directions
def lef_pins(text):
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        use = re.search(r"^\s*USE\s+(\w+)", match.group(2), re.M)
        if use is not None and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", match.group(2), re.M)
        pins[match.group(1)] = direction.group(1).lower() if direction else None
    return pins


# Read a model's pins, with each bus's declared range
# Bus members carry their own direction, and one given on the bus serves
# members without.
def liberty_pins(text, path):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    types = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        fields = dict(re.findall(r"\b(bit_width|bit_from|bit_to)\s*:\s*(\d+)\s*;", match.group(2)))
        types[match.group(1)] = fields
    cell = re.search(r"\bcell\s*\(\s*\"?" + re.escape(arguments.top) + r"\"?\s*\)\s*\{", text)
    if cell is None:
        return None, None, [f"{path} holds no cell {arguments.top}"]
    pins = {}
    buses = {}
    faults = []
    depth = 0
    position = cell.end()
    bus = None
    bus_depth = None
    bus_direction = None
    for token in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{|\b(direction|bus_type)\s*:\s*\"?(\w+)\"?\s*;|[{}]",
                             text[position:]):
        word = token.group(0)
        if token.group(1) == "bus":
            depth += 1
            bus = token.group(2)
            bus_depth = depth
            bus_direction = None
            buses[bus] = {"type": None, "members": []}
            current = ("bus", bus)
        elif token.group(1) == "pin":
            depth += 1
            current = ("pin", token.group(2))
            pins[token.group(2)] = bus_direction
            if bus is not None:
                buses[bus]["members"].append(token.group(2))
        elif token.group(3) == "direction" and current is not None:
            if current[0] == "pin":
                pins[current[1]] = token.group(4)
            else:
                bus_direction = token.group(4)
        elif token.group(3) == "bus_type" and current is not None and current[0] == "bus":
            buses[current[1]]["type"] = token.group(4)
        elif word == "{":
            depth += 1
            current = None
        elif word == "}":
            if depth == 0:
                break
            if bus is not None and depth == bus_depth:
                bus = None
                bus_depth = None
            depth -= 1
            current = None
    widths = {}
    for name, bus in buses.items():
        fields = types.get(bus["type"])
        if fields is None or "bit_width" not in fields:
            faults.append(f"{path}: bus {name} has no type with a bit width")
            continue
        widths[name] = (int(fields["bit_width"]), int(fields.get("bit_from", -1)), int(fields.get("bit_to", -1)))
        for member in bus["members"]:
            index = re.fullmatch(re.escape(name) + r"\[(\d+)\]", member)
            if index is None:
                faults.append(f"{path}: bus {name} holds pin {member}")
    return pins, widths, faults


# Group bit names into buses with their width and range
def bus_widths(names):
    bits = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
    return {name: (len(indices), max(indices), min(indices)) for name, indices in bits.items()}


# Match every model's pins with the abstract's
if arguments.lef and arguments.liberty:
    abstract = lef_pins(read_text(arguments.lef))
    abstract_buses = bus_widths(abstract)
    print(f"check: {arguments.lef} has {len(abstract)} signal pins in {len(abstract_buses)} buses and "
          f"{sum(1 for name in abstract if '[' not in name)} single pins")
    for path in arguments.liberty:
        faults = []
        pins, widths, read_faults = liberty_pins(read_text(path), path)
        faults.extend(read_faults)
        if pins is not None:
            for name in sorted(set(abstract) - set(pins)):
                faults.append(f"{path} lacks pin {name}")
            for name in sorted(set(pins) - set(abstract)):
                faults.append(f"{path} has pin {name}, which the abstract lacks")
            for name in sorted(set(abstract) & set(pins)):
                if abstract[name] != pins[name]:
                    faults.append(f"{name} is {abstract[name]} in the abstract and {pins[name]} in {path}")
            for name in sorted(set(abstract_buses) | set(widths)):
                lef_bus = abstract_buses.get(name)
                model_bus = widths.get(name)
                if lef_bus is None or model_bus is None:
                    faults.append(f"bus {name} is {'missing' if lef_bus is None else f'{lef_bus[0]} bits'} in the abstract "
                                  f"and {'missing' if model_bus is None else f'{model_bus[0]} bits'} in {path}")
                elif lef_bus != model_bus:
                    faults.append(f"bus {name} is [{lef_bus[1]}:{lef_bus[2]}] of {lef_bus[0]} bits in the abstract "
                                  f"and [{model_bus[1]}:{model_bus[2]}] of {model_bus[0]} bits in {path}")
        item("pins", faults, f"differences in names, directions and bus widths between the abstract and "
             f"{os.path.basename(path)} ({0 if pins is None else len(pins)} pins, {0 if widths is None else len(widths)} buses)")

# Compare each session's worst slacks with sign-off's
if arguments.figures:
    try:
        report = json.loads(read_text(arguments.report))
        signoff_figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        item("input", [f"cannot read the figures of {arguments.report}: {error}"], "faults in the input")
        finish()
    faults = []
    read_back = set()
    print("readback: mode   corner  check   read back   sign-off   difference")
    for path in arguments.figures:
        lines = re.findall(r"^readback: figures mode (\S+) corner (\S+) setup (\S+) ps hold (\S+) ps$", read_text(path), re.M)
        if len(lines) != 1:
            faults.append(f"{path} holds {len(lines)} figure lines, not one (the session failed?)")
            continue
        mode, corner, setup, hold = lines[0]
        read_back.add((mode, corner.upper()))
        for check, value in (("setup", setup), ("hold", hold)):
            key = f"{check}_slack_{mode}_{corner.upper()}_ns"
            if key not in signoff_figures:
                faults.append(f"{arguments.report} has no figure {key}")
                continue
            try:
                measured = float(value)
            except ValueError:
                faults.append(f"{path}: {check} slack {value} is no number")
                continue
            reference = 1000.0 * signoff_figures[key]
            difference = measured - reference
            print(f"readback: {mode:6s} {corner:7s} {check:6s} {measured:8.1f} ps {reference:8.1f} ps {difference:+9.1f} ps")
            if abs(difference) > TOLERANCE_PS:
                faults.append(f"{mode} at {corner} {check}: {measured:.1f} ps read back, {reference:.1f} ps in sign-off, "
                              f"{difference:+.1f} ps apart")
    for key in sorted(signoff_figures):
        match = re.fullmatch(r"setup_slack_(\w+)_(SS|TT|FF)_ns", key)
        if match and (match.group(1), match.group(2)) not in read_back:
            faults.append(f"sign-off's mode {match.group(1)} at {match.group(2)} was not read back")

    # Compare the wire capacitance of each extraction view with sign-off's
    causes = []
    for path in arguments.spef:
        corner = re.search(r"_(ss|tt|ff)\.spef$", path)
        total = 0.0
        scale = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    scale = float(value) * {"PF": 1.0, "FF": 1e-3}.get(unit.upper(), float("nan"))
                elif line.startswith("*D_NET"):
                    total += float(line.split()[2])
        key = f"wire_capacitance_{corner.group(1).upper()}_pf" if corner else None
        if scale is None or key not in signoff_figures:
            faults.append(f"{path}: no *C_UNIT or no sign-off figure {key} to compare with")
            continue
        change = 100 * (total * scale / signoff_figures[key] - 1)
        print(f"readback: {os.path.basename(path)} holds {total * scale:.1f} pF of wire capacitance, sign-off's own "
              f"extraction {signoff_figures[key]:.1f} pF ({change:+.1f}%)")
        if abs(change) > 1 and not causes:
            causes.append(f"the SPEF views' wire capacitance is {change:+.1f}% against sign-off's own extraction, which "
                          "moves wire-heavy paths such as the scan enable tree")

    # State the causes of the differences
    # The tolerance stays as it is, so a difference beyond it fails with its
    # measured causes printed beside it.
    if any("apart" in fault for fault in faults) and causes:
        print(f"readback: causes: {'; '.join(causes)}")
    item("figures", faults, f"worst slacks more than {TOLERANCE_PS:.0f} ps from sign-off's, or missing, "
         f"in {len(read_back)} modes and corners")
finish()
