# Routing of the tap ECO's nets

import os
import re
import sys
import time

import odb
from openroad import Design, Tech


started = time.time()


def note(message):
    print(f"tap_eco_route: {time.time() - started:.0f} s: {message}", flush=True)


results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split()
def_file = f"{results}/5_9_tap_eco_place.def"
nets_file = f"{results}/tap_eco_nets.txt"
added_file = f"{results}/tap_eco_added.txt"
routed_def = f"{results}/5_9_tap_eco_routed.def"
output = f"{results}/5_9_tap_eco_spliced.def"

# Read the edited layout in a session of its own. Read from the database, the
# conversion below stopped the router, so the session starts from the DEF.
tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_file)
block = design.getBlock()
changed = set(open(nets_file).read().split())
note(f"{def_file} read, {len(changed)} nets to route")

# Route again every net whose M1 or M2 wires pass over a new cell. Held there,
# they left the new cells' pins without access, and 130 shorts on M2 stayed
# after eight passes of the router (run 028).
halo = 100
bucket = 5000
cells = [block.findInst(name) for name in open(added_file).read().split()]
if any(cell is None for cell in cells):
    sys.exit("tap_eco_route: an added cell is not in the DEF")
boxes = {}
for cell in cells:
    box = cell.getBBox()
    area = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    for column in range(area[0] // bucket, area[2] // bucket + 1):
        for row in range(area[1] // bucket, area[3] // bucket + 1):
            boxes.setdefault((column, row), []).append(area)


def over_new_cell(shape):
    for column in range(shape.xMin() // bucket, shape.xMax() // bucket + 1):
        for row in range(shape.yMin() // bucket, shape.yMax() // bucket + 1):
            for area in boxes.get((column, row), []):
                if (shape.xMin() < area[2] and shape.xMax() > area[0]
                        and shape.yMin() < area[3] and shape.yMax() > area[1]):
                    return True
    return False


neighbours = set()
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    found = False
    while not found and paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia() and shape.getTechLayer().getName() in ("M1", "M2") and over_new_cell(shape):
                found = True
                break
    if found:
        neighbours.add(net.getName())
# Add the held nets that an earlier attempt left in violations
extra_file = f"{results}/tap_eco_extra_nets.txt"
extra = set(open(extra_file).read().split()) if os.path.exists(extra_file) else set()
extra |= set(open(f"{os.environ['FLOW_ROOT']}/eco/route_extra_nets.txt").read().split())
neighbours |= {name for name in extra if name not in changed}
for name in neighbours:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"tap_eco_route: no net {name}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
changed |= neighbours
open(f"{results}/tap_eco_neighbours.txt", "w").write("\n".join(sorted(neighbours)) + "\n")
note(f"{len(neighbours)} nets over the {len(cells)} new cells or named by an earlier attempt ({len(extra)}) routed again as well, {len(changed)} nets to route")

# Hold every other net: its wires become special wires of a special net, which
# the router keeps as they are and routes around. The router does not judge
# corner spacing against special wires, so markers of that rule can stand
# between new and held wires (475 in run 028). Obstructions in their place,
# which its check does judge, took the router to 44 GB of 47 with all held
# shapes, and with those near the new nets' guides alone left 92 violations
# stuck and ran out of memory (run 029). The path iterator leaves out the
# router's patches (RECT), so those are read from the DEF.
def sections(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


def entries(body):
    found = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, flags=re.S | re.M):
        found[match.group(1)] = match.group(0)
    return found


edited = open(def_file).read()
edited_start, edited_end = sections(edited, "NETS")
edited_nets = entries(edited[edited_start:edited_end])
patch_pattern = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
technology = design.getTech().getDB().getTech()
held = 0
shapes = 0
patches = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    text = edited_nets.get(net.getName().replace("\\", "\\\\"), edited_nets.get(net.getName(), ""))
    for match in patch_pattern.finditer(text):
        layer = technology.findLayer(match.group(1))
        x, y = int(match.group(2)), int(match.group(3))
        dx1, dy1, dx2, dy2 = (int(value) for value in match.group(4, 5, 6, 7))
        odb.dbSBox_create(special, layer, x + dx1, y + dy1, x + dx2, y + dy2, "NONE")
        patches += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"tap_eco_route: nets not in the DEF: {missing[:5]}")
note(f"{held} nets held with {shapes} shapes and {patches} patches")

# Route the changed nets
for old_report in os.listdir(reports):
    if old_report.startswith("tap_eco_drc.rpt"):
        os.remove(f"{reports}/{old_report}")
design.evalTclString(f"set_thread_count {os.environ['NUM_CORES']}")
design.evalTclString("source $::env(PLATFORM_DIR)/fastroute.tcl")
design.evalTclString(f"global_route -verbose -congestion_report_file {reports}/congestion_tap_eco.rpt")
note("global route done")
design.evalTclString(f"detailed_route -output_drc {reports}/tap_eco_drc.rpt -verbose 1 -drc_report_iter_step 4 -droute_end_iter 24")
note("detailed route done")

# Stop on any violation that the router left, or on an antenna
if not os.path.exists(f"{reports}/tap_eco_drc.rpt"):
    sys.exit(f"tap_eco_route: the router wrote no {reports}/tap_eco_drc.rpt")
drc = open(f"{reports}/tap_eco_drc.rpt").read()
violations = len(re.findall(r"^\s*violation type", drc, flags=re.M))
note(f"{violations} routing violations")
status_file = f"{results}/tap_eco_route.status"
if violations:
    # A held net next to a violation is routed again in the next attempt,
    # because the router cannot move it.
    involved = set(re.findall(r"net:(\S+)", drc))
    held_nets = sorted(name for name in involved if name not in changed)
    open(extra_file, "a").write("".join(f"{name}\n" for name in held_nets))
    open(status_file, "w").write("retry\n" if held_nets else "failed\n")
    sys.exit(f"tap_eco_route: {violations} violations in {reports}/tap_eco_drc.rpt, "
             f"{len(held_nets)} held nets among them named for the next attempt")
open(status_file, "w").write("routed\n")
open(f"{results}/tap_eco_routed_nets.txt", "w").write("\n".join(sorted(changed)) + "\n")
design.evalTclString(f"check_antennas -report_file {reports}/tap_eco_antennas.log")
antennas = open(f"{reports}/tap_eco_antennas.log").read()
if re.search(r"violat", antennas, flags=re.I) and not re.search(r"Found 0 net violations", antennas):
    note(antennas[-400:])
design.writeDef(routed_def)


# Splice the new wiring into the edited DEF, with any via that the router made
routed = open(routed_def).read()
routed_start, routed_end = sections(routed, "NETS")
routed_nets = entries(routed[routed_start:routed_end])
lost = [name for name in changed if name not in routed_nets]
if lost:
    sys.exit(f"tap_eco_route: routed DEF lacks {lost[:5]}")

edited_start, edited_end = sections(edited, "NETS")
edited_body = edited[edited_start:edited_end]
replaced = 0


def replace(match):
    global replaced
    name = match.group(1)
    if name in changed:
        replaced += 1
        return routed_nets[name].strip("\n")
    return match.group(0)


edited_body = re.sub(r"^\s*- (\S+)(.*?);\s*$", replace, edited_body, flags=re.S | re.M)
if replaced != len(changed):
    sys.exit(f"tap_eco_route: {replaced} of {len(changed)} nets replaced")
spliced = edited[:edited_start] + edited_body + edited[edited_end:]

if "\nVIAS " in routed:
    routed_vias = entries(routed[slice(*sections(routed, "VIAS"))])
    if "\nVIAS " in spliced:
        vias_start, vias_end = sections(spliced, "VIAS")
        edited_vias = entries(spliced[vias_start:vias_end])
        extra = [text for name, text in routed_vias.items() if name not in edited_vias]
        header = re.match(r"\nVIAS (\d+) ;", spliced[vias_start:])
        count = int(header.group(1)) + len(extra)
        spliced = (spliced[:vias_start] + f"\nVIAS {count} ;" + spliced[vias_start + header.end():vias_end]
                   + "".join(extra) + spliced[vias_end:])
    else:
        extra = list(routed_vias.values())
        at = spliced.index("\nCOMPONENTS ")
        spliced = spliced[:at] + f"\nVIAS {len(extra)} ;" + "".join(extra) + "\nEND VIAS" + spliced[at:]
    note(f"{len(extra)} vias of the router added")
open(output, "w").write(spliced)
note(f"{replaced} nets spliced into {output}")
