# hfe floorplan check

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys

import odb

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(REPOSITORY, "build/flow/results/asap7/hfe/base")

ASPECT_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_LIMIT = 0.65
CHANNEL_MINIMUM_UM = 15.0
ROUTING_TOP_LAYER = "M7"

# outline fixed at RTL freeze, die width and height in um
FROZEN_DIE_UM = (219.456, 137.430)
SUPPLY_PIN_LAYER = "M9"
HOOKS = {"MACRO_PLACEMENT_TCL": "flow/macro_place.tcl", "IO_CONSTRAINTS": "flow/io_pins.tcl",
         "PDN_TCL": "flow/pdn.tcl"}

failures = []


def report(passed, name, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def finish(code):
    sys.stdout.flush()
    # openroad -python prints a traceback for SystemExit, so leave through os._exit.
    os._exit(code)


def um(value):
    return value / 1000.0


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def read_settings(config):
    names = ["MAX_ROUTING_LAYER", "DIE_AREA", "CORE_AREA", "IO_PLACER_H", "IO_PLACER_V", *HOOKS]
    command = ["make", "-s", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               f"DESIGN_CONFIG={config}"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=120)
    if result.returncode != 0:
        raise RuntimeError(f"make could not read {config}: {result.stderr.strip()[-300:]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in names:
            settings[name] = value.strip()
    missing = [name for name in names if name not in settings]
    if missing:
        raise RuntimeError(f"make printed no value line for {', '.join(missing)}")
    return settings


def check_settings(settings, plan):
    report(settings["MAX_ROUTING_LAYER"] == ROUTING_TOP_LAYER, "setting MAX_ROUTING_LAYER",
           f"{settings['MAX_ROUTING_LAYER'] or 'unset'} (required {ROUTING_TOP_LAYER})")
    for name, key in (("DIE_AREA", "die"), ("CORE_AREA", "core")):
        planned = [um(value) for value in plan["outline"][key]]
        try:
            given = [float(value) for value in settings[name].split()]
        except ValueError:
            given = []
        same = len(given) == 4 and all(abs(first - second) < 5e-4 for first, second in zip(given, planned))
        report(same, f"setting {name}", f"{settings[name] or 'unset'} (planned {' '.join(map(str, planned))})")
    for name, path in HOOKS.items():
        value = settings[name]
        report(os.path.abspath(os.path.join(REPOSITORY, value)) == os.path.join(REPOSITORY, path) if value else False,
               f"setting {name}", f"{value or 'unset'} (required {path})")


def check_outline(block, plan):
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    target = plan["aspect_target"]
    report(abs(aspect / target - 1) <= ASPECT_TOLERANCE, "outline aspect",
           f"die {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um, {aspect:.4f}:1 "
           f"(target {target}:1 +- {ASPECT_TOLERANCE:.0%})")
    report(list(die) == plan["outline"]["die"] and list(core) == plan["outline"]["core"], "outline as planned",
           f"die {[um(value) for value in die]}, core {[um(value) for value in core]} um")
    size = (um(die[2] - die[0]), um(die[3] - die[1]))
    report(all(abs(value - frozen) < 0.0005 for value, frozen in zip(size, FROZEN_DIE_UM)), "outline frozen",
           f"die {size[0]:.3f} x {size[1]:.3f} um (fixed at {FROZEN_DIE_UM[0]:.3f} x {FROZEN_DIE_UM[1]:.3f} um)")
    return die, core


def check_utilization(block, plan, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / 1e6
    figures = plan["figures"]
    planned = (figures["scan_cell_area"] + figures["macro_area"]) / core_area
    target = plan["utilization_target"]
    report(abs(planned - target) <= UTILIZATION_TOLERANCE, "utilization at floorplan",
           f"{planned:.2%} from {figures['scan_cell_area']:.1f} um2 of cells with scan flops "
           f"({figures['source']}) and {figures['macro_area']:.1f} um2 of macros "
           f"(target {target:.0%} +- {UTILIZATION_TOLERANCE:.0%})")

    cell_area = 0
    macro_area = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        if not inst.isPlaced():
            unplaced += 1
        if master.isBlock():
            macro_area += master.getWidth() * master.getHeight()
        else:
            cell_area += master.getWidth() * master.getHeight()
    free = cell_area / (core_area * 1e6 - macro_area)
    report(unplaced == 0, "cells placed", f"{unplaced} unplaced instances")
    report(free <= PLACED_UTILIZATION_LIMIT, "utilization placed",
           f"{free:.2%} of the free area (cells and taps over the core less the macros), "
           f"{(cell_area + macro_area) / 1e6 / core_area:.2%} with the macros (limit {PLACED_UTILIZATION_LIMIT:.0%} "
           "of the free area)")


def check_macros(block, plan, core):
    planned = {(entry["master"], entry["index"]): entry for entry in plan["macros"]}
    site_width, row_height = plan["site"]
    grid = block.getTech().getManufacturingGrid()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros.setdefault(inst.getMaster().getName(), []).append(inst)
    found = []
    for master in sorted(macros):
        instances = sorted(macros[master], key=lambda inst: [int(part) if part.isdigit() else part
                                                             for part in re.split(r"(\d+)", inst.getName())])
        for index, inst in enumerate(instances):
            entry = planned.get((master, index))
            found.append((inst, entry, box_of(inst.getBBox())))
    report(len(found) == len(planned) and all(entry for _, entry, _ in found), "macro count",
           f"{len(found)} macros in the design, {len(planned)} planned")

    for inst, entry, box in found:
        name = inst.getName()
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        report(inside, "macro inside core", f"{name} at {[um(value) for value in box]}")
        on_grid = all(value % grid == 0 for value in box) and (box[0] - core[0]) % site_width == 0 \
            and (box[1] - core[1]) % row_height == 0
        report(on_grid, "macro on grid", f"{name} origin ({um(box[0])}, {um(box[1])}) on the manufacturing, "
               "site and row grids")
        report(inst.getPlacementStatus() in ("FIRM", "LOCKED"), "macro fixed",
               f"{name} is {inst.getPlacementStatus()}")
        if entry:
            report(inst.getOrient() == entry["orient"], "macro orientation",
                   f"{entry['role']} {name} is {inst.getOrient()} (planned {entry['orient']})")
            report([box[0], box[1]] == [entry["x"], entry["y"]], "macro position",
                   f"{entry['role']} {name} at ({um(box[0])}, {um(box[1])}) "
                   f"(planned ({um(entry['x'])}, {um(entry['y'])}))")

    pairs = [f"{inst.getName()} and {other.getName()}"
             for position, (inst, _, box) in enumerate(found)
             for other, _, other_box in found[position + 1:] if overlaps(box, other_box)]
    report(not pairs, "macro overlap", f"{len(pairs)} overlapping pairs among {len(found)} macros"
           + (f": {'; '.join(pairs)}" if pairs else ""))

    for inst, entry, box in found:
        pins_east = inst.getOrient() in ("MY", "R180")
        if pins_east:
            limit = core[2]
            for _, _, other in found:
                if other[0] >= box[2] and other[1] < box[3] and other[3] > box[1]:
                    limit = min(limit, other[0])
            width = limit - box[2]
        else:
            limit = core[0]
            for _, _, other in found:
                if other[2] <= box[0] and other[1] < box[3] and other[3] > box[1]:
                    limit = max(limit, other[2])
            width = box[0] - limit
        report(um(width) >= CHANNEL_MINIMUM_UM, "pin channel",
               f"{inst.getName()} has {um(width):.3f} um on its {'east' if pins_east else 'west'} pin side "
               f"(minimum {CHANNEL_MINIMUM_UM})")


def check_ports(block, plan, die, settings):
    layers = {"left": settings["IO_PLACER_H"], "right": settings["IO_PLACER_H"],
              "top": settings["IO_PLACER_V"], "bottom": settings["IO_PLACER_V"]}
    touches = {"left": lambda box: box.xMin() == die[0], "right": lambda box: box.xMax() == die[2],
               "bottom": lambda box: box.yMin() == die[1], "top": lambda box: box.yMax() == die[3]}
    width = die[2] - die[0]
    misplaced = []
    checked = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        checked += 1
        name = bterm.getName()
        groups = [group for group in plan["pins"]
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in group["names"])]
        pins = bterm.getBPins()
        if not groups:
            misplaced.append(f"{name} has no planned edge")
            continue
        if not pins or any(pin.getPlacementStatus() == "NONE" for pin in pins):
            misplaced.append(f"{name} is not placed")
            continue
        edge = groups[0]["edge"]
        start, end = groups[0]["range"]
        clock_or_reset = name.startswith(("clk_", "rst_"))
        for box in (box for pin in pins for box in pin.getBoxes()):
            center = (box.yMin() + box.yMax()) // 2 if edge in ("left", "right") else (box.xMin() + box.xMax()) // 2
            layer = box.getTechLayer().getName()
            if not touches[edge](box) or not start <= center <= end:
                misplaced.append(f"{name} at ({um(box.xMin())}, {um(box.yMin())}) is off the {edge} edge "
                                 f"from {um(start)} to {um(end)} um")
            elif layer not in layers[edge].split():
                misplaced.append(f"{name} is on {layer}, the {edge} edge takes {layers[edge]}")
            elif clock_or_reset and not width / 3 <= center - die[0] <= 2 * width / 3:
                misplaced.append(f"{name} at x = {um(center)} um is outside the middle third of the south edge")
    report(checked > 0 and not misplaced, "port edge",
           f"{len(misplaced)} of {checked} signal ports off their planned edge, stretch or layer"
           + (f": {'; '.join(misplaced[:4])}" if misplaced else ", clocks and resets in the middle third of the south edge"))


def check_band_geometry(block, plan):
    tech = block.getTech()
    bands = plan["bands"]
    layer = tech.findLayer(bands["layer"])
    if layer is None:
        report(False, "M7 bands", f"layer {bands['layer']} is not in the technology")
        return None
    boxes = sorted(box_of(obstruction.getBBox()) for obstruction in block.getObstructions()
                   if obstruction.getBBox().getTechLayer() == layer)
    report(boxes == sorted(tuple(box) for box in bands["boxes"]), "M7 bands present",
           f"{len(boxes)} obstructions on {bands['layer']}, {len(bands['boxes'])} planned")

    pitch = bands["track_pitch"]
    offset = bands["track_offset"]
    wire = layer.getWidth()
    grid = block.findTrackGrid(layer)
    if grid is None:
        report(False, "M7 band geometry", f"no {bands['layer']} track grid in the database")
        return bands
    track_x = grid.getGridX()
    report(len(track_x) > 1 and track_x[1] - track_x[0] == pitch and (track_x[0] - offset) % pitch == 0,
           "M7 track grid", f"{bands['layer']} tracks every {um(pitch)} um from {um(offset)} um")

    inner = [box for box in boxes if box[0] > 0 and box[2] < block.getDieArea().xMax()]
    widths = {box[2] - box[0] for box in inner}
    periods = {second[0] - first[0] for first, second in zip(inner, inner[1:])}
    tracks = {(box[2] - box[0] - wire) // pitch + 1 for box in inner}
    aligned = all((box[0] + wire // 2 - offset) % pitch == 0 for box in inner)
    share = (tracks.pop() / (bands["period"] // pitch)) if len(tracks) == 1 and periods else 0
    report(len(widths) == 1 and len(periods) == 1 and aligned and periods == {bands["period"]}
           and abs(share - 1 / 3) < 1e-9, "M7 band geometry",
           f"widths {[um(value) for value in sorted(widths)]} um, periods {[um(value) for value in sorted(periods)]}"
           f" um, {share:.3f} of the tracks, aligned to the track grid: {aligned}")
    return bands


def via_layer_boxes(via, origin):
    boxes = []
    for shape in via.getBoxes():
        layer = shape.getTechLayer()
        boxes.append((layer, (shape.xMin() + origin[0], shape.yMin() + origin[1],
                              shape.xMax() + origin[0], shape.yMax() + origin[1])))
    return boxes


def signal_wire_shapes(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            point = decoder.getPoint() if opcode == decoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None:
                half = layer.getWidth() // 2
                yield layer, (min(previous[0], point[0]) - half, min(previous[1], point[1]) - half,
                              max(previous[0], point[0]) + half, max(previous[1], point[1]) + half)
            previous = point[:2]
        elif opcode in (decoder.TECH_VIA, decoder.VIA):
            via = decoder.getTechVia() if opcode == decoder.TECH_VIA else decoder.getVia()
            for shape_layer, box in via_layer_boxes(via, previous):
                yield shape_layer, box
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == decoder.RECT:
            # getRect has no Python binding, so a router patch is taken as a square of the wire width at its point.
            half = layer.getWidth() // 2
            yield layer, (previous[0] - half, previous[1] - half, previous[0] + half, previous[1] + half)


def check_wires(block, bands):
    tech = block.getTech()
    band_layer = tech.findLayer(bands["layer"])
    top_level = tech.findLayer(ROUTING_TOP_LAYER).getRoutingLevel()
    band_boxes = [tuple(box) for box in bands["boxes"]]
    above = {layer.getName() for layer in tech.getLayers()
             if layer.getRoutingLevel() > top_level or
             (layer.getType() == "CUT" and layer.getLowerLayer() is not None
              and layer.getLowerLayer().getRoutingLevel() >= top_level)}

    def in_band(box):
        return any(overlaps(box, band) for band in band_boxes)

    special_hits = []
    special_count = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                special_count += 1
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    origin = sbox.getViaXY()
                    if any(layer == band_layer and in_band(box) for layer, box in via_layer_boxes(via, origin)):
                        special_hits.append(f"{net.getName()} via at ({um(origin[0])}, {um(origin[1])})")
                elif sbox.getTechLayer() == band_layer and in_band(box_of(sbox)):
                    special_hits.append(f"{net.getName()} wire at ({um(sbox.xMin())}, {um(sbox.yMin())})")
    report(not special_hits, "special wires outside bands",
           f"{len(special_hits)} of {special_count} supply shapes touch {bands['layer']} inside a band"
           + (f", first {special_hits[0]}" if special_hits else ""))

    signal_hits = []
    above_hits = []
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            wired += 1
            for layer, box in signal_wire_shapes(wire):
                if layer == band_layer and in_band(box):
                    signal_hits.append(f"{net.getName()} at ({um(box[0])}, {um(box[1])})")
                if layer.getName() in above:
                    above_hits.append(f"{net.getName()} on {layer.getName()}")
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() in above:
                        above_hits.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    for fill in block.getFills():
        if fill.getTechLayer() == band_layer:
            rectangle = fill.getRect()
            if in_band((rectangle.xMin(), rectangle.yMin(), rectangle.xMax(), rectangle.yMax())):
                signal_hits.append(f"fill at ({um(rectangle.xMin())}, {um(rectangle.yMin())})")
    report(not signal_hits, "signal wires outside bands",
           f"{len(signal_hits)} {bands['layer']} shapes inside a band on {wired} routed nets"
           + (f", first {signal_hits[0]}" if signal_hits else ""))
    report(not above_hits, "routing top layer",
           f"{len(above_hits)} signal shapes or pins above {ROUTING_TOP_LAYER}"
           + (f", first {above_hits[0]}" if above_hits else ""))


def check_supply_pins(block):
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        boxes = [box for bterm in (net.getBTerms() if net else []) for pin in bterm.getBPins()
                 for box in pin.getBoxes()]
        layers = sorted({box.getTechLayer().getName() for box in boxes})
        report(bool(boxes) and layers == [SUPPLY_PIN_LAYER], "supply pins",
               f"{net_name} has {len(boxes)} pin shapes on {', '.join(layers) or 'no layer'} "
               f"(required {SUPPLY_PIN_LAYER})")


def check_scan(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "SDF"))]
    plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    report(bool(flops) and not plain, "scan flops",
           f"{len(flops) - len(plain)} of {len(flops)} flops are SDFH scan flops"
           + (f", first other {plain[0].getName()} ({plain[0].getMaster().getName()})" if plain else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed hfe database to the floorplan and scan targets.")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "3_place.odb"), help="placed or later database")
    parser.add_argument("--plan", default=os.path.join(REPOSITORY, "build/floorplan/floorplan.json"),
                        help="floorplan.json written by flow/floorplan.py")
    parser.add_argument("--config", default="flow/config.mk", help="ORFS design configuration")
    arguments = parser.parse_args()

    # Read the plan, the settings and the database
    for path in (arguments.plan, arguments.odb, os.path.join(REPOSITORY, arguments.config)):
        if not os.path.isfile(path):
            report(False, "inputs", f"cannot read {path}")
            finish(1)
    with open(arguments.plan) as handle:
        plan = json.load(handle)
    print(f"checking {arguments.odb} against {arguments.plan}", flush=True)
    try:
        settings = read_settings(arguments.config)
    except (RuntimeError, subprocess.TimeoutExpired, KeyError) as error:
        report(False, "settings", str(error))
        finish(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        report(False, "inputs", f"{arguments.odb} holds no design")
        finish(1)

    # Run the checks
    steps = [
        ("settings", lambda: check_settings(settings, plan)),
        ("outline", lambda: check_outline(block, plan)),
        ("utilization", lambda: check_utilization(block, plan, box_of(block.getCoreArea()))),
        ("macros", lambda: check_macros(block, plan, box_of(block.getCoreArea()))),
        ("ports", lambda: check_ports(block, plan, box_of(block.getDieArea()), settings)),
        ("bands", lambda: check_wires(block, check_band_geometry(block, plan) or plan["bands"])),
        ("supply pins", lambda: check_supply_pins(block)),
        ("scan", lambda: check_scan(block)),
    ]
    for name, step in steps:
        try:
            step()
        except Exception as error:
            report(False, name, f"check could not run: {type(error).__name__}: {error}")

    print(f"floorplan check: {len(failures)} failures" if failures else "floorplan check: all passed", flush=True)
    finish(1 if failures else 0)


if __name__ == "__main__":
    main()
