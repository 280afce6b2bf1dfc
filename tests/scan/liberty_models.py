# Cell models from Liberty

import argparse
import gzip
import re

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w+)'", r"~\1", text)
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def read_cells(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    with opener(path, "rt") as library:
        for line in library:
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "cell":
                    cell = {"pins": {}, "state": None} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is None or len(stack) != 3:
                    continue
                elif kind == "pin":
                    pin = cell["pins"].setdefault(name, {})
                elif kind in ("ff", "latch", "statetable"):
                    cell["state"] = {"kind": kind, "names": [part.strip() for part in name.split(",")]}
                continue
            if "}" in line:
                stack.pop()
                if len(stack) < 2:
                    cell = None
                continue
            attribute = ATTRIBUTE.match(line)
            if cell is None or attribute is None:
                continue
            key, value = attribute.groups()
            if len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell["state"] = {"kind": "gate"}
            elif len(stack) == 3 and stack[-1] == "pin":
                pin[key] = value.strip()
            elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                cell["state"][key] = value.strip()
    return cells


def write_model(name, cell, output):
    state = cell["state"]
    if state is not None and (state["kind"] not in ("ff", "latch")
                              or "clear" in state or "preset" in state):
        return False
    pins = cell["pins"]
    ports = sorted(pins)
    outputs = [port for port in ports if pins[port].get("direction") == "output"]
    if not outputs or any("function" not in pins[port] for port in outputs):
        return False
    output.write(f"module {name} ({', '.join(ports)});\n")
    for port in ports:
        output.write(f"  {pins[port].get('direction', 'input')} {port};\n")

    # The state variables start unknown, as a flop does at power-up.
    if state is not None:
        positive, negative = state["names"]
        output.write(f"  reg {positive};\n  wire {negative} = ~{positive};\n")
        # Flops update with nonblocking assignments, so that the zero-delay clock tree settles
        # before any flop output moves.
        if state["kind"] == "ff":
            clock = state["clocked_on"]
            edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
            output.write(f"  always @({edge})\n    {positive} <= {expression(state['next_state'])};\n")
        else:
            output.write(f"  always @*\n    if ({expression(state['enable'])})\n"
                         f"      {positive} = {expression(state['data_in'])};\n")

    for port in outputs:
        output.write(f"  assign {port} = {expression(pins[port]['function'])};\n")
    output.write("endmodule\n\n")
    return True


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("libraries", nargs="+")
arguments = parser.parse_args()

# Collect the cells that the netlist instantiates
with open(arguments.netlist) as netlist:
    wanted = set(re.findall(r"^\s*(\w+_ASAP7_\w+)\s", netlist.read(), re.M))

models = {}
for path in arguments.libraries:
    models.update(read_cells(path, wanted))

# Write one model for each cell
written = 0
with open(arguments.output, "w") as output:
    output.write("// Cell models written from the Liberty functions\n\n")
    for name in sorted(models):
        if write_model(name, models[name], output):
            written += 1
        else:
            print(f"scan_shift: no Liberty model for {name}")
print(f"scan_shift: {written} cell models for {len(wanted)} cell types")
