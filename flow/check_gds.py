"""GDS read-back against the routed DEF"""

import collections
import re
import sys

import klayout.db

gds_path, def_path = sys.argv[1], sys.argv[2]


def fail(message):
    print(f"check_gds: FAIL {message}")
    sys.exit(1)


# Read the design name, components and pins of the DEF
design = None
components = collections.Counter()
pins = set()
pin_shapes = 0
section = None
try:
    with open(def_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components[words[2]] += 1
            elif section == "PINS" and words[0] == "-":
                pins.add(words[1].replace("\\", ""))
            elif section == "PINS" and words[:2] == ["+", "LAYER"]:
                pin_shapes += 1
except OSError as error:
    fail(f"cannot read {def_path}: {error}")
if design is None or not components or not pins:
    fail(f"{def_path} has no design name, components or pins")
print(f"check_gds: {def_path}: design {design}, {sum(components.values())} components of {len(components)} masters, {len(pins)} pins")

# Read the GDS
layout = klayout.db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail(f"cannot read {gds_path}: {error}")
tops = list(layout.top_cells())
if len(tops) != 1:
    fail(f"{gds_path} has {len(tops)} top cells")
top = tops[0]
if top.name != design:
    fail(f"top cell {top.name} is not the DEF's design {design}")

# Count the top cell's instances by cell, leaving out the router's via cells
instances = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if re.match(r"VIA_|via", name):
        continue
    instances[name] += instance.size()
print(f"check_gds: {gds_path}: top {top.name}, {sum(instances.values())} instances of {len(instances)} cells")

# Compare the instance counts master by master
differences = []
for master in sorted(set(components) | set(instances)):
    if components[master] != instances[master]:
        differences.append(f"{master} {components[master]} in DEF, {instances[master]} in GDS")
if differences:
    fail(f"{len(differences)} masters differ, such as {'; '.join(differences[:5])}")
macros = {master: count for master, count in components.items() if "sram" in master}
print(f"check_gds: instance counts match for every master, {sum(macros.values())} macros ({', '.join(macros)})")

# Compare the labels and pin shapes with the DEF's pins
# The stream puts pins on datatype 16 and their labels on datatype 5 of each metal.
labels = set()
gds_pin_shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 5:
        for shape in top.shapes(index).each(klayout.db.Shapes.STexts):
            labels.add(shape.text_string)
    elif info.datatype == 16:
        gds_pin_shapes += top.shapes(index).size()
if labels != pins:
    missing = sorted(pins - labels)[:5]
    extra = sorted(labels - pins)[:5]
    fail(f"{len(labels)} labels against {len(pins)} DEF pins, missing {missing}, extra {extra}")
if gds_pin_shapes != pin_shapes:
    fail(f"{gds_pin_shapes} pin shapes in the GDS against {pin_shapes} in the DEF")
print(f"check_gds: {len(labels)} pin labels and {gds_pin_shapes} pin shapes match the DEF")
print("check_gds: PASS")
