#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets on the placed block
# ----------------------------------------------------------------------------
"""Run under OpenROAD's Python:

    openroad -python scripts/check_floorplan.py FLOORPLAN.odb PLACED.odb
    openroad -python scripts/check_floorplan.py --self-test FLOORPLAN.odb PLACED.odb

The self-test damages copies of the placed database one way at a time and
fails unless the check catches each damage."""

import os
import re
import sys
import tempfile

import odb

CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk")
UTILIZATION_TOLERANCE = 0.01
EDGE_TOLERANCE = 1.0
CHAINS = 32
MAX_CHAIN = 700
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Macro plan: pattern, row or column, orientation
MACRO_PLAN = [
    ("u_tile0_even", "north", "R0"),
    ("u_tile1_even", "north", "R0"),
    ("u_tile0_odd", "south", "MX"),
    ("u_tile1_odd", "south", "MX"),
    ("u_seed_queue", "west", "R0"),
    ("u_visit_even", "west", "R0"),
    ("u_visit_odd", "west", "R0"),
    ("u_record_lo", "east", "R0"),
    ("u_record_hi", "east", "R0"),
    ("u_descriptors", "east", "R0"),
]

# Pin plan: port pattern, allowed edges
PIN_PLAN = [
    (r"s_axis_", {"top"}),
    (r"m_axis_", {"right"}),
    (r"ahb_|hclk$|hresetn$", {"bottom"}),
    (r"clk$", {"left", "bottom"}),
    (r"rst_n$|test_mode$|scan_", {"left", "bottom"}),
]


def flow_settings():
    settings = {}
    with open(CONFIG) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


# ---- Checks -----------------------------------------------------------------

def check_utilization(block, settings, misses):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = sum(area(block, inst.getMaster()) for inst in block.getInsts())
    utilization = used / core_area
    target = float(settings["TARGET_UTILIZATION"])
    print(f"utilization at floorplan: {100 * utilization:.1f}% (target {100 * target:.0f}%)")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        misses.append(f"utilization {100 * utilization:.1f}% is not within 1 point of {100 * target:.0f}%")


def find_macro(block, name):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and name in inst.getName()]
    return found[0] if len(found) == 1 else None


def check_macros(block, misses):
    core = block.getCoreArea()
    macros = []
    for name, place, orientation in MACRO_PLAN:
        inst = find_macro(block, name)
        if inst is None:
            misses.append(f"macro {name}: not found exactly once")
            continue
        macros.append(inst)
        box = inst.getBBox()
        if inst.getOrient() != orientation:
            misses.append(f"macro {name}: orientation {inst.getOrient()}, plan {orientation}")
        edge_ok = {
            "north": abs(box.yMax() - core.yMax()),
            "south": abs(box.yMin() - core.yMin()),
            "west": abs(box.xMin() - core.xMin()),
            "east": abs(box.xMax() - core.xMax()),
        }[place] <= EDGE_TOLERANCE * block.getDbUnitsPerMicron()
        if not edge_ok:
            misses.append(f"macro {name}: not on the {place} core edge")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            misses.append(f"macro {name}: not fixed ({inst.getPlacementStatus()})")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                misses.append(f"macros {first.getName()} and {second.getName()} overlap")
    return macros


def check_halos(block, macros, settings, misses):
    halo = float(settings["MACRO_HALO"]) * block.getDbUnitsPerMicron()
    inside = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            keep_out = macro.getBBox()
            if (box.xMax() > keep_out.xMin() - halo and box.xMin() < keep_out.xMax() + halo
                    and box.yMax() > keep_out.yMin() - halo and box.yMin() < keep_out.yMax() + halo):
                inside.append(f"{inst.getName()} at {macro.getName()}")
                break
    print(f"cells inside a macro halo: {len(inside)}")
    if inside:
        misses.append(f"{len(inside)} cells inside a macro halo, first {inside[0]}")


def pin_edge(block, bterm):
    die = block.getDieArea()
    placed, x, y = bterm.getFirstPinLocation()
    if not placed:
        return None
    distances = {"left": x - die.xMin(), "right": die.xMax() - x,
                 "bottom": y - die.yMin(), "top": die.yMax() - y}
    return min(distances, key=distances.get)


def check_pins(block, settings, misses):
    north_gap = [find_macro(block, "u_tile0_even"), find_macro(block, "u_tile1_even")]
    checked = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = pin_edge(block, bterm)
        if edge is None:
            misses.append(f"pin {name}: not placed")
            continue
        for pattern, edges in PIN_PLAN:
            if re.match(pattern, name):
                if edge not in edges:
                    misses.append(f"pin {name}: on the {edge} edge, plan {' or '.join(sorted(edges))}")
                break
        else:
            misses.append(f"pin {name}: no interface in the plan")
        if name.startswith("s_axis_") and None not in north_gap:
            _, x, _ = bterm.getFirstPinLocation()
            if not north_gap[0].getBBox().xMax() <= x <= north_gap[1].getBBox().xMin():
                misses.append(f"pin {name}: not in the gap between the even tile banks")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                    misses.append(f"pin {name}: on {box.getTechLayer().getName()}")
        checked += 1
    clock = block.findBTerm("clk")
    if clock is not None:
        _, x, y = clock.getFirstPinLocation()
        core = block.getCoreArea()
        if x > core.xMin() + core.dx() // 4 or y > core.yMin() + core.dy() // 4:
            misses.append("pin clk: not in the southwest quarter")
    print(f"pins checked: {checked}")


def port_behind_buffers(net):
    """The port that drives a net, through repair and port buffers."""
    for _ in range(20):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
            return None
        net = drivers[0].getInst().findITerm("A").getNet()
    return None


def next_in_chain(net, scan_out):
    """The next scan flop, or True at the chain's output, through buffers."""
    pending = [net]
    for _ in range(64):
        if not pending:
            return None
        net = pending.pop()
        if any(bterm.getName() == scan_out for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if pin == "SCD" and master.startswith("sg13g2_sdf"):
                return iterm.getInst()
            if pin == "A" and master.startswith("sg13g2_buf_"):
                pending.append(iterm.getInst().findITerm("X").getNet())
    return None


def chain_length(block, chain):
    """Flops from scan_in[chain] to scan_out[chain]."""
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    flops = 0
    while net is not None and flops < 100000:
        found = next_in_chain(net, f"scan_out[{chain}]")
        if found is True:
            return flops
        if found is None:
            return None
        flops += 1
        net = found.findITerm("Q").getNet()
    return None


def check_scan(block, misses):
    plain = []
    scan = 0
    open_pins = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_df", master):
            plain.append(inst.getName())
        elif re.match(r"sg13g2_sdf", master):
            scan += 1
            if port_behind_buffers(inst.findITerm("SCE").getNet()) != "scan_en" \
                    or inst.findITerm("SCD").getNet() is None:
                open_pins.append(inst.getName())
    print(f"scan flops: {scan}, plain flops: {len(plain)}, scan pins not stitched: {len(open_pins)}")
    if plain:
        misses.append(f"{len(plain)} flops not replaced by scan flops, first {plain[0]}")
    if open_pins:
        misses.append(f"{len(open_pins)} scan flops with open scan pins, first {open_pins[0]}")
    if scan == 0:
        misses.append("no scan flops")
    lengths = [chain_length(block, chain) for chain in range(CHAINS)]
    print(f"scan chain lengths: {lengths}")
    for chain, length in enumerate(lengths):
        if length is None:
            misses.append(f"scan chain {chain}: broken between scan_in and scan_out")
        elif length > MAX_CHAIN:
            misses.append(f"scan chain {chain}: {length} flops, over {MAX_CHAIN}")
    if None not in lengths and sum(lengths) != scan:
        misses.append(f"scan chains hold {sum(lengths)} of {scan} scan flops")


def check_layers(block, settings, misses):
    tech = block.getTech()
    allowed = [tech.findLayer(name).getRoutingLevel() for name in SIGNAL_LAYERS]
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        layer = tech.findLayer(settings.get(key, ""))
        if layer is None or layer.getRoutingLevel() not in allowed:
            misses.append(f"{key} = {settings.get(key)} is outside Metal1 to Metal5")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for shape in net.getWire().getShapes() if hasattr(net.getWire(), "getShapes") else []:
            if shape.getTechLayer() is not None and shape.getTechLayer().getName() not in SIGNAL_LAYERS:
                misses.append(f"net {net.getName()}: wire on {shape.getTechLayer().getName()}")
                break


def check(floorplan_path, placed_path):
    settings = flow_settings()
    misses = []
    floorplan = load(floorplan_path).getChip().getBlock()
    check_utilization(floorplan, settings, misses)
    block = load(placed_path).getChip().getBlock()
    macros = check_macros(block, misses)
    check_halos(block, macros, settings, misses)
    check_pins(block, settings, misses)
    check_scan(block, misses)
    check_layers(block, settings, misses)
    return misses


# ---- Self-test --------------------------------------------------------------

def damage_pin(block):
    bterm = block.findBTerm("s_axis_tvalid")
    die = block.getDieArea()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            width, height = box.getDX(), box.getDY()
            layer = box.getTechLayer()
            odb.dbBox.destroy(box)
            odb.dbBox_create(pin, layer, die.xMin() + 100000, die.yMin(),
                             die.xMin() + 100000 + width, die.yMin() + height)
    return "pin s_axis_tvalid"


def damage_orientation(block):
    inst = find_macro(block, "u_tile0_odd")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setPlacementStatus("FIRM")
    return "macro u_tile0_odd: orientation"


def damage_halo(block):
    macro = find_macro(block, "u_visit_even").getBBox()
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and inst.isPlaced() and not inst.isFixed():
            inst.setLocation(macro.xMax() + 1000, macro.yMin())
            return "cells inside a macro halo"
    raise RuntimeError("no movable cell to damage")


def damage_scan(block):
    db = block.getDataBase()
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("sg13g2_sdfrbpq_"):
            inst.getITerm(inst.getMaster().findMTerm("SCD")).disconnect()
            return "scan flops with open scan pins"
    raise RuntimeError("no scan flop to damage")


def self_test(floorplan_path, placed_path):
    failed = []
    for damage in (damage_pin, damage_orientation, damage_halo, damage_scan):
        db = load(placed_path)
        expected = damage(db.getChip().getBlock())
        with tempfile.TemporaryDirectory() as folder:
            bad = os.path.join(folder, "bad.odb")
            odb.write_db(db, bad)
            misses = check(floorplan_path, bad)
        caught = [miss for miss in misses if expected in miss]
        print(f"self-test {damage.__name__}: {'caught' if caught else 'MISSED'} ({expected})")
        if not caught:
            failed.append(damage.__name__)
    return failed


def main(arguments):
    if arguments[:1] == ["--self-test"]:
        failed = self_test(*arguments[1:3])
        if failed:
            print(f"FAIL: the check missed {', '.join(failed)}")
            return 1
        print("PASS: every damaged database failed the check")
        return 0
    misses = check(*arguments[:2])
    for miss in misses:
        print(f"MISS {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        status = main(sys.argv[1:])
    except Exception as error:
        print(f"FAIL: the check could not run: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
