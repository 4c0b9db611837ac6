# SRAM met4 against the reserved tracks

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"macro_met4: FAIL {message}")
    sys.exit(1)


def x_spans(region):
    """Merged x ranges of a region's polygons, in the region's units."""
    spans = []
    for polygon in region.merged().each():
        box = polygon.bbox()
        spans.append((box.left, box.right))
    merged = []
    for left, right in sorted(spans):
        if merged and left <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], right))
        else:
            merged.append((left, right))
    return merged


def blocked(track, spans, reach):
    return any(track + reach > left and track - reach < right for left, right in spans)


def pin_hits(pins, offset, step, reach):
    """Pins, in nm from the macro's left edge, that come within reach of a track at a multiple of step."""
    hits = 0
    for left, right in pins:
        low = left + offset - reach
        if (low // step + 1) * step < right + offset + reach:
            hits += 1
    return hits


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--tracks", required=True)
parser.add_argument("--cell", default="sky130_sram_2kbyte_1rw1r_32x512_8")
parser.add_argument("--layer", default="met4")
parser.add_argument("--gds-layers", default="71/20,71/16")
parser.add_argument("--every", type=int, default=5)
parser.add_argument("--grid", type=float, default=0.005)
parser.add_argument("--site", type=float, default=0.46)
arguments = parser.parse_args()

# Read the layer's width, spacing and tracks
tech = open(arguments.tech_lef).read()
block = re.search(rf"^\s*LAYER\s+{arguments.layer}\s*$(.*?)^\s*END\s+{arguments.layer}\s*$", tech, re.M | re.S)
if not block:
    fail(f"no layer {arguments.layer} in {arguments.tech_lef}")
width = float(re.search(r"^\s*WIDTH ([0-9.]+)", block.group(1), re.M).group(1))
spacing_table = re.search(r"SPACINGTABLE.*?WIDTH 0 ([0-9.]+)", block.group(1), re.S)
spacing_rule = re.search(r"^\s*SPACING ([0-9.]+)\s*;", block.group(1), re.M)
if not (spacing_table or spacing_rule):
    fail(f"no spacing for {arguments.layer} in {arguments.tech_lef}")
spacing = float((spacing_table or spacing_rule).group(1))
reach = width / 2 + spacing
track_offset = track_pitch = None
for line in open(arguments.tracks):
    fields = line.split()
    if len(fields) == 4 and fields[0] == arguments.layer and fields[1] == "X":
        track_offset, track_pitch = float(fields[2]), float(fields[3])
if track_pitch is None:
    fail(f"no X tracks of {arguments.layer} in {arguments.tracks}")
step = track_pitch * arguments.every
print(f"macro_met4: {arguments.layer} width {width} um, spacing {spacing} um, reserved tracks every {step:.2f} um from {track_offset} um")

# Read the drawn met4 of the macro
layout = db.Layout()
layout.read(arguments.gds)
cell = layout.cell(arguments.cell)
if cell is None:
    fail(f"no cell {arguments.cell} in {arguments.gds}")
drawn = db.Region()
for pair in arguments.gds_layers.split(","):
    number, datatype = (int(value) for value in pair.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        print(f"macro_met4: no layer {pair} in {arguments.gds}")
        continue
    shapes = db.Region(cell.begin_shapes_rec(index))
    print(f"macro_met4: GDS layer {pair}, {shapes.count()} shapes")
    drawn += shapes
if drawn.is_empty():
    fail(f"no {arguments.layer} shapes of {arguments.cell} on {arguments.gds_layers}")
drawn = drawn.merged()
gds_outline = cell.dbbox()

# Read the macro's abstract
lef = open(arguments.lef).read()
macro = re.search(rf"^\s*MACRO\s+{re.escape(arguments.cell)}\s*$(.*?)^\s*END\s+{re.escape(arguments.cell)}\s*$", lef, re.M | re.S)
if not macro:
    fail(f"no macro {arguments.cell} in {arguments.lef}")
size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", macro.group(1))
macro_width, macro_height = float(size.group(1)), float(size.group(2))
abstract = db.Region()
signal_pins = []
for section in re.finditer(r"^\s*(PIN\s+(\S+)|OBS)\s*$(.*?)^\s*END(?(2)\s+\2)\s*$", macro.group(1), re.M | re.S):
    pin = section.group(2)
    supply = pin is not None and re.search(r"USE (POWER|GROUND)", section.group(3))
    layer = None
    for line in section.group(3).splitlines():
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["RECT"] and layer == arguments.layer:
            left, bottom, right, top = (float(value) for value in fields[1:5])
            abstract.insert(db.Box(round(left * 1000), round(bottom * 1000), round(right * 1000), round(top * 1000)))
            if pin is not None and not supply:
                signal_pins.append((pin, left, right))
if abstract.is_empty():
    fail(f"no {arguments.layer} shapes in the abstract of {arguments.cell}")
abstract = abstract.merged()
print(f"macro_met4: outline {macro_width} x {macro_height} um in the LEF, GDS cell {gds_outline}")
if abs(gds_outline.width() - macro_width) > 1e-6 or abs(gds_outline.height() - macro_height) > 1e-6:
    fail("the GDS cell and the LEF outline differ")

# Report the x ranges that each view covers within the macro
drawn_spans = [(left * layout.dbu, right * layout.dbu) for left, right in x_spans(drawn)]
abstract_spans = [(left / 1000, right / 1000) for left, right in x_spans(abstract)]
print(f"macro_met4: drawn {arguments.layer} area {drawn.area() * layout.dbu ** 2:.0f} um2 of the {macro_width * macro_height:.0f} um2 outline, "
      f"LEF {arguments.layer} area {abstract.area() / 1e6:.0f} um2")
for name, spans in (("drawn", drawn_spans), ("LEF", abstract_spans)):
    gaps = [(right, left) for (_, right), (left, _) in zip(spans, spans[1:])]
    passable = [gap for gap in gaps if gap[1] - gap[0] >= 2 * reach]
    print(f"macro_met4: {name} {arguments.layer} spans x = {spans[0][0]:.2f} to {spans[-1][1]:.2f} um in {len(spans)} ranges, "
          f"{len(passable)} gaps wide enough for a track")

# Read the die and the macro placements
text = open(arguments.layout).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [float(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
placements = re.findall(rf"^\s*- (\S+) {re.escape(arguments.cell)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
if not placements:
    fail(f"no placed {arguments.cell} in {arguments.layout}")
orientations = {"N": db.DTrans.R0, "S": db.DTrans.R180, "FN": db.DTrans.M90, "FS": db.DTrans.M0}
first_track = die[0] + track_offset
tracks = [first_track + index * step for index in range(int((die[2] - first_track) / step + 1e-9) + 1)]
print(f"macro_met4: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(tracks)} reserved tracks, {len(placements)} macros")

# Count the reserved tracks that each macro crosses
totals = {"inside the outline": 0, "outline and spacing": 0, "LEF met4": 0, "drawn met4": 0}
taken = set()
drawn_taken = set()
print("macro_met4: macro, orientation, x range, crossings inside the outline, with spacing, by LEF met4, by drawn met4")
for name, x, y, orientation in placements:
    if orientation not in orientations:
        fail(f"orientation {orientation} of {name} is not handled")
    transform = db.DTrans(orientations[orientation])
    moved = transform * db.DBox(0, 0, macro_width, macro_height)
    shift = float(x) / units - moved.left

    def placed(spans):
        ends = [sorted((transform * db.DPoint(left, 0)).x + shift for left in span) for span in spans]
        return sorted((low, high) for low, high in ends)

    outline = (float(x) / units, float(x) / units + macro_width)
    counts = {
        "inside the outline": sum(outline[0] < track < outline[1] for track in tracks),
        "outline and spacing": sum(blocked(track, [outline], reach) for track in tracks),
        "LEF met4": sum(blocked(track, placed(abstract_spans), reach) for track in tracks),
        "drawn met4": sum(blocked(track, placed(drawn_spans), reach) for track in tracks),
    }
    for key, value in counts.items():
        totals[key] += value
    taken.update(index for index, track in enumerate(tracks) if blocked(track, [outline], reach) or blocked(track, placed(drawn_spans), reach))
    drawn_taken.update(index for index, track in enumerate(tracks) if blocked(track, placed(drawn_spans), reach))
    print(f"macro_met4: {name} {orientation} x = {outline[0]:.2f} to {outline[1]:.2f} um, " + ", ".join(str(value) for value in counts.values()))
print("macro_met4: crossings, " + ", ".join(f"{key} {value}" for key, value in totals.items()))

# List the reserved tracks free from the south edge to the north edge
free = [index for index in range(len(tracks)) if index not in taken]
runs = []
for index in free:
    if runs and index == runs[-1][1] + 1:
        runs[-1][1] = index
    else:
        runs.append([index, index])
print(f"macro_met4: {len(free)} of {len(tracks)} reserved tracks free of every macro outline and its met4")
for low, high in runs:
    print(f"macro_met4: free x = {tracks[low]:.2f} to {tracks[high]:.2f} um, {high - low + 1} tracks")
print(f"macro_met4: {len(tracks) - len(drawn_taken)} of {len(tracks)} reserved tracks clear of the drawn met4 alone, outlines and LEF obstructions set aside")

# Find the fewest met4 signal pins near a reserved track at any x offset
# The macro's x position is swept over one reserved-track step on the manufacturing grid, unmirrored and
# mirrored, in whole nanometres to keep the edge cases exact.
if not signal_pins:
    fail(f"no {arguments.layer} signal pins in the abstract of {arguments.cell}")
print(f"macro_met4: {len(signal_pins)} {arguments.layer} signal pin shapes on {len({pin for pin, _, _ in signal_pins})} pins")
step_nm = round(step * 1000)
reach_nm = round(reach * 1000)
grid_nm = round(arguments.grid * 1000)
width_nm = round(macro_width * 1000)
pin_sets = {
    False: [(round(left * 1000), round(right * 1000)) for _, left, right in signal_pins],
    True: [(width_nm - round(right * 1000), width_nm - round(left * 1000)) for _, left, right in signal_pins],
}
placed_hits = 0
for name, x, y, orientation in placements:
    offset = (round(float(x) / units * 1000) - round(first_track * 1000)) % step_nm
    hits = pin_hits(pin_sets[orientation in ("FN", "S")], offset, step_nm, reach_nm)
    placed_hits += hits
    print(f"macro_met4: {name} {orientation} at x offset {offset / 1000:.3f} um, {hits} met4 signal pins near a reserved track")
print(f"macro_met4: {placed_hits} met4 signal pins near a reserved track as placed")
for mirrored in (False, True):
    counts = [(pin_hits(pin_sets[mirrored], offset, step_nm, reach_nm), offset) for offset in range(0, step_nm, grid_nm)]
    fewest, offset = min(counts)
    site_counts = [hits for hits, offset in counts if offset % round(arguments.site * 1000) == 0]
    print(f"macro_met4: {'mirrored' if mirrored else 'unmirrored'}, {len(counts)} x offsets, fewest met4 signal pins near a reserved track "
          f"{fewest} at {offset / 1000:.3f} um, most {max(counts)[0]}, on the {arguments.site} um site grid {min(site_counts)} to {max(site_counts)}")
