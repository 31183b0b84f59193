#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_access.py    Routed access to SRAM pins off the tracks
# ----------------------------------------------------------------------------
"""Run under OpenROAD's Python:

    openroad -python scripts/macro_access.py ROUTED.odb
    openroad -python scripts/macro_access.py --self-test ROUTED.odb

The self-test removes the wire of one net that reaches a pin crossed by no
Metal2 track, and fails unless the check then fails."""

import bisect
import collections
import sys

import odb

PIN_LAYER = "Metal2"
CLASSES = ["vertical track", "horizontal track only", "no track"]


def crosses(tracks, low, high):
    index = bisect.bisect_left(tracks, low)
    return index < len(tracks) and tracks[index] <= high


# Via shapes count on both of their layers, with the via's outline.
def wire_rects(net):
    rects = []
    wire = net.getWire()
    if wire is None:
        return rects
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                layers = [via.getBottomLayer(), via.getTopLayer()]
            else:
                layers = [item.getTechLayer()]
            for layer in layers:
                rects.append((layer.getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return rects


def reached(box, rects):
    return any(layer == PIN_LAYER and x0 <= box.xMax() and x1 >= box.xMin()
               and y0 <= box.yMax() and y1 >= box.yMin()
               for layer, x0, y0, x1, y1 in rects)


def pin_layers(mterm):
    layers = set()
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is not None:
                layers.add(box.getTechLayer().getName())
    return layers


# ---- Check ------------------------------------------------------------------

def check(block, remove_one=False):
    tech = block.getDb().getTech()
    grid = block.findTrackGrid(tech.findLayer(PIN_LAYER))
    if grid is None:
        print(f"FAIL: no {PIN_LAYER} track grid in the database")
        return 1
    x_tracks = sorted(grid.getGridX())
    y_tracks = sorted(grid.getGridY())

    counts = collections.defaultdict(collections.Counter)
    off_grid = collections.Counter()
    failures = []
    routed = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            layers = pin_layers(mterm)
            if layers != {PIN_LAYER}:
                failures.append(f"{inst.getName()}/{mterm.getName()} has shapes on {sorted(layers)}")
                continue
            box = iterm.getBBox()
            if crosses(x_tracks, box.xMin(), box.xMax()):
                kind = CLASSES[0]
            elif crosses(y_tracks, box.yMin(), box.yMax()):
                kind = CLASSES[1]
            else:
                kind = CLASSES[2]
                off_grid[inst.getName()] += 1
            counts[kind]["pins"] += 1

            # A net with the pin alone (an unused output) needs no wire.
            net = iterm.getNet()
            if net is None or net.isSpecial() or net.getITermCount() + net.getBTermCount() < 2:
                continue
            counts[kind]["connected"] += 1
            if remove_one and kind == CLASSES[2] and net.getWire() is not None:
                print(f"self-test: wire of {net.getName()} removed")
                odb.dbWire_destroy(net.getWire())
                remove_one = False
            rects = wire_rects(net)
            routed += bool(rects)
            if reached(box, rects):
                counts[kind]["reached"] += 1
            else:
                failures.append(f"{inst.getName()}/{mterm.getName()} on {net.getName()}: no wire reaches it")

    if routed == 0:
        print("FAIL: no SRAM net has a wire, so the database is not routed")
        return 1

    print(f"{'SRAM signal pins':24s} {'pins':>6s} {'connected':>10s} {'reached':>8s}")
    for kind in CLASSES:
        print(f"{kind:24s} {counts[kind]['pins']:6d} {counts[kind]['connected']:10d} {counts[kind]['reached']:8d}")
    for name, count in sorted(off_grid.items()):
        print(f"no track: {count} pins of {name}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: every connected SRAM pin has a wire reaching it")
    return 0


def main(argv):
    self_test = "--self-test" in argv
    paths = [arg for arg in argv if not arg.startswith("--")]
    if len(paths) != 1:
        print("usage: macro_access.py [--self-test] ROUTED.odb")
        return 2
    db = odb.dbDatabase.create()
    db = odb.read_db(db, paths[0])
    if db is None or db.getChip() is None:
        print(f"FAIL: cannot read {paths[0]}")
        return 1
    block = db.getChip().getBlock()

    if not self_test:
        return check(block)
    if check(block, remove_one=True) == 0:
        print("FAIL: the damaged database passed the check")
        return 1
    print("PASS: the damaged database failed the check")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
