# Pin comparison of two abstracts

import argparse
import re
import sys


def fail(message):
    print(f"FAIL compare_pins: {message}")
    sys.exit(1)


# read each pin's direction, use, layers and rectangles, and the macro's size
def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, flags=re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer,) + tuple(round(float(value), 4) for value in words[1:5]))
            elif words[0] in ("DIRECTION", "USE"):
                shapes.append((words[0], words[1]))
        pins[match.group(1)] = sorted(shapes)
    if not pins:
        fail(f"{path} has no pins")
    return (size.group(1), size.group(2)), pins


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("revised")
arguments = parser.parse_args()

reference_size, reference = read_abstract(arguments.reference)
revised_size, revised = read_abstract(arguments.revised)
print(f"compare_pins: {len(reference)} pins in {arguments.reference}, {len(revised)} in {arguments.revised}")
problems = []
if reference_size != revised_size:
    problems.append(f"size {reference_size} against {revised_size}")
for name in sorted(set(reference) | set(revised)):
    if name not in revised:
        problems.append(f"pin {name} is missing")
    elif name not in reference:
        problems.append(f"pin {name} is new")
    elif reference[name] != revised[name]:
        problems.append(f"pin {name} differs")
for problem in problems[:20]:
    print(f"  {problem}")
if problems:
    fail(f"{len(problems)} differences")
print(f"PASS compare_pins: size {revised_size[0]} x {revised_size[1]} um and all {len(revised)} pins equal")
