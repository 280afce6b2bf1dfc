# Changed register cones between two netlists

import argparse
import glob
import gzip
import hashlib
import json
import random
import subprocess
import os
import re
import sys


SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC", "fakeram")


def is_sequential(master):
    return master.startswith(SEQUENTIAL_PREFIXES)


def register_name(instance):
    # Yosys appends the cell type to a flop's name ($_DFFE_PP_), which the
    # patched synthesis may choose differently for the same register.
    return instance.split("$_")[0]


# read pin directions from the kit's LEF files
def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# read output functions of the combinational cells from Liberty
def read_functions(lib_files):
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            master = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            outputs = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin_match.end():pin_match.end() + 400]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[pin_match.end():pin_match.end() + 3000])
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin_match.group(1)] = function.group(1)
            if outputs:
                functions[master] = outputs
    return functions


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", python):
        sys.exit(f"eco_cones: Liberty function not read: {expression}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
    return names, compile(python, expression, "eval")


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[{},]")


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.cells = {}
        self.ports = {}
        self.parent = {}
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:]
        for statement in self.statements(body):
            self.read_statement(statement)

    # split the module body into statements, dropping attributes
    @staticmethod
    def statements(body):
        body = re.sub(r"\(\*.*?\*\)", " ", body, flags=re.S)
        current = []
        for line in body.splitlines():
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            current.append(line)
            if line.endswith(";"):
                yield " ".join(current)
                current = []

    def read_statement(self, statement):
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "wire", "inout"):
            declaration = words[1].rstrip(";").strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
            if match:
                msb, lsb, name = int(match.group(1)), int(match.group(2)), match.group(3)
            else:
                msb, lsb, name = None, None, declaration
            name = self.clean(name)
            self.ranges[name] = (msb, lsb)
            if keyword != "wire":
                self.ports[name] = keyword
            return
        if keyword == "assign":
            left, right = statement[len("assign"):].rstrip(";").split("=", 1)
            left_bits = self.bits(left)
            right_bits = self.bits(right)
            if len(left_bits) != len(right_bits):
                sys.exit(f"eco_cones: widths differ in {statement[:120]}")
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)
            return
        if keyword in ("endmodule",):
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", statement)
        if not match:
            sys.exit(f"eco_cones: statement not read: {statement[:120]}")
        master, name, connections = match.group(1), self.clean(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            bits = self.bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        self.cells[name] = (master, pins)

    @staticmethod
    def clean(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        return name

    # expand an expression into bits, most significant first
    def bits(self, expression):
        tokens = TOKEN.findall(expression)
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token in "{},":
                continue
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
                number = int(value[1:].replace("_", ""), base) if not re.search("[xXzZ]", value) else 0
                result += [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
                continue
            name = self.clean(token)
            select = None
            if index < len(tokens) and tokens[index].startswith("["):
                select = [int(value) for value in re.findall(r"\d+", tokens[index])]
                index += 1
            msb, lsb = self.ranges.get(name, (None, None))
            if select is None:
                if msb is None:
                    result.append(name)
                else:
                    step = -1 if msb >= lsb else 1
                    result += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            elif len(select) == 1:
                result.append(f"{name}[{select[0]}]")
            else:
                step = -1 if select[0] >= select[1] else 1
                result += [f"{name}[{bit}]" for bit in range(select[0], select[1] + step, step)]
        return result

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a == b:
            return
        # keep constants as the root of their class
        if b.startswith("const:"):
            a, b = b, a
        self.parent[b] = a

    # connect drivers and loads
    def build(self, directions):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                sys.exit(f"eco_cones: no LEF for {master}")
            for pin, bit in pins.items():
                base = pin.split("[")[0]
                direction = directions[master].get(pin, directions[master].get(base))
                if direction is None:
                    sys.exit(f"eco_cones: {master} has no pin {pin}")
                net = self.find(bit)
                if direction == "OUTPUT":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, kind in self.ports.items():
            msb, lsb = self.ranges[name]
            port_bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in port_bits:
                net = self.find(bit)
                if kind == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))

    # endpoints: data inputs of registers and macros, and output ports
    def endpoints(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            if not is_sequential(master):
                continue
            for pin, bit in pins.items():
                if self.directions[master].get(pin, self.directions[master].get(pin.split("[")[0])) == "OUTPUT":
                    continue
                if pin in ("CLK", "clk", "SE", "SI") or pin.startswith("clk"):
                    continue
                result[(register_name(name), pin)] = self.find(bit)
        for name, kind in self.ports.items():
            if kind != "output":
                continue
            msb, lsb = self.ranges[name]
            port_bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
            for bit in port_bits:
                result[("port", bit)] = self.find(bit)
        return result

    # hash of the logic that drives a net, up to registers, ports and constants
    def signature(self, net):
        memo = self.memo
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("const:"):
                memo[current] = current
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                memo[current] = "undriven"
                stack.pop()
                continue
            if driver[0] == "port":
                memo[current] = "port:" + driver[1]
                stack.pop()
                continue
            name, pin = driver[1], driver[2]
            master, pins = self.cells[name]
            if is_sequential(master):
                memo[current] = f"reg:{register_name(name)}:{pin}"
                stack.pop()
                continue
            inputs = [(p, self.find(b)) for p, b in pins.items() if p != pin]
            pending = [n for _, n in inputs if n not in memo]
            if pending:
                stack += pending
                continue
            text = master.rsplit("_", 1)[0] + ":" + pin + "(" + ",".join(sorted(f"{p}={memo[n]}" for p, n in inputs)) + ")"
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    # evaluate every net for random register states, ports and macro outputs
    def simulate(self, functions, leaf_values, mask):
        values = {"const:0": 0, "const:1": mask}
        order = []
        state = {}
        for net, driver in self.driver.items():
            if driver[0] == "port":
                values[net] = leaf_values("port:" + driver[1])
            elif is_sequential(self.cells[driver[1]][0]):
                master = self.cells[driver[1]][0]
                value = leaf_values("reg:" + register_name(driver[1]) + ":" + driver[2].replace("QN", "Q"))
                # an inverting output shows the complement of the stored state
                values[net] = (~value & mask) if driver[2] == "QN" else value
        compiled = {}
        for net in list(self.driver):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None:
                    values[current] = 0
                    stack.pop()
                    continue
                name, pin = driver[1], driver[2]
                master, pins = self.cells[name]
                key = (master, pin)
                if key not in compiled:
                    if master not in functions or pin not in functions[master]:
                        sys.exit(f"eco_cones: no Liberty function for {master}/{pin}")
                    compiled[key] = compile_function(functions[master][pin])
                inputs, code = compiled[key]
                nets = [self.find(pins[p]) for p in inputs]
                pending = [n for n in nets if n not in values]
                if pending:
                    stack += pending
                    continue
                values[current] = eval(code, {}, {p: values[n] for p, n in zip(inputs, nets)}) & mask
                stack.pop()
        return values

    # write the logic between registers as BLIF, registers as inputs
    def write_blif(self, path, functions, inputs, outputs):
        def name(net):
            return "n:" + net.replace(" ", "_")
        driven = set()
        with open(path, "w") as handle:
            handle.write(".model comb\n")
            handle.write(".inputs " + " ".join(sorted(inputs)) + "\n")
            handle.write(".outputs " + " ".join(f"o:{key}" for key, _ in outputs) + "\n")
            handle.write(".names c0\n.names c1\n1\n")
            for net, driver in self.driver.items():
                if driver[0] == "port":
                    handle.write(f".names port:{driver[1]} {name(net)}\n1 1\n")
                    continue
                master, pins = self.cells[driver[1]]
                if is_sequential(master):
                    leaf = "reg:" + register_name(driver[1]) + ":" + driver[2].replace("QN", "Q")
                    row = "0 1" if driver[2] == "QN" else "1 1"
                    handle.write(f".names {leaf} {name(net)}\n{row}\n")
                    continue
                variables, code = compile_function(functions[master][driver[2]])
                nets = [self.find(pins[p]) for p in variables]
                rows = []
                for number in range(1 << len(variables)):
                    assignment = {p: (number >> index) & 1 for index, p in enumerate(variables)}
                    if eval(code, {}, assignment) & 1:
                        rows.append("".join(str(assignment[p]) for p in variables) + " 1")
                sources = []
                for n in nets:
                    sources.append("c0" if n == "const:0" else "c1" if n == "const:1" else name(n))
                handle.write(".names " + " ".join(sources + [name(net)]) + "\n" + "".join(r + "\n" for r in rows))
                driven.add(net)
            for key, net in outputs:
                source = "c0" if net == "const:0" else "c1" if net == "const:1" else name(net)
                if not net.startswith("const:") and net not in self.driver:
                    source = "c0"
                handle.write(f".names {source} o:{key}\n1 1\n")
            handle.write(".end\n")

    def cone(self, nets):
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] != "cell":
                continue
            master, pins = self.cells[driver[1]]
            if is_sequential(master):
                continue
            cells.add(driver[1])
            stack += [self.find(b) for p, b in pins.items() if p != driver[2]]
        return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prove", action="store_true")
    parser.add_argument("--prove-seconds", type=int, default=600)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lef_files = []
    for pattern in arguments.lef:
        lef_files += glob.glob(pattern)
    directions = read_directions(lef_files)
    print(f"eco_cones: pin directions of {len(directions)} masters from {len(lef_files)} LEF files")

    netlists = {}
    for side, path in (("old", arguments.old), ("new", arguments.new)):
        netlist = Netlist(path)
        netlist.directions = directions
        netlist.build(directions)
        netlist.memo = {}
        netlists[side] = netlist
        print(f"eco_cones: {side} netlist {path}: {len(netlist.cells)} cells")
    old, new = netlists["old"], netlists["new"]

    # compare every endpoint's next state over random register states
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    missing = sorted(set(old_ends) - set(new_ends))
    if missing:
        sys.exit(f"eco_cones: endpoints lost in the new netlist: {missing[:10]}")
    lib_files = []
    for pattern in arguments.lib:
        lib_files += glob.glob(pattern)
    functions = read_functions(lib_files)
    print(f"eco_cones: functions of {len(functions)} cells from {len(lib_files)} Liberty files")
    width = arguments.patterns
    mask = (1 << width) - 1
    generator = random.Random(arguments.seed)
    leaves = {}

    # Draw each leaf once. The patterns fall into seven classes that set a bit
    # with probability 1/64, 1/16, 1/4, 1/2, 3/4, 15/16 and 63/64, because an
    # address decode of twelve bits is almost never hit by even odds. The first
    # two patterns are all zeros and all ones.
    depths = [6, 4, 2, 1, -2, -4, -6]
    classes = [sum(1 << bit for bit in range(index, width, len(depths))) for index in range(len(depths))]

    def biased(kind):
        depth = depths[kind]
        draws = [generator.getrandbits(width) for _ in range(abs(depth))]
        value = draws[0]
        for draw in draws[1:]:
            value = value & draw if depth > 0 else value | draw
        return value

    def leaf_values(key):
        if key not in leaves:
            value = 0
            for kind, members in enumerate(classes):
                value |= biased(kind) & members
            leaves[key] = (value & ~3 & mask) | 2
        return leaves[key]

    old_values = old.simulate(functions, leaf_values, mask)
    new_values = new.simulate(functions, leaf_values, mask)
    changed = []
    for key in sorted(new_ends):
        if key not in old_ends:
            changed.append(key)
        elif old_values.get(old_ends[key], 0) != new_values.get(new_ends[key], 0):
            changed.append(key)
    print(f"eco_cones: {len(new_ends)} endpoints simulated over {width} patterns, {len(changed)} changed")
    for key in changed:
        print(f"  changed {key[0]} {key[1]}")

    # prove the other endpoints equal, and add any that a counterexample shows
    if arguments.prove:
        work = os.path.dirname(os.path.abspath(arguments.output))
        inputs = set(leaves)
        for round_number in range(1, 40):
            kept = [key for key in sorted(new_ends) if key in old_ends and key not in changed]
            labels = {f"{key[0]}:{key[1]}": key for key in kept}
            old.write_blif(f"{work}/old_comb.blif", functions, inputs,
                           [(label, old_ends[key]) for label, key in labels.items()])
            new.write_blif(f"{work}/new_comb.blif", functions, inputs,
                           [(label, new_ends[key]) for label, key in labels.items()])
            result = subprocess.run(["yosys-abc", "-c", f"cec -T {arguments.prove_seconds} -C 100000 {work}/old_comb.blif {work}/new_comb.blif"],
                                    capture_output=True, text=True)
            output = result.stdout + result.stderr
            open(f"{work}/cec_{round_number}.log", "w").write(output)
            if "Networks are equivalent" in output:
                print(f"eco_cones: round {round_number}: the other {len(kept)} endpoints are proved equal")
                break
            found = set(re.findall(r"\bo:(\S+?):?(?=\s|$)", output.split("(new_comb).")[-1]))
            found = [labels[label] for label in found if label in labels]

            # replay the counterexample with the other inputs at random, to find every endpoint it shows
            pattern = dict(re.findall(r"(\S+)=([01])\b", output.split("Input pattern:")[-1])) if "Input pattern:" in output else {}
            if pattern:
                fixed = {key: (mask if value == "1" else 0) for key, value in pattern.items()}
                drawn = {}

                def replay(key):
                    if key not in drawn:
                        drawn[key] = fixed[key] if key in fixed else generator.getrandbits(width)
                    return drawn[key]

                old_replay = old.simulate(functions, replay, mask)
                new_replay = new.simulate(functions, replay, mask)
                found += [key for key in kept
                          if old_replay.get(old_ends[key], 0) != new_replay.get(new_ends[key], 0)]
            found = sorted(set(found))
            if not found:
                sys.exit(f"eco_cones: round {round_number}: the proof neither passed nor named an output, see {work}/cec_{round_number}.log")
            for key in found:
                print(f"eco_cones: round {round_number}: counterexample at {key[0]} {key[1]}")
                changed.append(key)
        else:
            sys.exit("eco_cones: the proof did not settle")
        changed = sorted(changed)

    # cones of the changed endpoints in both netlists
    new_cone = new.cone([new_ends[key] for key in changed])
    old_cone = old.cone([old_ends[key] for key in changed if key in old_ends])
    print(f"eco_cones: new cone {len(new_cone)} cells, old cone {len(old_cone)} cells")

    # Leave out the cone's buffers and inverter pairs, because the copy gets
    # buffers of its own for its new places in the layout.
    sys.setrecursionlimit(100000)

    def in_cone(net, prefix):
        driver = new.driver.get(net)
        return (driver is not None and driver[0] == "cell" and driver[1] in new_cone
                and new.cells[driver[1]][0].startswith(prefix))

    def source(net):
        if in_cone(net, "BUF"):
            return source(new.find(new.cells[new.driver[net][1]][1]["A"]))
        if in_cone(net, "INV"):
            inner = source(new.find(new.cells[new.driver[net][1]][1]["A"]))
            if in_cone(inner, "INV"):
                return source(new.find(new.cells[new.driver[inner][1]][1]["A"]))
        return net

    kept = set()
    stack = [source(new_ends[key]) for key in changed]
    while stack:
        net = stack.pop()
        driver = new.driver.get(net)
        if driver is None or driver[0] != "cell" or driver[1] not in new_cone or driver[1] in kept:
            continue
        kept.add(driver[1])
        master, pins = new.cells[driver[1]]
        stack += [source(new.find(bit)) for pin, bit in pins.items() if pin != driver[2]]
    print(f"eco_cones: {len(kept)} cells of the new cone kept without its buffers and inverter pairs")

    # nets of the copy, named by what drives them
    nets = {}

    def describe(net):
        if net in nets:
            return
        driver = new.driver.get(net)
        if net.startswith("const:"):
            nets[net] = {"const": int(net[-1])}
        elif driver is None:
            sys.exit(f"eco_cones: {net} has no driver")
        elif driver[0] == "port":
            nets[net] = {"port": driver[1]}
        elif driver[1] in kept:
            nets[net] = {"cell": driver[1], "pin": driver[2]}
        else:
            nets[net] = {"register": driver[1], "pin": driver[2]}

    # The copy uses LVT where synthesis chose SLVT, because SLVT stands at its limit.
    cells = []
    for name in sorted(kept):
        master, pins = new.cells[name]
        connections = {}
        for pin, bit in pins.items():
            net = new.find(bit)
            if new.driver.get(net, ("",))[0] != "cell" or new.driver[net][1] != name:
                net = source(net)
            describe(net)
            connections[pin] = net
        cells.append({"name": name, "master": re.sub(r"_ASAP7_75t_SL$", "_ASAP7_75t_L", master),
                      "pins": connections})
    ends = []
    for key in changed:
        net = source(new_ends[key])
        describe(net)
        ends.append({"register": key[0], "pin": key[1], "net": net})
    with open(arguments.output, "w") as handle:
        json.dump({"endpoints": ends, "cells": cells, "nets": nets,
                   "old_cone_cells": len(old_cone)}, handle, indent=1)
    print(f"eco_cones: wrote {arguments.output}")


if __name__ == "__main__":
    main()
