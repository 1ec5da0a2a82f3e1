"""Holds a placed layout to the floorplan and scan targets of the flow settings.

Run inside openroad -python: check_floorplan.py LAYOUT.def SCAN_CHAINS.txt
Exits 1 on the first group that fails, after printing every failure.
"""

import glob
import os
import re
import sys

import odb

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
here = os.path.dirname(os.path.abspath(__file__))
failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def settings():
    values = {}
    for line in open(os.path.join(here, "settings.tcl")):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def load(def_path):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    for path in sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))):
        odb.read_lef(db, path)
    for name in ("fakeregfile_64x64", "fakeregfile_128x64"):
        odb.read_lef(db, os.path.join(platform, "lef", name + ".lef"))
    odb.read_def(db.getTech(), def_path)
    return db, db.getChip().getBlock()


def check_outline(block, values):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width = core.dx() / micron
    height = core.dy() / micron
    ratio = width / height
    print(f"core {width:.2f} x {height:.2f} um, ratio {ratio:.3f}")
    if not 1.2 <= ratio <= 1.45:
        fail(f"core ratio {ratio:.3f} is not about 1.3:1 long east-west")
    if float(values["utilization"]) != 0.62:
        fail(f"floorplan utilization setting {values['utilization']} is not 0.62")

    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not master.isEndCap() and "TAPCELL" not in master.getName() and not master.isFiller():
            cell_area += area
    utilization = (cell_area + macro_area) / (core.dx() * core.dy())
    print(f"placed utilization {100 * utilization:.1f}% (cells {cell_area / micron ** 2:.0f} um2,"
          f" macros {macro_area / micron ** 2:.0f} um2)")
    if not 0.55 <= utilization <= 0.80:
        fail(f"placed utilization {100 * utilization:.1f}% lies outside 55% to 80%")


def check_macros(block, values):
    micron = block.getDbUnitsPerMicron()
    grid = block.getTech().getManufacturingGrid()
    core = block.getCoreArea()
    halo = int(round(float(values["macro_halo"]) * micron))
    boxes = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        x, y = inst.getLocation()
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            fail(f"macro {inst.getName()} turned to {orient}")
        if grid and (x % grid or y % grid):
            fail(f"macro {inst.getName()} off the manufacturing grid at {x / micron}, {y / micron}")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail(f"macro {inst.getName()} outside the core")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {inst.getName()} is not fixed ({inst.getPlacementStatus()})")
        boxes.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    print(f"{len(boxes)} macros")

    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or "TAPCELL" in master.getName():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in boxes:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {inst.getName()} inside the keep-out of {name}")
                break
    if intruders > 5:
        fail(f"{intruders} cells in macro keep-outs in all")


def check_pins(block):
    die = block.getDieArea()
    sides = {}
    for line in open(os.path.join(here, "pin_order.txt")):
        if line.startswith("#") or not line.strip():
            continue
        side, name = line.split()
        sides[name] = side
    wrong = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        found = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                 "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
        want = sides.get(name)
        if want is None:
            fail(f"pin {name} is not in the pin order")
            wrong += 1
        elif not found[want]:
            fail(f"pin {name} is not on the {want} edge")
            wrong += 1
    print(f"{len(list(block.getBTerms()))} pins, {wrong} misplaced")


def check_chains(block, chains_path, values):
    chains = {}
    for line in open(chains_path):
        if line.startswith("#") or not line.strip():
            continue
        chain, domain, position, flop = line.split()
        chains.setdefault(int(chain), []).append((int(position), domain, flop))
    core_chains = int(values["scan_core_chains"])
    expected = core_chains + 4
    if len(chains) != expected:
        fail(f"{len(chains)} scan chains, the plan has {expected}")
    sync_stage = re.compile(values["scan_sync_stage"])
    listed = set()
    domains = {}
    for chain, members in sorted(chains.items()):
        members.sort()
        kinds = {domain for _, domain, _ in members}
        if len(kinds) != 1:
            fail(f"chain {chain} mixes clock domains {sorted(kinds)}")
        domains.setdefault(next(iter(kinds)), []).append(chain)
        last = members[-1][2]
        if sync_stage.search(last):
            fail(f"chain {chain} ends on the synchronizer stage {last}")
        for _, _, flop in members:
            if flop in listed:
                fail(f"flop {flop} stands in two chains")
            listed.add(flop)
    if len(domains.get("core_clk", [])) != core_chains:
        fail(f"{len(domains.get('core_clk', []))} chains on core_clk, the plan has {core_chains}")
    for domain in ("tx_clk_a", "tx_clk_b", "tx_clk_c", "reg_clk"):
        if len(domains.get(domain, [])) != 1:
            fail(f"{len(domains.get(domain, []))} chains on {domain}, the plan has one")

    flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, for example {plain[0]}")
    missing = [name for name in flops if name not in listed]
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, for example {missing[0]}")
    print(f"{len(chains)} chains over {len(listed)} flops")


def check_layers(block, values):
    top = values["routing_layers"].split("-")[-1]
    if top != "M7":
        fail(f"signal routing ends at {top}, the plan ends at M7")
    tech = block.getTech()
    limit = tech.findLayer("M7").getRoutingLevel()
    high = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        kind = decoder.next()
        while kind != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                high += 1
            kind = decoder.next()
    if high:
        fail(f"{high} signal wire shapes above M7")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_floorplan.py LAYOUT.def SCAN_CHAINS.txt")
    values = settings()
    db, block = load(sys.argv[1])
    check_outline(block, values)
    check_macros(block, values)
    check_pins(block)
    check_chains(block, sys.argv[2], values)
    check_layers(block, values)
    if failures:
        print(f"floorplan check: {len(failures)} failures")
        sys.exit(1)
    print("floorplan check: pass")


main()
