"""Floorplan and scan check of lonavala_vtx."""
# Run with: openroad -python -no_splash -exit scripts/check_floorplan.py [DESIGN.odb | DESIGN.def] [--placed PLACED.odb]
import argparse
import os
import re
import sys
from pathlib import Path

import odb
import openroad

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# Targets of the floorplan
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 2.0
# The outline fixed at RTL freeze (the Lonavala-VTX specification, RTL freeze)
DIE = (362.88, 181.44)
ROB_CHANNEL = 18.0
CENTRE_GAP = 30.0
PAIR_CHANNEL = 10.0
HALO = 2.0
CHAINS = 16
ROUTING_LAYERS = ("M2", "M7")
MACROS = {
    "rob0": ("fakeram7_256x256", "u_rob0", "MY"),
    "rob1": ("fakeram7_256x256", "u_rob1", "R0"),
    "rob2": ("fakeram7_256x256", "u_rob2", "MY"),
    "rob3": ("fakeram7_256x256", "u_rob3", "R0"),
    "meta0": ("fakeregfile_64x64", "u_meta0", None),
    "meta1": ("fakeregfile_64x64", "u_meta1", None),
    "tagrf": ("fakeregfile_64x64", "u_tagrf", None),
    "ctx0": ("fakeram_256x128", "u_ctx0", "MY"),
    "ctx1": ("fakeram_256x128", "u_ctx1", "R0"),
    "dcache": ("fakeram_256x128", "u_dcache", None),
    "infl": ("fakeram_256x64", "u_infl", None),
}
SLACK = 0.01

failures = []


def check(condition, message):
    print(f"{'pass' if condition else 'FAIL'}: {message}")
    if not condition:
        failures.append(message)


def load(path):
    # The caller keeps tech and design alive: the block goes with them
    tech = openroad.Tech()
    if path.suffix == ".def":
        tech.readLef(str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"))
        for vt in ("L", "R", "SL"):
            tech.readLef(str(PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
        for macro in sorted({master for master, _, _ in MACROS.values()}):
            tech.readLef(str(PLATFORM / "lef" / f"{macro}.lef"))
        design = openroad.Design(tech)
        design.readDef(str(path))
    else:
        design = openroad.Design(tech)
        design.readDb(str(path))
    return tech, design


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(microns(block, value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def outline(block):
    die = box(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"die {width:.2f} x {height:.2f} um")
    check(width > height and abs(width / height - ASPECT) < 0.01, f"die is {ASPECT:g}:1 with the long edge horizontal")
    check(abs(width - DIE[0]) < SLACK and abs(height - DIE[1]) < SLACK,
          f"die is the frozen outline, {DIE[0]:.2f} x {DIE[1]:.2f} um")


def is_routed(block):
    return any(net.getSigType() == "SIGNAL" and net.getWire() is not None for net in block.getNets())


def utilization_of(block):
    core = box(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return 100.0 * used / core_area


# The outline was sized for the target on the placed design, so judge that
# one and show the routed figure beside it
def utilization(block, path, placed):
    routed = path.suffix == ".odb" and is_routed(block)
    if routed:
        placed = placed or path.with_name("3_place.odb")
        print(f"utilization: {utilization_of(block):.1f}% routed in {path} (not judged)")
        if not placed.exists():
            check(False, f"placed database {placed} exists for the utilization")
            return
        database = odb.dbDatabase.create()
        loaded = odb.read_db(database, str(placed))
        if loaded is None or loaded.getChip() is None:
            check(False, f"placed database {placed} can be read")
            return
        placed_block = loaded.getChip().getBlock()
        check(not is_routed(placed_block), f"{placed} is not routed")
        check(box(placed_block, placed_block.getDieArea()) == box(block, block.getDieArea()),
              f"{placed} has the outline of {path}")
        percent = utilization_of(placed_block)
        source = placed
    else:
        if placed:
            print(f"utilization: {path} is not routed, so it is judged and {placed} is not read")
        percent = utilization_of(block)
        source = path
        print("utilization: no routed figure, since no routed database is given")
    check(abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"placed utilization {percent:.1f}% in {source} is {UTILIZATION:g}% within a point")


def macros(block):
    core = box(block, block.getCoreArea())
    found = {}
    for role, (master, name, _) in MACROS.items():
        matches = [inst for inst in block.getInsts()
                   if inst.getMaster().getName() == master and re.search(rf"\b{name}\b", inst.getName())]
        check(len(matches) == 1, f"{role} is one {master} named {name}")
        if len(matches) == 1:
            found[role] = matches[0]
    if len(found) != len(MACROS):
        return found
    place = {role: box(block, inst.getBBox()) for role, inst in found.items()}
    for role, (_, _, orient) in MACROS.items():
        check(found[role].isFixed() or found[role].getPlacementStatus() == "FIRM", f"{role} is fixed")
        if orient:
            check(found[role].getOrient() == orient, f"{role} is {orient} (is {found[role].getOrient()})")

    def near(a, b):
        return abs(a - b) <= SLACK

    # Reorder banks and their channels, flush south
    for role in ("rob0", "rob1", "rob2", "rob3", "meta0", "meta1", "tagrf"):
        check(near(place[role][1], core[1]), f"{role} is flush with the south edge")
    check(near(place["rob1"][0] - place["rob0"][2], ROB_CHANNEL), f"channel A is {ROB_CHANNEL:g} um")
    check(near(place["rob3"][0] - place["rob2"][2], ROB_CHANNEL), f"channel B is {ROB_CHANNEL:g} um")
    check(near(place["rob2"][0] - place["rob1"][2], CENTRE_GAP), f"centre gap is {CENTRE_GAP:g} um")
    for role in ("meta0", "meta1"):
        check(place[role][0] >= place["rob1"][2] and place[role][2] <= place["rob2"][0], f"{role} is in the centre gap")
    check(place["tagrf"][0] > place["rob3"][2], "TAGRF is east of the banks")

    # Context pair north-west, descriptor pair north-east
    check(near(place["ctx0"][0], core[0]), "CTX0 is flush with the west edge")
    for role in ("ctx0", "ctx1", "dcache", "infl"):
        check(near(place[role][3], core[3]), f"{role} is flush with the north edge")
    check(near(place["ctx1"][0] - place["ctx0"][2], PAIR_CHANNEL), f"CTX pair faces a {PAIR_CHANNEL:g} um channel")
    east = max(place["dcache"][2], place["infl"][2])
    check(near(east, core[2]), "DCACHE and INFL pair is flush with the east edge")
    inner, outer = sorted(("dcache", "infl"), key=lambda role: place[role][0])
    check(near(place[outer][0] - place[inner][2], PAIR_CHANNEL), f"descriptor pair faces a {PAIR_CHANNEL:g} um channel")
    check(found[inner].getOrient() == "MY" and found[outer].getOrient() == "R0", "descriptor pair pins face their channel")

    # Keep-outs: no standard cell within the halo of a macro
    crowded = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = box(block, inst.getBBox())
        for edges in place.values():
            if (cell[0] < edges[2] + HALO - SLACK and cell[2] > edges[0] - HALO + SLACK
                    and cell[1] < edges[3] + HALO - SLACK and cell[3] > edges[1] - HALO + SLACK):
                crowded += 1
                break
    check(crowded == 0, f"no cell within {HALO:g} um of a macro ({crowded} found)")
    return found


def pins(block):
    die = box(block, block.getDieArea())
    order = []
    for line in (ROOT / "flow" / "pin_order.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            edge, name = line.split()
            order.append((edge, name))
    wrong = []
    positions = {"south": [], "north": [], "west": []}
    for edge, name in order:
        bterm = block.findBTerm(name)
        if bterm is None or not bterm.getBPins():
            wrong.append(name)
            continue
        shape = box(block, bterm.getBPins()[0].getBoxes()[0])
        touches = {"south": near_edge(shape[1], die[1]), "north": near_edge(shape[3], die[3]),
                   "west": near_edge(shape[0], die[0])}
        if not touches[edge]:
            wrong.append(name)
        positions[edge].append((shape[1] + shape[3]) / 2 if edge == "west" else (shape[0] + shape[2]) / 2)
    check(not wrong, f"every pin is on its edge ({len(wrong)} not: {' '.join(wrong[:5])})")
    check(positions["south"] == sorted(positions["south"]), "south pins run west to east in the pin order")
    check(positions["north"] == sorted(positions["north"]), "north pins run west to east in the pin order")
    check(positions["west"] == sorted(positions["west"], reverse=True), "west pins run north to south in the pin order")


def near_edge(value, edge):
    return abs(value - edge) <= SLACK


def routing_layers():
    text = (ROOT / "flow" / "settings.tcl").read_text()
    low = re.search(r"^set min_routing_layer (\S+)", text, re.M)
    high = re.search(r"^set max_routing_layer (\S+)", text, re.M)
    layers = (low.group(1) if low else None, high.group(1) if high else None)
    check(layers == ROUTING_LAYERS, f"signal routing layers are {layers[0]} to {layers[1]}")


def scan_loads(net, chain):
    """SI pins and the scan output reached from a net, through buffers."""
    pins, reaches_out, pending, seen = [], False, [net], set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        reaches_out |= any(term.getName() == f"scan_out[{chain}]" for term in net.getBTerms())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if iterm.getMTerm().getName() == "SI":
                pins.append(iterm)
            elif iterm.getInst().getMaster().getName().startswith("BUF"):
                pending.append(iterm.getInst().getFirstOutput().getNet())
            elif iterm.getInst().getName() == f"scan_out_gate_{chain}" and iterm.getMTerm().getName() == "A":
                pending.append(iterm.getInst().getFirstOutput().getNet())
    return pins, reaches_out


def chains(block):
    complete = 0
    seen = set()
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        while net is not None:
            following, reaches_out = scan_loads(net, chain)
            if reaches_out and not following:
                complete += 1 if length else 0
                break
            if len(following) != 1 or following[0].getInst().getName() in seen:
                break
            flop = following[0].getInst()
            seen.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
        print(f"chain {chain}: {length} flops")
    scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    check(complete == CHAINS, f"{CHAINS} chains run from scan_in to scan_out ({complete} do)")
    check(len(seen) == scan_flops, f"every scan flop is on a chain ({len(seen)} of {scan_flops})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", type=Path, default=ROOT / "build" / "flow" / "3_place.odb")
    parser.add_argument("--placed", type=Path, help="placed database for the utilization (3_place.odb beside a routed one)")
    args = parser.parse_args()
    path = args.design
    print(f"check_floorplan: {path}")
    tech, design = load(path)
    block = design.getBlock()
    outline(block)
    utilization(block, path, args.placed)
    macros(block)
    pins(block)
    routing_layers()
    chains(block)
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


main()
