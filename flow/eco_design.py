# Design file of the patched copy

import argparse
import json

# Sign-off reads a design's files from the project's root, so the ECO's
# configuration names the copy's files by their paths from there, and the
# bench reads its cases from the copy.
parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

design = json.load(open(f"{arguments.copy}/design.json"))


def moved(path):
    return f"{arguments.copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{plusargs} +cases={moved('tests/cases')}" for plusargs in bench["plusargs"]]
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: {arguments.output} names the files of {arguments.copy}")
