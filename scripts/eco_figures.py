#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_figures.py    One page of the ECO database's figures against the frozen
#                   database's
# ----------------------------------------------------------------------------
"""Write the ECO figures page (reStructuredText) from two sign-off runs.

Inputs are the report.json of the frozen database's sign-off and of the
ECO database's, the clock reports (make clock-report) of each, and the
output of make eco-check. Each run is named on the command line, and the
page names the run beside every figure. A missing file, figure, check item
or report line stops the script with an error: no figure is left blank or
guessed.

    eco_figures.py --frozen-report F --eco-report E \
        --frozen-clock DIR --eco-clock DIR --eco-check LOG \
        --frozen-run "R31 ..." --eco-run "R33 ..." --output doc/eco_figures.rst
"""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


class FigureError(Exception):
    pass


def load_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise FigureError(f"{path}: {error}")
    for key in ("verdict", "figures", "checks"):
        if key not in report:
            raise FigureError(f"{path}: no '{key}'")
    return report


def figure(report, name, path):
    if name not in report["figures"]:
        raise FigureError(f"{path}: no figure {name}")
    return report["figures"][name]


def item(report, check, name, path):
    if check not in report["checks"]:
        raise FigureError(f"{path}: no check {check}")
    for entry in report["checks"][check].get("items", []):
        if entry["name"] == name:
            return entry
    raise FigureError(f"{path}: check {check} has no item {name}")


LIMIT_LINE = re.compile(r"^(\d+) pins over; worst (\S+) ([-0-9.e]+) (ns|fF) \(at most ([-0-9.e]+)\)")


def limit_item(report, kind, mode, corner, path):
    entry = item(report, "electrical", f"{kind}/{mode}/{corner}", path)
    match = LIMIT_LINE.match(entry["text"])
    if not match:
        raise FigureError(f"{path}: unparsed electrical line '{entry['text']}'")
    over, pin, value, unit, limit = match.groups()
    return int(over), pin, float(value), unit, float(limit)


CLOCK_LINE = re.compile(r"^\s+(insertion delay|skew)\s+([-0-9.]+) ns\s+limit\s+([-0-9.]+)\s+(pass|FAIL)")


def clock_figures(folder, corner):
    path = Path(folder) / f"{corner}.log"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise FigureError(f"{path}: {error}")
    found = {}
    clock = None
    for line in lines:
        header = re.match(r"^clock (\S+), corner (\S+)$", line)
        if header:
            clock = header.group(1)
            continue
        match = CLOCK_LINE.match(line)
        if match and clock == "clk":
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    for name in ("insertion delay", "skew"):
        if name not in found:
            raise FigureError(f"{path}: no {name} line for clock clk")
    return found


def eco_check_figures(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise FigureError(f"{path}: {error}")
    patterns = {
        "frozen": r"^standard cells, frozen\s+([\d,]+)",
        "eco": r"^standard cells, ECO\s+([\d,]+)",
        "added": r"^added\s+([\d,]+)",
        "removed": r"^removed\s+([\d,]+)",
        "resized": r"^resized\s+([\d,]+)",
        "moved": r"^moved\s+([\d,]+)",
        "changed": r"^changed\s+([\d,]+)\s+([0-9.]+)%",
        "banned": r"^banned instances\s+([\d,]+)",
        "macros": r"^macros, moved or changed\s+([\d,]+)",
    }
    found = {}
    for name, pattern in patterns.items():
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            raise FigureError(f"{path}: no line '{name}'")
        found[name] = match.groups()
    verdict = re.findall(r"^(PASS|FAIL)\b", text, re.MULTILINE)
    if not verdict:
        raise FigureError(f"{path}: no PASS or FAIL line")
    found["verdict"] = verdict[-1]
    return found


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def status(value_ok):
    return "met" if value_ok else "**missed**"


def build(args):
    frozen = load_report(args.frozen_report)
    eco = load_report(args.eco_report)
    reports = (("Frozen", frozen, args.frozen_report), ("ECO", eco, args.eco_report))
    out = []
    title = "ECO database against the frozen database"
    out += [title, "=" * len(title), ""]
    out += [
        ".. Generated by scripts/eco_figures.py from the two sign-off reports, the",
        "   clock reports and make eco-check. Do not edit by hand.",
        "",
        f"Frozen database: {args.frozen_run}. Sign-off verdict {frozen['verdict']}.",
        "",
        f"ECO database: {args.eco_run}. Sign-off verdict {eco['verdict']}.",
        "",
        "Timing, slew and load are sign-off's, on its extraction: the kit's rules",
        "for the frozen database, the late release's for the ECO database",
        "(specification section 8). Slack is the worst of each mode and corner.",
        "",
    ]

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            cells = [mode, corner]
            for _, report, path in reports:
                setup = figure(report, f"setup_slack_{mode}_{corner}_ns", path)
                hold = figure(report, f"hold_slack_{mode}_{corner}_ns", path)
                cells += [f"{setup:.3f}", f"{hold:.3f}"]
            rows.append(cells)
    out += ["Setup and hold slack (ns)", "-------------------------", ""]
    out += [table(["Mode", "Corner", "Frozen setup", "Frozen hold", "ECO setup", "ECO hold"], rows), ""]

    for _, report, path in reports:
        entry = item(report, "slack", "setup/func/slow_1p08V_125C", path)
        out += [f"- {'Frozen' if report is frozen else 'ECO'}, worst setup path: {entry['text']}"]
    out += [""]

    rows = []
    for kind, unit_name in (("slew", "Slew"), ("capacitance", "Load")):
        for mode in MODES:
            for corner in CORNERS:
                cells = [unit_name, mode, corner]
                for _, report, path in reports:
                    over, pin, value, unit, limit = limit_item(report, kind, mode, corner, path)
                    cells += [f"{value:g} {unit} / {limit:g}", str(over)]
                rows.append(cells)
    out += ["Slew and load (worst pin, limit, pins over)", "--------------------------------------------", ""]
    out += [table(["Limit", "Mode", "Corner", "Frozen worst / limit", "Over", "ECO worst / limit", "Over"], rows), ""]

    rows = []
    for corner in CORNERS:
        cells = [corner]
        for folder in (args.frozen_clock, args.eco_clock):
            found = clock_figures(folder, corner)
            insertion, insertion_limit, _ = found["insertion delay"]
            skew, skew_limit, _ = found["skew"]
            cells += [f"{insertion:.3f} / {insertion_limit:g}", f"{skew:.3f} / {skew_limit:g}"]
        rows.append(cells)
    heading = "Clock clk, insertion delay and skew (ns, limit)"
    out += [heading, "-" * len(heading), ""]
    out += [table(["Corner", "Frozen insertion", "Frozen skew", "ECO insertion", "ECO skew"], rows), ""]
    out += ["From make clock-report on each database with its sign-off's extraction",
            "(functional SDC), over the flops, the port registers and the SRAM clock pins.", ""]

    rows = []
    for label, name, fmt in (
        ("Placed cells", "placed_cells", "{:,.0f}"),
        ("Cell area (um2)", "cell_area_um2", "{:,.0f}"),
        ("Utilization (%)", "utilisation_pct", "{:.1f}"),
        ("Power, workload, typical corner (mW)", "power_mw", "{:.1f}"),
        ("Static IR drop (%)", "ir_drop_pct", "{:.3f}"),
        ("Static IR drop (mV)", "ir_drop_mv", "{:.2f}"),
        ("DRC violations", "drc_violations", "{:.0f}"),
        ("Router violations", "router_violations", "{:.0f}"),
    ):
        rows.append([label] + [fmt.format(figure(report, name, path)) for _, report, path in reports])
    for check in ("lvs", "drc", "antenna", "equiv", "gatesim"):
        cells = [f"Check {check}"]
        for _, report, path in reports:
            if check not in report["checks"]:
                raise FigureError(f"{path}: no check {check}")
            cells.append(report["checks"][check]["status"])
        rows.append(cells)
    out += ["Cells, area, power, IR drop, DRC and LVS", "----------------------------------------", ""]
    out += [table(["Figure", "Frozen", "ECO"], rows), ""]

    check = eco_check_figures(args.eco_check)
    out += ["Change against the frozen database (make eco-check)", "----------------------------------------------------", ""]
    rows = [
        ["Standard cells, frozen", check["frozen"][0]],
        ["Standard cells, ECO", check["eco"][0]],
        ["Added", check["added"][0]],
        ["Removed", check["removed"][0]],
        ["Resized", check["resized"][0]],
        ["Moved", check["moved"][0]],
        ["Changed (share, limit 8%)", f"{check['changed'][0]} ({check['changed'][1]}%)"],
        ["Banned instances", check["banned"][0]],
        ["Macros moved or changed", check["macros"][0]],
        ["eco-check verdict", check["verdict"]],
    ]
    out += [table(["Figure", "Value"], rows), ""]

    out += ["Failed and open checks", "----------------------", ""]
    for label, report, path in reports:
        statuses = {name: entry.get("status") for name, entry in report["checks"].items()}
        unknown = sorted({status for status in statuses.values()} - {"pass", "fail", "open", "n/a", "skip"})
        if unknown:
            raise FigureError(f"{path}: check status {', '.join(map(str, unknown))} not known")
        opened = [f"{name} ({status})" for name, status in statuses.items() if status in ("fail", "open")]
        out += [f"- {label}: {', '.join(opened) if opened else 'none'}"]
    out += [""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    for name in ("frozen-report", "eco-report", "frozen-clock", "eco-clock", "eco-check",
                 "frozen-run", "eco-run", "output"):
        parser.add_argument(f"--{name}", required=True)
    args = parser.parse_args()
    try:
        text = build(args)
    except FigureError as error:
        print(f"eco_figures FAIL: {error}", file=sys.stderr)
        return 1
    Path(args.output).write_text(text)
    print(f"eco_figures: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
