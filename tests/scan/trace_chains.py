# Scan chain tracer

import argparse
import re
import sys

CHAIN_COUNT = 8

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)


def net_name(text):
    return text.strip().lstrip("\\")


def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as model:
            for module, body in MODULE.findall(model.read()):
                pins = {}
                for direction, names in PORT.findall(body):
                    names = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", names)
                    for name in re.findall(r"\w+", names):
                        pins[name] = direction
                directions[module] = pins
    return directions


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("models", nargs="+")
parser.add_argument("--plusargs", required=True)
arguments = parser.parse_args()

directions = read_directions(arguments.models)
with open(arguments.netlist) as netlist_file:
    netlist = netlist_file.read()

# Map each net to its driver
top = re.search(r"^\s*module\s+hfe\b(.*?)^\s*endmodule", netlist, re.M | re.S)
if top is None:
    sys.exit("module hfe not found in the netlist")
body = top.group(1)
input_ports = set()
output_ports = set()
for direction, names in PORT.findall(body):
    width = re.search(r"\[(\d+):(\d+)\]", names)
    for name in re.findall(r"\w+", re.sub(r"\[[^\]]*\]", " ", names)):
        bits = [name] if width is None else [
            f"{name}[{bit}]" for bit in range(int(width.group(2)), int(width.group(1)) + 1)]
        (input_ports if direction == "input" else output_ports).update(bits)

drivers = {}
cells = {}
for master, instance, connections in INSTANCE.findall(body):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    instance = net_name(instance)
    if master not in directions:
        sys.exit(f"no model for cell {master} of {instance}")
    pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
    cells[instance] = (master, pins)
    for pin, net in pins.items():
        if directions[master].get(pin) == "output" and net:
            drivers[net] = (instance, pin)
for target, source in ASSIGN.findall(body):
    drivers[net_name(target)] = ("assign", net_name(source))

scan_flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
print(f"scan_shift: {len(cells)} cells, {len(scan_flops)} scan flops")

# Trace each chain back from scan_out to scan_in
chains = []
chained = set()
for chain in range(CHAIN_COUNT):
    net = f"scan_out[{chain}]"
    if net not in output_ports:
        sys.exit(f"chain {chain} has no port scan_out[{chain}]")
    flops = latches = inversions = 0
    visited = set()
    while net != f"scan_in[{chain}]":
        if net in input_ports:
            sys.exit(f"chain {chain} reaches port {net} instead of scan_in[{chain}]")
        if net not in drivers:
            sys.exit(f"chain {chain} net {net} has no driver")
        instance, pin = drivers[net]
        if instance == "assign":
            net = pin
            continue
        if instance in visited:
            sys.exit(f"chain {chain} loops at {instance}")
        visited.add(instance)
        master, pins = cells[instance]
        if master.startswith("SDFH") and pin == "QN":
            flops += 1
            inversions += 1
            chained.add(instance)
            net = pins.get("SI", "")
        elif master.startswith("DLL") and pin == "Q":
            latches += 1
            net = pins.get("D", "")
        elif re.match(r"(BUF|HB\d)", master):
            net = pins.get("A", "")
        elif re.match(r"(INV|CKINV)", master):
            inversions += 1
            net = pins.get("A", "")
        else:
            sys.exit(f"chain {chain} passes {master} {instance} pin {pin}")
    if flops == 0:
        sys.exit(f"chain {chain} has no scan flop")
    chains.append((flops, latches, inversions))
    print(f"scan_shift: chain {chain} traced, {flops} flops, {latches} lockup latches, {inversions} inversions")

# Check that every scan flop sits on a chain
missing = sorted(scan_flops - chained)
if missing:
    sys.exit(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")

# Write the chain facts for the test bench
with open(arguments.plusargs, "w") as plusargs:
    for chain, (flops, latches, inversions) in enumerate(chains):
        plusargs.write(f"+flops{chain}={flops} +latches{chain}={latches} +inversions{chain}={inversions}\n")
