"""Check a streamed GDS against the instance and via-cut counts of its database."""

import re
import sys

import klayout.db as db

gds_file, tech_file, counts_file, allow_empty = sys.argv[1:5]

expected = {}
cuts_expected = {}
with open(counts_file) as counts:
    for line in counts:
        words = line.split()
        if not words:
            continue
        if words[0] == "cuts" and len(words) == 3:
            cuts_expected[words[1]] = int(words[2])
        elif words[0] in ("design", "instances") and len(words) == 2:
            expected[words[0]] = words[1]
        else:
            sys.exit(f"gds_check: can't read '{line.strip()}' in {counts_file}")

# Cut layers from the technology's LEF/DEF layer map
with open(tech_file) as tech:
    layer_map = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", tech.read(), re.S).group(1)
cut_layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'(V\d) : (\d+)/(\d+)'", layer_map)}
missing = set(cuts_expected) - set(cut_layers)
if missing:
    sys.exit(f"gds_check: no GDS layer for {sorted(missing)} in {tech_file}")

layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != expected["design"]:
    sys.exit(f"gds_check: top cells {[cell.name for cell in tops]}, expected {expected['design']} alone")
top = tops[0]

# KLayout's DEF reader names its via cells VIA_* and puts any metal fill in a cell *_DEF_FILL.
# Every other child is a placed instance.
layer_index = {name: layout.find_layer(*number) for name, number in cut_layers.items()}
cuts_found = dict.fromkeys(cut_layers, 0)
instances = 0
masters = set()
for name, index in layer_index.items():
    if index is not None:
        cuts_found[name] += top.shapes(index).size()
for inst in top.each_inst():
    cell = inst.cell
    if cell.name.startswith("VIA_"):
        for name, index in layer_index.items():
            if index is not None:
                count = sum(1 for _ in cell.begin_shapes_rec(index).each())
                cuts_found[name] += count * inst.size()
    elif not cell.name.endswith("_DEF_FILL"):
        instances += inst.size()
        masters.add(cell.name)

errors = []
if instances != int(expected["instances"]):
    errors.append(f"{instances} instances in the GDS, {expected['instances']} in the database")
for name in sorted(set(cuts_expected) | {n for n, c in cuts_found.items() if c}):
    want = cuts_expected.get(name, 0)
    if cuts_found[name] != want:
        errors.append(f"{cuts_found[name]} {name} cuts in the GDS, {want} in the database")

allowed = re.compile(allow_empty)
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
for name in empty:
    if not allowed.match(name):
        errors.append(f"cell {name} is empty")

print(f"GDS top {top.name}, {instances} instances of {len(masters)} masters")
print("GDS via cuts: " + ", ".join(f"{name} {cuts_found[name]}" for name in sorted(cut_layers) if cuts_found[name]))
print("GDS empty cells (no layout in the kit): " + (", ".join(empty) or "none"))
for error in errors:
    print(f"GDS ERROR {error}")
sys.exit(1 if errors else 0)
