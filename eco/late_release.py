#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# late_release.py    Late kit release views derived from the kit
# ----------------------------------------------------------------------------
"""Usage:

    python3 eco/late_release.py write OUT
    python3 eco/late_release.py check OUT
    python3 eco/late_release.py self-test WORK

write derives the late release from the installed kit into OUT:
banned_cells.txt, layer_rc.tcl (the flow's layer RC for wire estimates)
and IHP_rcx_patterns.rules (the extraction rules that sign-off reads).
check compares those files with the kit's and fails on any difference
other than the release's. self-test writes a good set and damaged sets,
and fails unless the check passes the first and fails every other."""

import math
import os
import re
import shutil
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")

KIT_LIBERTY = [os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib", f"sg13g2_stdcell_{corner}.lib")
               for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")]
KIT_RULES = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules")
KIT_LAYER_RC = os.path.join(PLATFORM, "setRC.tcl")
KIT_TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")

# Sign-off applies its corner spread to extraction rules of this file name
# only, so the derived rules keep it.
RULES_NAME = "IHP_rcx_patterns.rules"
BANNED_NAME = "banned_cells.txt"
LAYER_RC_NAME = "layer_rc.tcl"

# ---- Release ----------------------------------------------------------------

# Wire capacitance factor by layer, resistance unchanged
FACTORS = {
    "Metal1": 1.12,
    "Metal2": 1.12,
    "Metal3": 1.12,
    "Metal4": 1.12,
    "Metal5": 1.12,
    "TopMetal1": 1.06,
    "TopMetal2": 1.06,
}
# Layer order of the extraction rules (Metal 1 to Metal 7)
RULE_LAYERS = list(FACTORS)
# The flow's averaged signal and clock wires run on Metal2 to Metal5.
WIRE_FACTOR = 1.12
# The release bans every non-inverting single-input cell at the lowest drive.
BANNED_DRIVE = 1

TOLERANCE = 1e-4


class Failure(Exception):
    pass


# ---- Liberty ----------------------------------------------------------------

def groups(text, kind):
    """(name, body) of each top-level group of this kind in text."""
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^\s\")]*)\"?\s*\)\s*\{", text):
        depth, at = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, at)
            if brace is None:
                raise Failure(f"unbalanced braces in the {kind} group {match[1]}")
            depth += 1 if brace[0] == "{" else -1
            at = brace.end()
        found.append((match[1], text[match.end():at - 1], match.start()))
    # Nested groups of the same kind would be found twice: keep the outer ones.
    outer, end = [], -1
    for name, body, start in found:
        if start > end:
            outer.append((name, body))
            end = start + len(body)
    return outer


def attribute(body, name):
    match = re.search(r"^\s*" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match[1].strip() if match else None


def buffer_cells(path):
    """{cell: output max_capacitance} of every non-inverting single-input cell."""
    with open(path) as handle:
        text = handle.read()
    cells = groups(text, "cell")
    if not cells:
        raise Failure(f"{path}: no cell group")
    found = {}
    for cell, body in cells:
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            continue
        pins = groups(body, "pin")
        inputs = [pin for pin, pin_body in pins if attribute(pin_body, "direction") == "input"]
        outputs = [(pin, pin_body) for pin, pin_body in pins if attribute(pin_body, "direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        output = outputs[0][1]
        function = (attribute(output, "function") or "").replace("(", "").replace(")", "").strip()
        if function != inputs[0] or attribute(output, "three_state") is not None:
            continue
        load = attribute(output, "max_capacitance")
        if load is None:
            raise Failure(f"{path}: {cell} has no max_capacitance on its output")
        found[cell] = float(load)
    if not found:
        raise Failure(f"{path}: no non-inverting single-input cell found")
    return found


def banned_cells(paths=KIT_LIBERTY):
    """The release's banned cells, the same from every corner's Liberty.

    A cell's drive is its output's load limit over the smallest among these
    cells, and must equal the drive that ends the kit's cell name."""
    lists = []
    for path in paths:
        cells = buffer_cells(path)
        unit = min(cells.values())
        banned = []
        for cell, load in sorted(cells.items()):
            drive = load / unit
            named = re.search(r"_(\d+)$", cell)
            if not named or not math.isclose(drive, int(named[1]), rel_tol=TOLERANCE):
                raise Failure(f"{path}: {cell} has a drive of {drive:g} by its load limit, unlike its name")
            if int(named[1]) == BANNED_DRIVE:
                banned.append(cell)
        lists.append(banned)
    if not lists[0]:
        raise Failure("no cell of the kit falls under the release's ban")
    for path, banned in zip(paths[1:], lists[1:]):
        if banned != lists[0]:
            raise Failure(f"{path} gives {banned}, {paths[0]} gives {lists[0]}")
    return lists[0]


# ---- Layer RC ---------------------------------------------------------------

def thick_metals(path=KIT_TECH_LEF):
    """{layer: (kohm/um, pF/um)} of the thick metals, from the technology LEF."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for layer in ("TopMetal1", "TopMetal2"):
        match = re.search(r"^LAYER " + layer + r"\s*$(.*?)^END " + layer, text, re.M | re.S)
        if not match:
            raise Failure(f"{path}: no layer {layer}")
        values = {}
        for key, pattern in (("width", r"^\s*WIDTH\s+([\d.eE+-]+)\s*;"),
                             ("sheet", r"RESISTANCE RPERSQ\s+([\d.eE+-]+)"),
                             ("area", r"CAPACITANCE\s+CPERSQDIST\s+([\d.eE+-]+)"),
                             ("edge", r"EDGECAPACITANCE\s+([\d.eE+-]+)")):
            value = re.search(pattern, match[1], re.M)
            if not value:
                raise Failure(f"{path}: layer {layer} has no {key}")
            values[key] = float(value[1])
        found[layer] = (values["sheet"] / values["width"] / 1000.0,
                        values["area"] * values["width"] + 2.0 * values["edge"])
    return found


RC_LINE = re.compile(r"^set_(layer|wire)_rc\s+(-layer \S+|-via \S+|-signal|-clock)"
                     r"\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?\s*$")


def read_layer_rc(path):
    """{target: (resistance, capacitance or None)} of a set_layer_rc file."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = RC_LINE.match(line)
            if not match:
                raise Failure(f"{path}:{number}: cannot read '{line}'")
            target = match[2].split()[-1]
            found[target] = (float(match[3]), float(match[4]) if match[4] else None)
    if not found:
        raise Failure(f"{path}: no set_layer_rc line")
    return found


def layer_rc_text(factors):
    kit = read_layer_rc(KIT_LAYER_RC)
    lines = ["# Late kit release: layer RC for the flow's wire estimates", ""]
    for target, (resistance, capacitance) in kit.items():
        if capacitance is None:
            lines.append(f"set_layer_rc -via {target} -resistance {resistance:.6g}")
        elif target in ("-signal", "-clock"):
            lines.append(f"set_wire_rc {target} -resistance {resistance:.6g} -capacitance {capacitance * WIRE_FACTOR:.6g}")
        elif target in factors:
            lines.append(f"set_layer_rc -layer {target} -resistance {resistance:.6g} -capacitance {capacitance * factors[target]:.6g}")
        else:
            raise Failure(f"{KIT_LAYER_RC}: layer {target} has no factor in the release")
    for layer, (resistance, capacitance) in thick_metals().items():
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6g} -capacitance {capacitance * factors[layer]:.6g}")
    return "\n".join(lines) + "\n"


# ---- Extraction rules ---------------------------------------------------------

NUMBERS = re.compile(r"^\s*(-?[\d.]+(?:[eE][+-]?\d+)?\s+){3}-?[\d.]+(?:[eE][+-]?\d+)?\s*$")
TABLE = re.compile(r"^Metal (\d+) (\w+)")
CAPACITANCE_TABLES = {"OVER", "UNDER", "DIAGUNDER", "OVERUNDER"}


def rule_rows(path):
    """[(layer or None, line)] of an OpenRCX rules file. A row of a
    capacitance table is distance, coupling, fringe and resistance, and
    belongs to the layer of the last 'Metal N' line above it. RESOVER tables
    hold resistance alone, by two spacings, and their rows get no layer."""
    rows, layer = [], None
    with open(path) as handle:
        for line in handle.read().splitlines():
            table = TABLE.match(line)
            if table:
                index = int(table[1]) - 1
                if not 0 <= index < len(RULE_LAYERS):
                    raise Failure(f"{path}: table of Metal {table[1]}, beyond the {len(RULE_LAYERS)} layers known")
                if table[2] not in CAPACITANCE_TABLES | {"RESOVER"}:
                    raise Failure(f"{path}: unknown table kind in '{line}'")
                layer = RULE_LAYERS[index] if table[2] in CAPACITANCE_TABLES else None
            rows.append((layer if layer and NUMBERS.match(line) else None, line))
    if not any(layer for layer, _ in rows):
        raise Failure(f"{path}: no capacitance table row")
    return rows


def rules_text(factors):
    lines = []
    for layer, line in rule_rows(KIT_RULES):
        if layer is None:
            lines.append(line)
            continue
        distance, coupling, fringe, resistance = line.split()
        lines.append(" ".join([distance, f"{float(coupling) * factors[layer]:.6g}",
                               f"{float(fringe) * factors[layer]:.6g}", resistance]))
    return "\n".join(lines) + "\n"


# ---- Write --------------------------------------------------------------------

def write(out, factors=FACTORS, banned=None):
    os.makedirs(out, exist_ok=True)
    banned = banned_cells() if banned is None else banned
    with open(os.path.join(out, BANNED_NAME), "w") as handle:
        handle.write("\n".join(banned) + "\n")
    with open(os.path.join(out, LAYER_RC_NAME), "w") as handle:
        handle.write(layer_rc_text(factors))
    with open(os.path.join(out, RULES_NAME), "w") as handle:
        handle.write(rules_text(factors))
    print(f"late release written to {out}: {len(banned)} banned cells ({' '.join(banned)}), "
          f"layer RC and extraction rules")


# ---- Check --------------------------------------------------------------------

def ratio(derived, kit):
    if kit == 0:
        return None if derived == 0 else math.inf
    return derived / kit


def check(out):
    """Misses of the derived files against the kit's, one line each."""
    misses = []
    seen = {layer: [] for layer in FACTORS}
    off = {}

    def judge(path, layer, derived, kit, factor):
        value = ratio(derived, kit)
        if value is None:
            return
        seen.setdefault(layer, []).append(value)
        counts = off.setdefault((path, layer, factor), [0, []])
        counts[0] += 1
        if not math.isclose(value, factor, rel_tol=TOLERANCE):
            counts[1].append(value)

    # Banned cells
    path = os.path.join(out, BANNED_NAME)
    with open(path) as handle:
        listed = [line.strip() for line in handle if line.strip()]
    expected = banned_cells()
    if listed != expected:
        misses.append(f"{path}: lists {listed}, the kit's Liberty gives {expected}")

    # Layer RC
    path = os.path.join(out, LAYER_RC_NAME)
    derived = read_layer_rc(path)
    kit = read_layer_rc(KIT_LAYER_RC) | {layer: rc for layer, rc in thick_metals().items()}
    for target in sorted(kit.keys() | derived.keys()):
        if target not in derived or target not in kit:
            misses.append(f"{path}: {target} is {'missing' if target not in derived else 'not in the kit'}")
            continue
        (resistance, capacitance), (kit_resistance, kit_capacitance) = derived[target], kit[target]
        if not math.isclose(resistance, kit_resistance, rel_tol=TOLERANCE):
            misses.append(f"{path}: {target} resistance {resistance:g}, the kit's {kit_resistance:g}")
        if (capacitance is None) != (kit_capacitance is None):
            misses.append(f"{path}: {target} capacitance given on one side only")
        elif capacitance is not None:
            factor = WIRE_FACTOR if target in ("-signal", "-clock") else FACTORS[target]
            judge(path, target if target in FACTORS else f"{target.lstrip('-')} wire", capacitance, kit_capacitance, factor)

    # Extraction rules
    path = os.path.join(out, RULES_NAME)
    derived, kit = rule_rows(path), rule_rows(KIT_RULES)
    if len(derived) != len(kit):
        misses.append(f"{path}: {len(derived)} lines, the kit's {len(kit)}")
    for number, ((layer, line), (kit_layer, kit_line)) in enumerate(zip(derived, kit), 1):
        if layer != kit_layer or (layer is None and line != kit_line):
            misses.append(f"{path}:{number}: '{line}', the kit's '{kit_line}'")
            continue
        if layer is None:
            continue
        values, kit_values = [float(word) for word in line.split()], [float(word) for word in kit_line.split()]
        for index, name in ((0, "distance"), (3, "resistance")):
            if not math.isclose(values[index], kit_values[index], rel_tol=TOLERANCE, abs_tol=1e-12):
                misses.append(f"{path}:{number}: {layer} {name} {values[index]:g}, the kit's {kit_values[index]:g}")
        for index in (1, 2):
            judge(path, layer, values[index], kit_values[index], FACTORS[layer])

    for (path, layer, factor), (count, wrong) in off.items():
        if wrong:
            misses.append(f"{path}: {layer} capacitance scaled by {min(wrong):.5f} to {max(wrong):.5f} "
                          f"on {len(wrong)} of {count} values, not {factor}")
    for layer, values in seen.items():
        if not values:
            misses.append(f"no capacitance of {layer} was compared")
        else:
            print(f"{layer:12s} capacitance x {min(values):.5f} to {max(values):.5f} over {len(values)} values")
    return misses


def run_check(out):
    for name in (BANNED_NAME, LAYER_RC_NAME, RULES_NAME):
        if not os.path.isfile(os.path.join(out, name)):
            raise Failure(f"missing {os.path.join(out, name)}; run make eco-rules first")
    misses = check(out)
    for miss in misses[:40]:
        print(f"MISS {miss}")
    if len(misses) > 40:
        print(f"... {len(misses) - 40} more")
    return not misses


# ---- Self-test ------------------------------------------------------------------

def self_test(work):
    shutil.rmtree(work, ignore_errors=True)
    good = os.path.join(work, "good")
    write(good)
    if not run_check(good):
        raise Failure("the check fails the generator's own output")
    damaged = {
        "metal3_factor": dict(FACTORS, Metal3=1.10),
        "topmetal2_factor": dict(FACTORS, TopMetal2=1.12),
        "unscaled": dict.fromkeys(FACTORS, 1.0),
    }
    caught = []
    for name, factors in damaged.items():
        folder = os.path.join(work, name)
        write(folder, factors)
        if run_check(folder):
            print(f"self-test: {name} was not caught")
        else:
            caught.append(name)
    folder = os.path.join(work, "banned_list")
    write(folder, banned=banned_cells()[1:])
    if run_check(folder):
        print("self-test: a short banned list was not caught")
    else:
        caught.append("banned_list")
    if len(caught) != len(damaged) + 1:
        raise Failure(f"only {', '.join(caught) or 'none'} of the damaged sets failed the check")
    print(f"self-test: every damaged set failed the check ({', '.join(caught)})")


def main(argv):
    if len(argv) != 3 or argv[1] not in ("write", "check", "self-test"):
        print(__doc__)
        return 2
    try:
        if argv[1] == "write":
            write(argv[2])
        elif argv[1] == "check":
            if not run_check(argv[2]):
                print("LATE RELEASE FAIL: the derived files differ from the kit's other than by the release")
                return 1
            print("LATE RELEASE PASS")
        else:
            self_test(argv[2])
            print("LATE RELEASE SELF-TEST PASS")
    except (Failure, OSError, ValueError) as error:
        print(f"LATE RELEASE FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
