#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import json
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="Check the kit's TM2.bR rule on a GDS.")
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, if the file holds more than one")
parser.add_argument("--min-shapes", type=int, default=0,
                    help="fail when the layout holds fewer TopMetal2 polygons")
arguments = parser.parse_args()

tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")


# find the kit's layers by name
def layer_number(name):
    tree = ElementTree.parse(os.path.join(tech, "sg13g2.lyp"))
    for properties in tree.iter("properties"):
        if properties.findtext("name") == name:
            layer, datatype = properties.findtext("source").split("@")[0].split("/")
            return int(layer), int(datatype)
    sys.exit(f"FAIL: {name} is not in the kit's layer properties")


topmetal2 = layer_number("TopMetal2.drawing")
inductor = layer_number("IND.drawing")

# read the rule values from the kit's DRC settings
with open(os.path.join(tech, "drc", "rule_decks", "sg13g2_tech_default.json")) as file:
    rules = json.load(file)["drc_rules"]
space = float(rules["TM2_bR"])
width = float(rules["TM2_bR_w"])
run = float(rules["TM2_bR_cr"])
print(f"TM2.bR: TopMetal2 {topmetal2[0]}/{topmetal2[1]}, lines wider than {width} um "
      f"beside another for over {run} um keep {space} um")

# load the layout
if not os.path.isfile(arguments.gds):
    sys.exit(f"FAIL: no GDS at {arguments.gds}")
layout = db.Layout()
layout.read(arguments.gds)
if arguments.top:
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"FAIL: {arguments.gds} holds no cell {arguments.top}")
elif len(layout.top_cells()) == 1:
    top = layout.top_cell()
else:
    names = ", ".join(cell.name for cell in layout.top_cells())
    sys.exit(f"FAIL: {arguments.gds} holds several top cells ({names}); name one with --top")
print(f"Reading {arguments.gds}, top cell {top.name}")


def region(number):
    index = layout.find_layer(*number)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# Keep the deck's steps: inductors are left out, and lines at least the
# width survive an opening by half of it.
metal = region(topmetal2)
metal.merge()
lines = metal - region(inductor)
half = int(round(width / 2 / layout.dbu))
wide = lines.sized(-half).sized(half)
print(f"TopMetal2: {metal.count()} polygons, {wide.count()} wider than {width} um")
if metal.count() < arguments.min_shapes:
    sys.exit(f"FAIL: fewer than {arguments.min_shapes} TopMetal2 polygons")

# measure spacing beside the wide lines over runs longer than the limit
# The deck measures from the wide lines to all TopMetal2, and the line's own
# edge then shields a second wide line beside it, so two wide straps 3 um
# apart pass the deck. Every close pair is taken here, and kept when either
# of its edges lies on a wide line.
close = metal.space_check(int(round(space / layout.dbu)), False, db.Metrics.Euclidian,
                          None, int(round(run / layout.dbu)) + 1, None)
pairs = [pair for pair in close.each()
         if wide.interacting(db.Edges([pair.first])).count() or wide.interacting(db.Edges([pair.second])).count()]
for pair in pairs[:10]:
    box = pair.bbox()
    print(f"  {pair.distance() * layout.dbu:.3f} um apart at ({box.left * layout.dbu:.2f}, "
          f"{box.bottom * layout.dbu:.2f}) to ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
verdict = "FAIL" if pairs else "PASS"
print(f"{verdict} TM2.bR: {len(pairs)} places under {space} um beside a wide TopMetal2 line")
sys.exit(1 if pairs else 0)
