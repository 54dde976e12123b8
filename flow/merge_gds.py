# GDS merge

import argparse
import os
import re
import sys
import time

try:
    import klayout.db as db
except ImportError:
    print("FAIL input: this Python has no klayout module")
    sys.exit(1)

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and SRAM LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--no-layout", nargs="*", default=[], help="masters that the kit ships without a layout")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

failures = []


def fail(item, text):
    failures.append(item)
    print(f"FAIL {item}: {text}")


def finish():
    print(f"merge: {len(failures)} failed, on {arguments.def_file}")
    sys.exit(1 if failures else 0)


# Refuse missing inputs
for path in [arguments.def_file, arguments.tech] + arguments.lef + arguments.gds:
    if not os.path.isfile(path):
        fail("input", f"cannot read {path}")
if failures:
    finish()

# Take the kit's layer map and reader settings
# The LEF paths of the kit's technology file count from the DEF's folder, so
# they are replaced by absolute paths here. Without the technology LEF the
# reader drops every via with only a warning.
technology = db.Technology()
technology.load(os.path.abspath(arguments.tech))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.read_lef_with_def = False
layer_numbers = {}
for line in options.lefdef_config.layer_map.to_string().splitlines():
    match = re.match(r"^\s*([MV]\d+)\s*:\s*(\d+)/(\d+)\s*$", line)
    if match:
        layer_numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
if not all(f"M{level}" in layer_numbers for level in range(1, 10)):
    fail("input", f"no metal layers in the layer map of {arguments.tech}")
    finish()

# Read the routed layout
start = time.time()
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    fail("input", f"no cell {arguments.top} in {arguments.def_file}")
    finish()
print(f"merge: read {arguments.def_file} in {time.time() - start:.0f} s")

# Swap the abstracts for the cells' layouts
# Via cells come from the DEF and stay. Every other cell is emptied, so that
# only a cell that a GDS file holds gets any shape.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)
    print(f"merge: read {path}")

# Keep the top cell and what it places
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(arguments.top)
merged_top.copy_tree(layout.cell(arguments.top))

# Check that every placed cell has a layout
# The kit's SRAMs have LEF and Liberty views only, so they stay empty cells.
masters = 0
empty_allowed = []
empty = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or cell.name.startswith("VIA_"):
        continue
    masters += 1
    if cell.is_empty():
        (empty_allowed if cell.name in arguments.no_layout else empty).append(cell.name)
if empty:
    fail("cells", f"{len(empty)} of {masters} placed masters have no layout: {' '.join(sorted(empty)[:10])}")
else:
    without = f", but for {' '.join(sorted(empty_allowed))}, which the kit ships without one" if empty_allowed else ""
    print(f"PASS cells: each of {masters} placed masters has a layout{without}")


# Count the placements of each empty master
def placements(top_cell, names):
    counts = {name: 0 for name in names}
    for instance in top_cell.each_inst():
        if instance.cell.name in counts:
            counts[instance.cell.name] += instance.size()
    return counts


references = placements(merged_top, empty_allowed)
orphans = [cell.name for cell in merged.each_cell()
           if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0]
if orphans:
    fail("cells", f"cells outside {arguments.top}: {' '.join(orphans[:10])}")

# Match the placed cells with the components of the DEF
components = None
with open(arguments.def_file) as handle:
    for line in handle:
        match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
        if match:
            components = int(match.group(1))
            break
placed = sum(instance.size() for instance in merged_top.each_inst() if not instance.cell.name.startswith("VIA_"))
if components is None or placed != components:
    fail("instances", f"{placed} cells placed in the GDS against {components} components in the DEF")
else:
    print(f"PASS instances: {placed} cells placed, as many as the DEF's components")

# Count the wire and via shapes of the routing
# Shapes in the top cell and in via cells count, and those in cell layouts do
# not. A cut layer between two wired metals must hold shapes.
def routing_shapes(name):
    if name not in layer_numbers:
        return 0
    index = merged.find_layer(*layer_numbers[name])
    if index is None:
        return 0
    count = merged_top.shapes(index).size()
    for instance in merged_top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA_"):
            count += cell.shapes(index).size() * instance.size()
    return count


wired = {level: routing_shapes(f"M{level}") for level in range(1, 10)}
cuts = {level: routing_shapes(f"V{level}") for level in range(1, 9)}
print("merge: wire shapes " + ", ".join(f"M{level} {count}" for level, count in wired.items()))
print("merge: via shapes " + ", ".join(f"V{level} {count}" for level, count in cuts.items()))
missing = [f"V{level}" for level in range(1, 9) if wired[level] and wired[level + 1] and not cuts[level]]
if missing:
    fail("vias", f"no via shapes on {' '.join(missing)} between wired metals")
elif not any(cuts.values()):
    fail("vias", "no via shapes at all")
else:
    print(f"PASS vias: {sum(cuts.values())} via shapes, each cut layer between wired metals holds some")

# Write the merged layout
if failures:
    finish()
merged.write(arguments.out)
print(f"merge: wrote {arguments.out} in {time.time() - start:.0f} s")

# Read the written file back for the empty references
# Each master without a layout must stay in the file as an empty cell that
# is placed as often as in the DEF, so that your own layout of that master
# fills every placement when the cell is replaced.
written = db.Layout()
written.read(arguments.out)
written_top = written.cell(arguments.top)
written_counts = placements(written_top, empty_allowed) if written_top is not None else {}
reference_faults = []
for name, count in sorted(references.items()):
    cell = written.cell(name)
    if cell is None:
        reference_faults.append(f"{name} is missing from {arguments.out}")
    elif not cell.is_empty():
        reference_faults.append(f"{name} holds shapes in {arguments.out}")
    elif written_counts.get(name) != count:
        reference_faults.append(f"{name} is placed {written_counts.get(name, 0)} times in {arguments.out} and {count} times in the DEF")
if reference_faults:
    fail("references", "; ".join(reference_faults))
elif references:
    listed = ", ".join(f"{name} with {count} instances" for name, count in sorted(references.items()))
    print(f"PASS references: {len(references)} of {masters} masters are empty cell references in {arguments.out}, "
          f"to be filled from your own layouts: {listed}, {sum(references.values())} instances in all")
else:
    print("PASS references: 0 masters are empty cell references, every placed master has its layout")
finish()
