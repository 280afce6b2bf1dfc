# Abstract check of the M7 bands

import argparse
import json
import re
import sys


def fail(message):
    print(f"FAIL check_abstract: {message}")
    sys.exit(1)


# read the arguments
parser = argparse.ArgumentParser()
parser.add_argument("--lef", default="build/views/hfe.lef")
parser.add_argument("--floorplan", default="build/floorplan/floorplan.json")
arguments = parser.parse_args()

try:
    bands = json.load(open(arguments.floorplan))["bands"]
    text = open(arguments.lef).read()
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read the inputs: {error}")
layer = bands["layer"]
band_boxes = [[value / 1000.0 for value in box] for box in bands["boxes"]]
print(f"check_abstract: {len(band_boxes)} {layer} bands from {arguments.floorplan}")

# collect the rectangles of each layer in the macro's OBS and PIN sections
macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
if not macro:
    fail(f"no MACRO in {arguments.lef}")
shapes = {"OBS": [], "PIN": []}
for section, body in re.findall(r"^\s*(OBS|PIN \S+)(.*?)^\s*END\b", macro.group(2), re.S | re.M):
    current = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            shapes[section.split()[0]].append([float(value) for value in words[1:5]])
print(f"check_abstract: {len(shapes['OBS'])} {layer} obstructions and {len(shapes['PIN'])} {layer} pin shapes")
if not shapes["OBS"]:
    fail(f"no {layer} obstruction, so the abstract does not show where the block uses {layer}")


# find the shapes that enter a band
def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


hits = [(kind, shape) for kind, found in shapes.items() for shape in found
        if any(overlaps(shape, band) for band in band_boxes)]
for kind, shape in hits[:10]:
    print(f"  {kind} {layer} {shape} enters a band")
if hits:
    fail(f"{len(hits)} {layer} shapes of the abstract enter the reserved bands")
print("PASS check_abstract")
