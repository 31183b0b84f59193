#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_check.py    Banned instances and change share of the ECO
# ----------------------------------------------------------------------------
"""Run under OpenROAD's Python:

    openroad -python eco/eco_check.py FROZEN.odb ECO.odb
    openroad -python eco/eco_check.py --self-test FROZEN.odb ECO.odb

Counts the ECO database's instances of the late release's banned cells and
the share of the frozen database's standard cells that the ECO changed, and
holds the macros in place. The self-test damages the ECO database in memory
(one sg13g2_buf_1 added, one point more than the limit of the standard
cells moved, a macro moved) and fails unless each damage is caught."""

import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from late_release import KIT_LIBERTY, banned_cells, buffer_cells

CHANGE_LIMIT_PCT = float(os.environ["ECO_CHANGE_LIMIT"])


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise ValueError(f"{path}: no block")
    return block


def standard_cell(master):
    """Fill, decap, taps and macros aside, as the change share counts."""
    kind = master.getType()
    return not master.isBlock() and kind not in ("CORE_SPACER", "CORE_WELLTAP") and not kind.startswith("ENDCAP")


def snapshot(block):
    """{instance: (master, x, y, orientation)} of the standard cells, and the same of the macros."""
    cells, macros = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        place = (master.getName(), *inst.getOrigin(), inst.getOrient())
        if master.isBlock():
            macros[inst.getName()] = place
        elif standard_cell(master):
            cells[inst.getName()] = place
    return cells, macros


# ---- Judgement ----------------------------------------------------------------

def judge(frozen, eco, banned, buffers):
    """Misses as (key, text), after printing the figures."""
    (before, macros_before), (after, macros_after) = frozen, eco
    if not before:
        raise ValueError("the frozen database has no standard cell")
    misses = []

    added = after.keys() - before.keys()
    removed = before.keys() - after.keys()
    kept = before.keys() & after.keys()
    resized = {name for name in kept if after[name][0] != before[name][0]}
    moved = {name for name in kept if after[name][1:] != before[name][1:]}
    changed = len(added) + len(removed) + len(resized | moved)
    share = 100.0 * changed / len(before)
    added_buffers = Counter(after[name][0] for name in added if after[name][0] in buffers)

    print(f"{'standard cells, frozen':<30} {len(before):>9,}")
    print(f"{'standard cells, ECO':<30} {len(after):>9,}")
    print(f"{'added':<30} {len(added):>9,}")
    print(f"{'  of them buffers':<30} {sum(added_buffers.values()):>9,}")
    for master, count in sorted(added_buffers.items()):
        print(f"{'    ' + master:<30} {count:>9,}")
    print(f"{'removed':<30} {len(removed):>9,}")
    print(f"{'resized':<30} {len(resized):>9,}")
    print(f"{'moved':<30} {len(moved):>9,}")
    print(f"{'resized and moved':<30} {len(resized & moved):>9,}")
    print(f"{'changed':<30} {changed:>9,}  {share:.3f}% of the frozen standard cells (limit {CHANGE_LIMIT_PCT:g}%)")
    if share > CHANGE_LIMIT_PCT:
        misses.append(("eco_change_share", f"{share:.3f}% of the frozen standard cells changed, above {CHANGE_LIMIT_PCT:g}%"))

    found = Counter(place[0] for place in after.values() if place[0] in banned)
    print(f"{'banned instances':<30} {sum(found.values()):>9,}")
    for master, count in sorted(found.items()):
        print(f"{'  ' + master:<30} {count:>9,}")
    if found:
        first = min(name for name, place in after.items() if place[0] in found)
        misses.append(("eco_banned", f"{sum(found.values())} banned instances, first {first} ({after[first][0]})"))

    shifted = sorted(name for name in macros_before.keys() | macros_after.keys()
                     if macros_before.get(name) != macros_after.get(name))
    print(f"{'macros, moved or changed':<30} {len(shifted):>9,}  of {len(macros_before)}")
    if not macros_before or shifted:
        misses.append(("eco_macros", f"{len(shifted)} of {len(macros_before)} macros differ, first {(shifted or ['none'])[0]}"))
    return misses


# ---- Self-test ------------------------------------------------------------------

def add_buffer(block):
    """One sg13g2_buf_1, placed on the site of the first standard cell."""
    master = block.getDataBase().findMaster("sg13g2_buf_1")
    template = next(inst for inst in block.getInsts() if standard_cell(inst.getMaster()))
    inst = odb.dbInst.create(block, master, "self_test_buf_1")
    inst.setOrigin(*template.getOrigin())
    inst.setPlacementStatus("PLACED")
    return "eco_banned", lambda: odb.dbInst.destroy(inst)


def move_cells(block):
    """One point more than the limit of the standard cells, each one site to the right."""
    cells = [inst for inst in block.getInsts() if standard_cell(inst.getMaster())]
    count = int(len(cells) * (CHANGE_LIMIT_PCT + 1) / 100.0)
    step = block.getRows()[0].getSite().getWidth()
    origins = []
    for inst in cells[:count]:
        x, y = inst.getOrigin()
        origins.append((inst, x, y))
        inst.setOrigin(x + step, y)

    def undo():
        for inst, x, y in origins:
            inst.setOrigin(x, y)
    return "eco_change_share", undo


def move_macro(block):
    """The first macro 1 um up. Macros are FIRM, which forbids a move."""
    macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    x, y = macro.getOrigin()
    status = macro.getPlacementStatus()
    macro.setPlacementStatus("PLACED")
    macro.setOrigin(x, y + block.getDbUnitsPerMicron())

    def undo():
        macro.setOrigin(x, y)
        macro.setPlacementStatus(status)
    return "eco_macros", undo


def self_test(frozen, eco_block, banned, buffers):
    clean = judge(frozen, snapshot(eco_block), banned, buffers)
    if clean:
        print(f"self-test: the undamaged ECO database already misses {', '.join(key for key, _ in clean)}, "
              f"so no damage can be shown")
        return False
    caught = True
    for damage in (add_buffer, move_cells, move_macro):
        expected, undo = damage(eco_block)
        print(f"---- self-test {damage.__name__}")
        misses = judge(frozen, snapshot(eco_block), banned, buffers)
        undo()
        for key, text in misses:
            print(f"MISS {key}: {text}")
        hit = any(key == expected for key, _ in misses)
        print(f"self-test {damage.__name__}: {'caught' if hit else 'MISSED'} ({expected})")
        caught = caught and hit
    return caught


def main(arguments):
    test = "--self-test" in arguments
    paths = [argument for argument in arguments if not argument.startswith("--")]
    if len(paths) != 2 or not all(os.path.isfile(path) for path in paths):
        print(__doc__)
        print(f"FAIL: two databases are needed, given {paths}")
        return 1
    banned = set(banned_cells())
    buffers = set(buffer_cells(KIT_LIBERTY[0]))
    print(f"banned cells from the kit's Liberty: {', '.join(sorted(banned))}")
    print(f"frozen database: {paths[0]}")
    print(f"ECO database:    {paths[1]}")
    frozen = snapshot(load(paths[0]))
    eco_block = load(paths[1])
    if test:
        caught = self_test(frozen, eco_block, banned, buffers)
        print("PASS: every damaged database failed the check" if caught else "FAIL: a damaged database was not caught")
        return 0 if caught else 1
    misses = judge(frozen, snapshot(eco_block), banned, buffers)
    for key, text in misses:
        print(f"MISS {key}: {text}")
    if misses:
        print(f"FAIL: {', '.join(key for key, _ in misses)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        status = main(sys.argv[1:])
    except Exception as error:
        print(f"FAIL: the check could not run: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
