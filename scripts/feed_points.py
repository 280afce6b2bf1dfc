# IR feed points of signoff/hfe.toml against the floorplan's bumps
#
# flow/floorplan.py writes the bump feed points to floorplan.json. The [power]
# section of signoff/hfe.toml must list the same points. With --print, this
# script prints that section's sources for pasting into the file instead.

import argparse
import json
import sys
import tomllib


def fail(message):
    print(f"FAIL feed_points: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", default="build/floorplan/floorplan.json")
parser.add_argument("--config", default="signoff/hfe.toml")
parser.add_argument("--print", action="store_true", help="print the sources for the configuration")
arguments = parser.parse_args()

try:
    bumps = json.load(open(arguments.floorplan))["bumps"]
    planned = {net: [[point["source"][0], float(point["source"][1]), float(point["source"][2])]
                     for point in bumps[net]] for net in ("VDD", "VSS")}
except (OSError, KeyError, TypeError, ValueError) as error:
    fail(f"cannot read the bumps of {arguments.floorplan}: {error}")

if arguments.print:
    for net, points in planned.items():
        print(f"sources.{net} = [")
        for layer, x, y in points:
            print(f'  ["{layer}", {x:g}, {y:g}],')
        print("]")
    sys.exit(0)

try:
    with open(arguments.config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read [power] sources of {arguments.config}: {error}")

failed = False
for net, points in planned.items():
    listed = [[point[0], float(point[1]), float(point[2])] for point in sources.get(net, [])]
    missing = [point for point in points if point not in listed]
    extra = [point for point in listed if point not in points]
    print(f"feed_points: {net}: {len(points)} planned, {len(listed)} listed, "
          f"{len(missing)} missing, {len(extra)} not planned")
    for point in (missing + extra)[:5]:
        print(f"  {point} differs")
    if missing or extra or not points:
        failed = True
if failed:
    fail(f"the sources of {arguments.config} differ from the bumps of {arguments.floorplan}")
print("PASS feed_points")
