#!/usr/bin/env python3
# Antenna report check

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("report", help="KLayout report database of the antenna deck")
parser.add_argument("--limit", type=float, default=200.0, help="metal ratio limit of the technology")
parser.add_argument("--allowed", type=float, default=220.0, help="highest metal ratio that passes")
arguments = parser.parse_args()

# read the report
try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"FAIL cannot read {arguments.report}: {error}")
    sys.exit(1)

categories = [element.findtext("name") for element in root.find("categories")]
if not any(name and name.startswith("Ant.b_") for name in categories):
    print(f"FAIL no metal ratio categories in {arguments.report}")
    sys.exit(1)

# name of the cumulative ratio at each metal
def ratio_name(layer):
    short = {"Metal1": "m1", "TopMetal1": "tm1", "TopMetal2": "tm2"}.get(layer, layer.replace("Metal", "m"))
    return "m1_ratio" if short == "m1" else f"sum_m1_{short}"

# judge each marker
# A gate is marked again at every higher metal while its sum stays over the limit, so
# each gate is judged once, at its highest ratio. A marker of any other rule, or one
# whose ratio cannot be read, fails.
listed = 0
unread = []
gates = {}
for item in root.find("items"):
    listed += 1
    category = item.findtext("category", "").strip("'")
    values = {}
    place = "unplaced"
    for value in item.iter("value"):
        text = (value.text or "").strip()
        named = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if named:
            values[named.group(1)] = float(named.group(2))
        shape = re.match(r"polygon: \((-?[0-9.]+),(-?[0-9.]+)", text)
        if shape:
            place = f"({float(shape.group(1)):.1f}, {float(shape.group(2)):.1f})"
    ratio = None
    if category.startswith("Ant.b_"):
        ratio = values.get(ratio_name(category[len("Ant.b_"):]))
    if ratio is None:
        unread.append(f"{category} at {place}")
        continue
    layer, highest = gates.get(place, (category[len("Ant.b_"):], 0.0))
    gates[place] = (layer, max(highest, ratio))

# report every gate over the limit
failures = len(unread)
for marker in unread:
    print(f"FAIL {marker}, no metal ratio")
for place, (layer, highest) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
    if highest > arguments.allowed:
        failures += 1
        print(f"FAIL gate at {place}: ratio {highest:.1f}, over {arguments.limit:.0f} from {layer} on")
    else:
        print(f"PASS gate at {place}: ratio {highest:.1f}, over {arguments.limit:.0f} from {layer} on, up to {arguments.allowed:.0f} may stand")

print(f"{listed} markers, {len(gates)} gate shapes over {arguments.limit:.0f}, {failures} failing")
sys.exit(1 if failures else 0)
