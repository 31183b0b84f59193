#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_strict.py    Antenna ratios of a GDS with the macros' own metal and
#                      gates, by a stricter reading of the kit's deck
# ----------------------------------------------------------------------------
"""Run the kit's antenna deck (KLayout) on a GDS in a stricter form and judge
its report.

The kit's deck counts a net whose gates reach any diode area as protected
on every layer, even where only a higher metal joins that diode or driver.
The stricter form counts a driver or a diode only from the metal that joins
it: on each layer, the metal of a net part that reaches no diode area on
that layer counts towards the cumulative ratio, and the diode flag is held
at 0. The deck is made at run time from the installed kit's deck, by three
substitutions that must each match once, in a work folder outside the
repository.

signoff's antenna item (OpenROAD's check_antennas) sees neither the metal
nor the gates inside a macro, and so passes nets into and out of the SRAMs
that break the rule in the GDS. This check stands in for it there.

Every violation that the deck reports is listed with its rule, its ratio
and its place, and with the macro whose outline holds it, where a DEF is
given. The check fails on a ratio over 1.1 times its rule's limit (for the
cumulative metal rule, 220 against 200): a stricter reading of the deck can
report a ratio up to that which may stand. It also fails on a report that
cannot be read, a missing report, a KLayout error or a time-out.

Usage:
  antenna_strict.py --gds GDS --top CELL --work DIR [--def DEF --lef LEF...]
                    [--threads N] [--log FILE]
  antenna_strict.py --self-test --work DIR
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

KIT_DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                         "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
STAND_FACTOR = 1.1
TIMEOUT_S = 3 * 3600

# The substitutions: (pattern, replacement, what it does). Each must match
# the kit's deck exactly once.
SUBSTITUTIONS = [
    ("area(d) > 0.16 ? 1 : 0", "0",
     "the diode flag is held at 0"),
    ("{ var =>", '{ "d" => diode, var =>',
     "each layer's net parts carry their diode area"),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})",
     "a layer's metal counts only where that layer joins no diode area"),
]


class Failure(Exception):
    pass


def write_deck(kit_dir, path):
    source = os.path.join(kit_dir, "antenna.drc")
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement, purpose in SUBSTITUTIONS:
        count = text.count(pattern)
        if count != 1:
            raise Failure(f"{source}: '{pattern}' ({purpose}) found {count} times, not once")
        text = text.replace(pattern, replacement)
    text, count = re.subn(r"(?m)^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{kit_dir}'", text)
    if count < 1:
        raise Failure(f"{source}: no script_dir line to point at the kit's decks")
    with open(path, "w") as handle:
        handle.write(text)


def run_deck(deck, gds, top, report, threads, log):
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise Failure(f"KLayout did not end within {TIMEOUT_S} s (log {log})")
    if result.returncode != 0:
        raise Failure(f"KLayout ended with code {result.returncode} (log {log})")
    if not os.path.isfile(report):
        raise Failure(f"KLayout wrote no report {report} (log {log})")


# The cumulative ratio that each rule of the deck judges, by its layer.
RATIO_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def ratio_key(rule):
    found = re.fullmatch(r"Ant\.[bdef]_(\w+)", rule)
    return RATIO_KEYS.get(found.group(1)) if found else None


def read_report(report):
    """Each violation: (rule, limit, ratio or None, x, y) in um. Rules whose
    report gives no ratio (Ant.a, Ant.c, Ant.g to Ant.i) have None."""
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        raise Failure(f"{report}: not readable ({error})")
    limits = {}
    categories = root.find("categories")
    if categories is None:
        raise Failure(f"{report}: no categories section")
    for category in categories.iter("category"):
        name = category.findtext("name", "").strip().strip("'")
        description = category.findtext("description", "")
        found = re.search(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description.strip())
        limits[name] = float(found.group(1)) if found else None
    items = root.find("items")
    if items is None:
        raise Failure(f"{report}: no items section")
    violations = []
    for item in items.iter("item"):
        rule = item.findtext("category", "").strip().strip("'")
        if rule not in limits:
            raise Failure(f"{report}: an item of unknown category '{rule}'")
        values = {}
        x = y = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            named = re.fullmatch(r"\[#(\w+)\]\s*float:\s*(\S+)", text)
            if named:
                try:
                    values[named.group(1)] = float(named.group(2))
                except ValueError:
                    raise Failure(f"{report}: unparsed value '{text}'")
            elif text.startswith("polygon:") or text.startswith("box:"):
                numbers = [float(n) for n in re.findall(r"-?[0-9]+(?:\.[0-9]+)?", text.split(":", 1)[1])]
                if len(numbers) < 2:
                    raise Failure(f"{report}: unparsed shape '{text}'")
                xs, ys = numbers[0::2], numbers[1::2]
                x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
            elif text:
                raise Failure(f"{report}: unparsed value '{text}' of an item of '{rule}'")
        if x is None:
            raise Failure(f"{report}: an item of '{rule}' without a shape")
        key = ratio_key(rule)
        if key is not None and key not in values:
            raise Failure(f"{report}: an item of '{rule}' without its ratio {key}")
        violations.append((rule, limits[rule], values.get(key) if key else None, x, y))
    return violations


def macro_boxes(def_path, lef_paths):
    """Each macro instance's outline from the DEF and its LEF's size."""
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    boxes = []
    units = None
    with open(def_path) as handle:
        text = handle.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        raise Failure(f"{def_path}: no UNITS line")
    units = float(found.group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise Failure(f"{def_path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not found or found.group(2) not in sizes:
            continue
        name, master, x, y, orient = found.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        boxes.append((name.replace("\\", ""), x0, y0, x0 + width, y0 + height))
    if not boxes:
        raise Failure(f"{def_path}: no macro of the given LEFs placed")
    return boxes


def judge(violations, boxes, out):
    """One line per gate: its highest ratio and the first layer that reaches
    it. Returns (gates failed, gates within the stand)."""
    gates = {}
    for rule, limit, ratio, x, y in violations:
        kind = rule.split("_")[0]
        key = (kind, round(x, 3), round(y, 3))
        worst = gates.get(key)
        if worst is None or (ratio is not None and (worst[2] is None or ratio > worst[2] + 1e-9)):
            gates[key] = (rule, limit, ratio, x, y)
    failed = 0
    stood = 0
    for rule, limit, ratio, x, y in sorted(gates.values(), key=lambda v: -(v[2] if v[2] is not None else 1e99)):
        inside = [b[0] for b in boxes if b[1] <= x <= b[3] and b[2] <= y <= b[4]]
        where = f" in {inside[0]}" if inside else ""
        if limit is None or ratio is None:
            out.append(f"FAIL {rule}: no ratio or limit in the report, gate at ({x:.2f}, {y:.2f}){where}")
            failed += 1
        elif ratio > STAND_FACTOR * limit:
            out.append(f"FAIL {rule}: ratio {ratio:.1f} against {limit:g} (stands up to {STAND_FACTOR * limit:g}), "
                       f"gate at ({x:.2f}, {y:.2f}){where}")
            failed += 1
        else:
            out.append(f"over {rule}: ratio {ratio:.1f} against {limit:g}, within {STAND_FACTOR * limit:g}, "
                       f"gate at ({x:.2f}, {y:.2f}){where}")
            stood += 1
    return failed, stood


def check(args):
    os.makedirs(args.work, exist_ok=True)
    if not os.path.isfile(args.gds):
        raise Failure(f"no GDS {args.gds}")
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    write_deck(args.kit_decks, deck)
    run_deck(deck, args.gds, args.top, report, args.threads, os.path.join(args.work, "klayout.log"))
    violations = read_report(report)
    boxes = macro_boxes(args.def_file, args.lef) if args.def_file else []
    lines = []
    failed, stood = judge(violations, boxes, lines)
    lines.append(f"antenna-strict {args.gds}: {len(violations)} violations reported on "
                 f"{failed + stood} gates, {stood} gates within {STAND_FACTOR:g} times the limit, {failed} over it")
    lines.append("antenna-strict: " + ("FAIL" if failed else "PASS"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.log:
        with open(args.log, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


def self_test(args):
    """A gate under a Metal1 plate of 266 times its area must fail the check,
    and one of 150 times must not be reported."""
    import klayout.db as kdb
    os.makedirs(args.work, exist_ok=True)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, datatype, x0, y0, x1, y1):
        top.shapes(layout.layer(layer, datatype)).insert(kdb.DBox(x0, y0, x1, y1))

    def gate(x, ratio):
        # Gate 0.2 x 1.0 um where GatPoly crosses Activ, contacted on poly
        # beyond the active area, under a square Metal1 plate.
        box(1, 0, x, 0.0, x + 2.0, 1.0)
        box(5, 0, x + 0.9, -0.5, x + 1.1, 3.0)
        box(6, 0, x + 0.92, 2.6, x + 1.08, 2.76)
        side = (0.2 * ratio) ** 0.5
        box(8, 0, x + 1.0 - side / 2, 2.68 - side / 2, x + 1.0 + side / 2, 2.68 + side / 2)

    gate(0.0, 266.0)
    gate(40.0, 150.0)
    gds = os.path.join(args.work, "antenna_self_test.gds")
    layout.write(gds)
    args.gds, args.top, args.def_file, args.log = gds, "TOP", None, None
    status = check(args)
    report = read_report(os.path.join(args.work, "antenna_strict.lyrdb"))
    metal1 = [v for v in report if v[0].endswith("Metal1") and v[2] is not None]
    if status == 0:
        print("self-test FAIL: a gate at a ratio of 266 passed")
        return 1
    if not any(abs(v[2] - 266.0) < 3.0 for v in metal1):
        print("self-test FAIL: the report has no Metal1 ratio near 266")
        return 1
    if any(abs(v[2] - 150.0) < 3.0 for v in metal1):
        print("self-test FAIL: a gate at a ratio of 150 was reported")
        return 1
    print("self-test PASS: the gate at 266 fails the check, the gate at 150 is not reported")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--top", default="haiphong_aoi")
    parser.add_argument("--work", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--kit-decks", default=KIT_DECKS)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--log")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return self_test(args)
        if not args.gds:
            raise Failure("no --gds given")
        return check(args)
    except (Failure, OSError) as error:
        print(f"antenna-strict: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
