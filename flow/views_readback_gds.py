"""wcu GDS read back in KLayout and held to the routed DEF."""

import re
import sys

import klayout.db as kdb

gds_path, def_path = sys.argv[1:3]

# Die and instance count from the DEF header
with open(def_path) as stream:
    header = ""
    for line in stream:
        header += line
        if line.startswith("COMPONENTS"):
            break
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
components = re.search(r"^COMPONENTS (\d+) ;", header, re.M)
if not (units and die and components):
    sys.exit(f"readback: no units, die area or component count in {def_path}")
scale = int(units.group(1))
die_um = [int(value) / scale for value in die.groups()]
instances = int(components.group(1))

layout = kdb.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["wcu"]:
    sys.exit(f"readback: {gds_path} has the top cells {tops}, not wcu alone")
top = layout.top_cell()

# Instances, fill among them
placed = 0
physical = 0
for instance in top.each_inst():
    if not re.search(r"(_ASAP7_75t_S?L|^fakeram.*)$", instance.cell.name):
        continue
    count = instance.size() if instance.is_regular_array() else 1
    placed += count
    if re.match(r"(FILLER|DECAP|TAPCELL)", instance.cell.name):
        physical += count
if placed != instances:
    sys.exit(f"readback: {gds_path} places {placed} cells, the DEF {instances}")
if physical == 0:
    sys.exit(f"readback: {gds_path} has no fill, decap or tap cells")

# Every shape must lie within the die
box = top.dbbox()
if (box.left < die_um[0] - 1e-6 or box.bottom < die_um[1] - 1e-6
        or box.right > die_um[2] + 1e-6 or box.top > die_um[3] + 1e-6):
    sys.exit(f"readback: {gds_path} spans {box}, beyond the die {die_um}")

print(f"readback: wcu.gds loads in KLayout with top cell wcu, {placed} cells placed "
      f"({physical} fill, decap and taps) as in the DEF, within the die "
      f"{die_um[2] - die_um[0]:.3f} x {die_um[3] - die_um[1]:.3f} um")
