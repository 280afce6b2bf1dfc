# hfe floorplan geometry

import argparse
import json
import math
import os
import re

import odb

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SYNTH_DATABASE = os.path.join(REPOSITORY, "build/flow/results/asap7/hfe/base/1_synth.odb")
OUTPUT_DIRECTORY = os.path.join(REPOSITORY, "build/floorplan")

TABLE_MACRO = "fakeram7_256x32"
SNAPSHOT_MACRO = "fakeram_256x64"
MACRO_COUNT = 4

UTILIZATION = 0.52

# core fixed at RTL freeze, width and height in um, or None to take the sized core
# Once fixed, the sizing below only reports the outline that the current netlist would get.
FROZEN_CORE_UM = (212.544, 133.110)
ASPECT_RATIO = 1.6
MARGIN_Y_UM = 2.16
MARGIN_X_UM = MARGIN_Y_UM * ASPECT_RATIO

CHANNEL_UM = 16.2
TABLE_CENTER_FRACTION = 0.435

BAND_TRACKS = 16
BAND_SHARE = 3
STRAP_PERIODS = 4
M7_STRAP_UM = 0.544
# M8 and M9 carry the supply sideways from the bumps, and their drop set the
# block's static IR drop (5.8% on VSS with 1.6 um straps every four periods,
# run 011). The deck allows 2 um at most (M8.W.5, M9.W.5), so the straps are
# 2 um wide and repeat every two periods, 2.5 times the metal of each rail.
TOP_STRAP_PERIODS = 2
TOP_STRAP_UM = 2.0
BUMP_PITCH_UM = 50.0
BUMP_PAD_UM = 16.0
FEED_REACH_UM = 25.0


def fail(message):
    print(f"floorplan: error: {message}", flush=True)
    # openroad -python prints a traceback for SystemExit, so leave through os._exit.
    os._exit(1)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def um(value):
    return round(value / 1000.0, 3)


def lcm(first, second):
    return first * second // math.gcd(first, second)


def snap(value, step, origin=0, mode="nearest"):
    offset = value - origin
    if mode == "down":
        count = offset // step
    elif mode == "up":
        count = -(-offset // step)
    else:
        count = round(offset / step)
    return origin + count * step


def read_tracks():
    path = os.path.join(PLATFORM, "openRoad", "make_tracks.tcl")
    if not os.path.isfile(path):
        fail(f"cannot read the platform track file {path}")
    tracks = {}
    pattern = re.compile(r"make_tracks\s+(\w+)\s+-x_offset\s+([\d.]+)\s+-x_pitch\s+([\d.]+)"
                         r"\s+-y_offset\s+([\d.]+)\s+-y_pitch\s+([\d.]+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match and match.group(1) not in tracks:
                values = [round(float(text) * 1000) for text in match.groups()[1:]]
                tracks[match.group(1)] = dict(zip(("x_offset", "x_pitch", "y_offset", "y_pitch"), values))
    for layer in ("M4", "M7"):
        if layer not in tracks:
            fail(f"no {layer} tracks in {path}")
    return tracks


def load_database(arguments):
    database = odb.dbDatabase.create()
    if arguments.cell_area is not None:
        lef_directory = os.path.join(PLATFORM, "lef")
        for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                     TABLE_MACRO + ".lef", SNAPSHOT_MACRO + ".lef"):
            path = os.path.join(lef_directory, name)
            if not os.path.isfile(path):
                fail(f"cannot read {path}")
            odb.read_lef(database, path)
        return database, None
    if not os.path.isfile(arguments.odb):
        fail(f"no synthesized database at {arguments.odb} (run synthesis, or give --cell-area)")
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        fail(f"{arguments.odb} holds no design")
    return database, block


def find_site(database):
    for library in database.getLibs():
        for site in library.getSites():
            if site.getClass() == "CORE":
                return site
    fail("no CORE placement site in the libraries")


def scan_twin(database, master_name):
    match = re.match(r"DFF([HL])Q(N?)x(\d+)_(ASAP7_75t_\w+)$", master_name)
    if not match:
        return None
    twin = database.findMaster(f"SDF{match.group(1)}x{match.group(3)}_{match.group(4)}")
    if twin is None:
        fail(f"flop {master_name} has no scan twin in the libraries")
    return twin


def count_cells(database, block, arguments):
    figures = {"source": arguments.odb if block else "estimate", "flops": 0}
    if block is None:
        figures.update(cell_area=arguments.cell_area, scan_cell_area=arguments.cell_area)
        print(f"cell area: {arguments.cell_area:.1f} um2 (estimate, scan flops included)")
        return figures
    cell_area = 0
    scan_area = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            continue
        area = master.getWidth() * master.getHeight()
        cell_area += area
        if master.getName().startswith(("DFF", "SDF")):
            figures["flops"] += 1
            if master.getName().startswith("DFFAS"):
                fail(f"{instance.getName()} ({master.getName()}) has an asynchronous set or reset and no scan twin")
        twin = scan_twin(database, master.getName())
        scan_area += twin.getWidth() * twin.getHeight() if twin else area
    figures.update(cell_area=cell_area / 1e6, scan_cell_area=scan_area / 1e6)
    print(f"cell area: {cell_area / 1e6:.1f} um2 as synthesized, "
          f"{scan_area / 1e6:.1f} um2 with {figures['flops']} scan flops")
    return figures


def find_macros(database, block):
    macros = {}
    for master_name in (TABLE_MACRO, SNAPSHOT_MACRO):
        master = database.findMaster(master_name)
        if master is None:
            fail(f"macro {master_name} is not in the libraries")
        if block is None:
            names = [f"{master_name}_{index}" for index in range(MACRO_COUNT)]
        else:
            names = sorted((instance.getName() for instance in block.getInsts()
                            if instance.getMaster().getName() == master_name), key=natural_key)
        if len(names) != MACRO_COUNT:
            fail(f"expected {MACRO_COUNT} instances of {master_name}, found {len(names)}")
        pin_centers = []
        for terminal in master.getMTerms():
            if terminal.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in terminal.getMPins():
                for box in pin.getGeometry():
                    pin_centers.append((box.yMin() + box.yMax()) // 2)
        read_centers = [(box.yMin() + box.yMax()) // 2
                        for terminal in master.getMTerms() if terminal.getName().startswith("rd_out")
                        for pin in terminal.getMPins() for box in pin.getGeometry()]
        macros[master_name] = {"names": names, "width": master.getWidth(), "height": master.getHeight(),
                               "pin_centers": sorted(set(pin_centers)), "read_centers": read_centers}
        print(f"macro {master_name}: {MACRO_COUNT} x {um(master.getWidth())} x {um(master.getHeight())} um")
    return macros


def size_outline(figures, macros, site, tracks):
    macro_area = sum(len(entry["names"]) * entry["width"] * entry["height"] for entry in macros.values()) / 1e6
    core_target = (figures["scan_cell_area"] + macro_area) / UTILIZATION
    width_step = lcm(site.getWidth(), tracks["M7"]["x_pitch"])
    ideal_width = round(math.sqrt(core_target * ASPECT_RATIO) * 1000)
    candidates = []
    for width in (snap(ideal_width, width_step, 0, "down"), snap(ideal_width, width_step, 0, "up")):
        for mode in ("down", "up"):
            height = snap(round(core_target * 1e6 / width), site.getHeight(), 0, mode)
            utilization_error = abs(width * height / 1e6 / core_target - 1)
            candidates.append((utilization_error > 0.005, abs(width / height / ASPECT_RATIO - 1), width, height))
    _, _, sized_width, sized_height = min(candidates)
    if FROZEN_CORE_UM is None:
        print(f"sized core: {um(sized_width)} x {um(sized_height)} um at {UTILIZATION:.0%}")
        core_width, core_height = sized_width, sized_height
    else:
        print(f"sized core: {um(sized_width)} x {um(sized_height)} um at {UTILIZATION:.0%}, "
              f"not used: the core is fixed at {FROZEN_CORE_UM[0]} x {FROZEN_CORE_UM[1]} um")
        core_width, core_height = (round(value * 1000) for value in FROZEN_CORE_UM)
    if core_width % width_step or core_height % site.getHeight():
        fail("the fixed core is off the site and track grids")
    margin_x = round(MARGIN_X_UM * 1000)
    margin_y = round(MARGIN_Y_UM * 1000)
    if margin_x % width_step or margin_y % lcm(site.getHeight(), tracks["M4"]["y_pitch"]):
        fail("die margins are off the site and track grids")
    outline = {
        "die": [0, 0, core_width + 2 * margin_x, core_height + 2 * margin_y],
        "core": [margin_x, margin_y, margin_x + core_width, margin_y + core_height],
    }
    core_area = core_width * core_height / 1e6
    figures.update(macro_area=macro_area, core_target=core_target, core_area=core_area,
                   utilization=(figures["scan_cell_area"] + macro_area) / core_area,
                   core_aspect=core_width / core_height,
                   die_aspect=outline["die"][2] / outline["die"][3])
    print(f"macro area: {macro_area:.1f} um2, core target {core_target:.1f} um2 at {UTILIZATION:.0%}")
    print(f"core: {um(core_width)} x {um(core_height)} um ({core_area:.1f} um2), "
          f"utilization {figures['utilization']:.2%}, aspect {figures['core_aspect']:.3f}")
    print(f"die: {um(outline['die'][2])} x {um(outline['die'][3])} um, aspect {figures['die_aspect']:.3f}")
    return outline


def plan_bands(outline, tracks, database):
    pitch = tracks["M7"]["x_pitch"]
    offset = tracks["M7"]["x_offset"]
    wire = database.getTech().findLayer("M7").getWidth()
    period_tracks = BAND_TRACKS * BAND_SHARE
    die_width = outline["die"][2]
    bands = []
    period = 0
    while offset + period * period_tracks * pitch < die_width:
        first = period * period_tracks + BAND_TRACKS
        last = first + BAND_TRACKS - 1
        left = offset + first * pitch - wire // 2
        right = offset + last * pitch + wire // 2
        if left < die_width:
            bands.append([left, 0, min(right, die_width), outline["die"][3]])
        period += 1
    geometry = {
        "layer": "M7",
        "track_pitch": pitch,
        "track_offset": offset,
        "band_tracks": BAND_TRACKS,
        "period_tracks": period_tracks,
        "period": period_tracks * pitch,
        "first_track": BAND_TRACKS,
        "width": (BAND_TRACKS - 1) * pitch + wire,
        "boxes": bands,
    }
    print(f"M7 bands: {BAND_TRACKS} of every {period_tracks} tracks, period {um(geometry['period'])} um, "
          f"obstruction {um(geometry['width'])} um wide, {len(bands)} bands")
    return geometry


def plan_straps(outline, bands):
    period = bands["period"]
    pitch = STRAP_PERIODS * period
    top_pitch = TOP_STRAP_PERIODS * period
    core_x0, core_y0, core_x1, core_y1 = outline["core"]
    m7_width = round(M7_STRAP_UM * 1000)
    top_width = round(TOP_STRAP_UM * 1000)
    gap_centers = []
    gap = 0
    while True:
        center = bands["track_offset"] + gap * bands["period_tracks"] * bands["track_pitch"]
        if center + top_width // 2 > core_x1:
            break
        if center - top_width // 2 >= core_x0:
            gap_centers.append(center)
        gap += 1
    first = gap_centers[0]

    # pdngen measures a strap offset from the core edge to the centre of the first strap.
    vertical = {
        "pitch": pitch,
        "m7_width": m7_width,
        "m7_offset": first - core_x0,
        "m7_spacing": period - m7_width,
        "top_width": top_width,
        "m9_offset": first - core_x0,
        "m9_spacing": period - top_width,
        "top_pitch": top_pitch,
        "power_centers": [center for center in gap_centers if (center - first) % top_pitch == 0],
        "ground_centers": [center for center in gap_centers if (center - first - period) % top_pitch == 0],
    }
    core_height = core_y1 - core_y0
    pairs = (core_height - period - top_width) // top_pitch + 1
    m8_offset = (core_height - (pairs - 1) * top_pitch - period) // 2
    vertical.update(m8_offset=m8_offset, m8_spacing=period - top_width,
                    m8_power=[core_y0 + m8_offset + index * top_pitch for index in range(pairs)])
    vertical["m8_ground"] = [center + period for center in vertical["m8_power"]]
    print(f"straps: M7 {um(m7_width)} um at a pitch of {um(pitch)} um ({STRAP_PERIODS} band periods), "
          f"M8/M9 {um(top_width)} um at a pitch of {um(top_pitch)} um ({TOP_STRAP_PERIODS} band periods), "
          f"VDD and VSS one period apart")
    return vertical


def legal_y(target, orient, entry, outline, site, tracks, mode):
    core_y0 = outline["core"][1]
    track = tracks["M4"]
    if orient in ("MX", "R180"):
        centers = [entry["height"] - center for center in entry["pin_centers"]]
    else:
        centers = entry["pin_centers"]
    step = site.getHeight()
    candidate = snap(target, step, core_y0, mode)
    direction = -1 if mode == "down" else 1
    for _ in range(200):
        if all((candidate + center - track["y_offset"]) % track["y_pitch"] == 0 for center in centers):
            return candidate
        candidate += direction * step
    fail(f"no row position puts the pins of {orient} macros on M4 tracks")


def place_macros(outline, macros, site, tracks):
    core_x0, core_y0, core_x1, core_y1 = outline["core"]
    site_width = site.getWidth()
    channel = snap(round(CHANNEL_UM * 1000), site_width)
    table = macros[TABLE_MACRO]
    snapshot = macros[SNAPSHOT_MACRO]
    placements = []

    def add(entry, master, index, x, orient, target_y, mode, role):
        y = legal_y(target_y, orient, entry, outline, site, tracks, mode)
        placements.append({"master": master, "index": index, "name": entry["names"][index], "role": role,
                           "x": x, "y": y, "orient": orient,
                           "box": [x, y, x + entry["width"], y + entry["height"]]})

    # Snapshot pairs in the west corners
    east_x = snap(core_x0 + snapshot["width"] + channel, site_width, core_x0, "up")
    north_y = core_y1 - snapshot["height"]
    add(snapshot, SNAPSHOT_MACRO, 0, core_x0, "MY", north_y, "down", "S0")
    add(snapshot, SNAPSHOT_MACRO, 1, east_x, "R0", north_y, "down", "S1")
    add(snapshot, SNAPSHOT_MACRO, 2, core_x0, "R180", core_y0, "up", "S2")
    add(snapshot, SNAPSHOT_MACRO, 3, east_x, "MX", core_y0, "up", "S3")

    # Table banks as two mirrored pairs at mid-height
    group_width = 4 * table["width"] + 2 * channel
    group_x = snap(round(core_x0 + TABLE_CENTER_FRACTION * (core_x1 - core_x0) - group_width / 2),
                   site_width, core_x0)
    middle_y = (core_y0 + core_y1 - table["height"]) // 2
    x = group_x
    for index, orient in enumerate(("MY", "R0", "MY", "R0")):
        add(table, TABLE_MACRO, index, x, orient, middle_y, "nearest", f"T{index}")
        gap = channel if orient == "MY" else 0
        x = snap(x + table["width"] + gap, site_width, core_x0, "up")

    for entry in placements:
        x0, y0, x1, y1 = entry["box"]
        if x0 < core_x0 or y0 < core_y0 or x1 > core_x1 or y1 > core_y1:
            fail(f"{entry['role']} does not fit in the core")
        print(f"  {entry['role']:3} {entry['master']:16} {entry['orient']:4} at ({um(x0):8.3f}, {um(y0):8.3f})"
              f"  {entry['name']}")
    return placements, channel


def measure_table_wires(placements, macros, outline):
    core_y0, core_y1 = outline["core"][1], outline["core"][3]
    band = (core_y1 - core_y0) / 3
    register_y = (core_y0 + core_y1) / 2
    north_y = core_y1 - band / 2
    south_y = core_y0 + band / 2
    read_offset = sum(macros[TABLE_MACRO]["read_centers"]) / len(macros[TABLE_MACRO]["read_centers"])
    wires = []
    for entry in placements:
        if entry["master"] != TABLE_MACRO:
            continue
        pin_y = entry["y"] + read_offset
        wires.append({"role": entry["role"], "read_to_register": um(abs(register_y - pin_y)),
                      "register_to_x_mixer": um(north_y - register_y),
                      "register_to_y_mixer": um(register_y - south_y),
                      "read_to_x_mixer": um(north_y - pin_y), "read_to_y_mixer": um(pin_y - south_y)})
    first = wires[0]
    print(f"table read data: pins to lane register {first['read_to_register']} um, register to X mixer "
          f"{first['register_to_x_mixer']} um, to Y mixer {first['register_to_y_mixer']} um "
          f"(pins straight to X {first['read_to_x_mixer']} um, to Y {first['read_to_y_mixer']} um)")
    return wires


def plan_pins(outline, placements):
    die_x1, die_y1 = outline["die"][2], outline["die"][3]
    middle_y = die_y1 // 2
    snapshot_boxes = [entry["box"] for entry in placements if entry["master"] == SNAPSHOT_MACRO]
    band_bottom = max(box[3] for box in snapshot_boxes if box[1] < middle_y)
    band_top = min(box[1] for box in snapshot_boxes if box[1] > middle_y)
    groups = [
        {"edge": "left", "names": ["adc_x_data*"], "range": [middle_y, band_top]},
        {"edge": "left", "names": ["adc_y_data*"], "range": [band_bottom, middle_y]},
        {"edge": "right", "names": ["bb_x_data*"], "range": [middle_y + 2000, outline["core"][3]]},
        {"edge": "right", "names": ["bb_valid"], "range": [middle_y - 2000, middle_y + 2000]},
        {"edge": "right", "names": ["bb_y_data*"], "range": [outline["core"][1], middle_y - 2000]},
        {"edge": "top", "names": ["scan_*"], "range": [round(0.10 * die_x1), round(0.40 * die_x1)]},
        {"edge": "top", "names": ["s_axi_*"], "range": [round(0.45 * die_x1), round(0.95 * die_x1)]},
        {"edge": "bottom", "names": ["clk_*", "rst_*"], "range": [round(0.45 * die_x1), round(0.55 * die_x1)]},
    ]
    for group in groups:
        print(f"pins {' '.join(group['names']):22} {group['edge']:6} {um(group['range'][0]):8.3f} "
              f"to {um(group['range'][1]):8.3f} um")
    return groups


def bump_positions(length):
    # Centre one row or column of bumps every half pitch on the die, the two
    # rails alternating, so that both ends of the block have a feed nearby.
    step = round(BUMP_PITCH_UM * 1000) // 2
    margin = round(BUMP_PAD_UM * 1000) // 2
    count = (length - 2 * margin) // step + 1
    first = (length - (count - 1) * step) // 2
    return [first + index * step for index in range(count)]


def plan_bumps(outline, straps):
    die_x1, die_y1 = outline["die"][2], outline["die"][3]
    columns = bump_positions(die_x1)
    rows = bump_positions(die_y1)
    reach = round(BUMP_PAD_UM * 1000) // 2 + straps["top_width"] // 2
    sources = {"VDD": [], "VSS": []}
    for net, parity, centers in (("VDD", 0, straps["power_centers"]), ("VSS", 1, straps["ground_centers"])):
        for y in rows[parity::2]:
            for x in columns[parity::2]:
                under = [center for center in centers if abs(center - x) <= reach]
                for center in under or [min(centers, key=lambda center: abs(center - x))]:
                    sources[net].append({"bump": [um(x), um(y)], "source": ["M9", um(center), um(y)]})

    # Check the distance from each core edge to the nearest feed
    core_x0, core_y0, core_x1, core_y1 = outline["core"]
    feed_x = sorted({round(point["source"][1] * 1000) for net in sources for point in sources[net]})
    feed_y = sorted({round(point["source"][2] * 1000) for net in sources for point in sources[net]})
    edges = {"west": min(abs(x - core_x0) for x in feed_x), "east": min(abs(x - core_x1) for x in feed_x),
             "south": min(abs(y - core_y0) for y in feed_y), "north": min(abs(y - core_y1) for y in feed_y)}
    print(f"bumps at {BUMP_PITCH_UM:.0f} um per rail, {len(columns)} columns and {len(rows)} rows of both rails: "
          f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points on the M9 straps under "
          f"{BUMP_PAD_UM:.0f} um pads")
    print("feed distance from the core edges: " + ", ".join(f"{edge} {um(value)} um" for edge, value in edges.items()))
    far = [edge for edge, value in edges.items() if value > round(FEED_REACH_UM * 1000)]
    if far:
        fail(f"the {' and '.join(far)} core edge lies more than {FEED_REACH_UM:.0f} um from a feed row or column")
    return sources, edges


def write_outputs(directory, plan):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "floorplan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)

    outline = plan["outline"]
    with open(os.path.join(directory, "floorplan.mk"), "w") as handle:
        handle.write(f"export DIE_AREA = {' '.join(str(um(value)) for value in outline['die'])}\n")
        handle.write(f"export CORE_AREA = {' '.join(str(um(value)) for value in outline['core'])}\n")

    bands = plan["bands"]
    straps = plan["straps"]
    lines = [
        "# hfe floorplan figures",
        f"set ::hfe_floorplan(die) {{{' '.join(str(um(value)) for value in outline['die'])}}}",
        f"set ::hfe_floorplan(core) {{{' '.join(str(um(value)) for value in outline['core'])}}}",
        f"set ::hfe_floorplan(band_layer) {bands['layer']}",
        f"set ::hfe_floorplan(band_width) {um(bands['width'])}",
        f"set ::hfe_floorplan(band_period) {um(bands['period'])}",
        "set ::hfe_floorplan(bands) {" + " ".join(
            "{" + " ".join(str(um(value)) for value in box) + "}" for box in bands["boxes"]) + "}",
        f"set ::hfe_floorplan(strap_pitch) {um(straps['pitch'])}",
        f"set ::hfe_floorplan(m7_width) {um(straps['m7_width'])}",
        f"set ::hfe_floorplan(m7_offset) {um(straps['m7_offset'])}",
        f"set ::hfe_floorplan(m7_spacing) {um(straps['m7_spacing'])}",
        f"set ::hfe_floorplan(top_width) {um(straps['top_width'])}",
        f"set ::hfe_floorplan(top_pitch) {um(straps['top_pitch'])}",
        f"set ::hfe_floorplan(m8_offset) {um(straps['m8_offset'])}",
        f"set ::hfe_floorplan(m8_spacing) {um(straps['m8_spacing'])}",
        f"set ::hfe_floorplan(m9_offset) {um(straps['m9_offset'])}",
        f"set ::hfe_floorplan(m9_spacing) {um(straps['m9_spacing'])}",
        "set ::hfe_floorplan(macros) {" + " ".join(
            f"{{{entry['master']} {entry['index']} {um(entry['x'])} {um(entry['y'])} {entry['orient']}}}"
            for entry in plan["macros"]) + "}",
        "set ::hfe_floorplan(pins) {" + " ".join(
            f"{{{group['edge']} {um(group['range'][0])} {um(group['range'][1])} {{{' '.join(group['names'])}}}}}"
            for group in plan["pins"]) + "}",
    ]
    with open(os.path.join(directory, "floorplan.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote floorplan.json, floorplan.mk and floorplan.tcl in {directory}")


def main():
    parser = argparse.ArgumentParser(description="Size the hfe outline and place its macros, pins and M7 bands.")
    parser.add_argument("--odb", default=SYNTH_DATABASE, help="synthesized database (1_synth.odb)")
    parser.add_argument("--cell-area", type=float,
                        help="standard cell area in um2 with scan flops, in place of the synthesized database")
    parser.add_argument("--output", default=OUTPUT_DIRECTORY, help="folder for the generated files")
    arguments = parser.parse_args()

    # Read the cells and macros
    database, block = load_database(arguments)
    site = find_site(database)
    tracks = read_tracks()
    figures = count_cells(database, block, arguments)
    macros = find_macros(database, block)

    # Size the outline
    outline = size_outline(figures, macros, site, tracks)

    # Plan bands, straps, macros and pins
    bands = plan_bands(outline, tracks, database)
    straps = plan_straps(outline, bands)
    placements, channel = place_macros(outline, macros, site, tracks)
    wires = measure_table_wires(placements, macros, outline)
    pins = plan_pins(outline, placements)
    bumps, feed_edges = plan_bumps(outline, straps)

    # Write the figures
    plan = {"figures": figures, "outline": outline, "site": [site.getWidth(), site.getHeight()],
            "utilization_target": UTILIZATION, "aspect_target": ASPECT_RATIO, "channel": channel,
            "bands": bands, "straps": straps, "macros": placements, "table_wires": wires,
            "pins": pins, "bumps": bumps, "feed_edges": feed_edges}
    write_outputs(arguments.output, plan)


if __name__ == "__main__":
    main()
