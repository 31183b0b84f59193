#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset_macro.py    rst_n paths into the descriptor macro's inputs
# ----------------------------------------------------------------------------
"""Usage:

    python3 scripts/check_reset_macro.py [--work DIR]
    python3 scripts/check_reset_macro.py --self-test [--work DIR]

Yosys reads the RTL of design.json (read_slang, proc, flatten) in
functional mode, with test_mode tied to 0. A bit is tainted when rst_n
reaches it through combinational logic, or through the asynchronous reset or
load of a flop. The check fails when a tainted bit drives A_MEN, A_WEN,
A_ADDR, A_DIN or A_BM of the descriptor macro, because rst_n can then move
those pins between clk edges while the macro samples them. A flop without
an asynchronous reset stops the taint, so a flop that rst_n clears only at a
clk edge is clean, and so is one cleared by a reset that two clk flops sample
from rst_n.

The self-test runs the check on five small designs and fails unless the
three with the hazard fail and the two without it pass."""

import argparse
import collections
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PINS = ("A_MEN", "A_WEN", "A_ADDR", "A_DIN", "A_BM")
RESET = "rst_n"
TEST_MODE = "test_mode"
SHOWN_SOURCES = 6

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Flops, with the ports that act without a clock edge
FLOPS = {
    "$dff": (), "$dffe": (), "$sdff": (), "$sdffe": (), "$sdffce": (), "$ff": (),
    "$adff": ("ARST",), "$adffe": ("ARST",),
    "$aldff": ("ALOAD", "AD"), "$aldffe": ("ALOAD", "AD"),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
}

# Cells whose output bit i depends on input bit i and the select only
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux", "$pmux"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Yosys netlist
# ----------------------------------------------------------------------------

def liberty_files():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lib"
    files = [platform / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    macros = json.loads((REPOSITORY / "design.json").read_text())["macros"]
    for macro in macros:
        name = f"{macro}_typ_1p20V_25C.lib"
        found = [path for path in (pdk / "sg13g2_sram" / "lib" / name, platform / name) if path.exists()]
        if not found:
            raise CheckError(f"no Liberty file for {macro}")
        files.append(found[0])
    for path in files:
        if not path.exists():
            raise CheckError(f"missing {path}")
    return files


def read_netlist(top, sources, work):
    if shutil.which("yosys") is None:
        raise CheckError("yosys not found")
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / f"{top}.json"
    if netlist.exists():
        netlist.unlink()
    script = ["plugin -i slang"]
    script += [f"read_liberty -lib {path}" for path in liberty_files()]
    script += [
        f"read_slang --top {top} " + " ".join(str(path) for path in sources),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
    ]
    # The macro wrappers hold every enable off in test mode, and the reset
    # synchronizers then pass rst_n straight through for scan, so the check
    # judges functional mode alone.
    script += [
        f"select -assert-count 1 {top}/i:{TEST_MODE}",
        f"delete -input {top}/{TEST_MODE}",
        f"cd {top}",
        f"connect -set {TEST_MODE} 1'b0",
        "cd ..",
        "opt_clean",
        "opt_expr",
        "opt_clean",
        f"write_json {netlist}",
    ]
    (work / f"{top}.ys").write_text("\n".join(script) + "\n")
    log = work / f"{top}.yosys.log"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", str(work / f"{top}.ys")], cwd=REPOSITORY,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0 or not netlist.exists():
        raise CheckError(f"yosys failed on {top}, see {log}")
    try:
        design = json.loads(netlist.read_text())
        return design["modules"][top]
    except (ValueError, KeyError) as error:
        raise CheckError(f"cannot read {netlist}: {error}")


# ----------------------------------------------------------------------------
# Paths from rst_n
# ----------------------------------------------------------------------------

def is_bit(value):
    return isinstance(value, int)


def cell_arcs(cell):
    """(input bits, output bits) pairs of the combinational paths of a cell."""
    kind = cell["type"]
    ports = cell["connections"]
    directions = cell.get("port_directions", {})
    inputs = [port for port in ports if directions.get(port) == "input"]
    outputs = [port for port in ports if directions.get(port) == "output"]
    if kind in FLOPS:
        control = [bit for port in FLOPS[kind] for bit in ports[port]]
        return [(control, ports["Q"])]
    if kind.startswith("RM_IHPSG13"):
        return []
    if kind == "$memrd_v2":
        if cell["parameters"].get("CLK_ENABLE", "0").strip("0"):
            return [(ports["ARST"], ports["DATA"])]
        return [(ports["ADDR"] + ports["EN"], ports["DATA"])]
    if kind in ("$memwr_v2", "$check", "$print", "$assert", "$assume", "$cover"):
        return []
    width = len(ports.get("Y", []))
    matched = all(len(ports[port]) % width == 0 for port in inputs if port != "S") if width else False
    if kind in BITWISE and matched:
        select = ports.get("S", []) if kind != "$bwmux" else []
        arcs = []
        for index in range(width):
            sources = list(select)
            for port in inputs:
                if port == "S":
                    if kind == "$bwmux":
                        sources.append(ports["S"][index])
                    continue
                bits = ports[port]
                sources += [bits[position] for position in range(index, len(bits), width)]
            arcs.append((sources, [ports["Y"][index]]))
        return arcs
    return [([bit for port in inputs for bit in ports[port]], [bit for port in outputs for bit in ports[port]])]


def taint(module):
    consumers = collections.defaultdict(list)
    driver = {}
    arcs = []
    for name, cell in module["cells"].items():
        for sources, targets in cell_arcs(cell):
            arc = len(arcs)
            arcs.append((name, [bit for bit in sources if is_bit(bit)], [bit for bit in targets if is_bit(bit)]))
            for bit in arcs[arc][1]:
                consumers[bit].append(arc)
            for bit in arcs[arc][2]:
                driver[bit] = arc

    port = module["ports"].get(RESET)
    if port is None or port["direction"] != "input":
        raise CheckError(f"no input {RESET} on the top")
    tainted = set(bit for bit in port["bits"] if is_bit(bit))
    queue = collections.deque(tainted)
    while queue:
        bit = queue.popleft()
        for arc in consumers[bit]:
            for target in arcs[arc][2]:
                if target not in tainted:
                    tainted.add(target)
                    queue.append(target)
    return tainted, driver, arcs


def sources_of(bit, tainted, driver, arcs, module):
    """The flops and ports at which a tainted bit's path starts."""
    found = set()
    seen = {bit}
    queue = collections.deque([bit])
    reset_bits = set(module["ports"][RESET]["bits"])
    while queue:
        current = queue.popleft()
        if current in reset_bits:
            found.add(RESET)
            continue
        arc = driver.get(current)
        if arc is None:
            continue
        name, inputs, _ = arcs[arc]
        if module["cells"][name]["type"] in FLOPS:
            found.add(current)
            continue
        for source in inputs:
            if source in tainted and source not in seen:
                seen.add(source)
                queue.append(source)
    return found


def name_index(module):
    names = {}
    for name, net in module["netnames"].items():
        rank = (net["hide_name"], len(name))
        for index, bit in enumerate(net["bits"]):
            if is_bit(bit) and (bit not in names or rank < names[bit][0]):
                names[bit] = (rank, name)
    return {bit: label for bit, (_, label) in names.items()}


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(top, sources, work):
    module = read_netlist(top, sources, work)
    macros = [(name, cell) for name, cell in module["cells"].items() if cell["type"] == MACRO]
    if len(macros) != 1:
        raise CheckError(f"{len(macros)} instances of {MACRO} in {top}, expected 1")
    instance, macro = macros[0]
    for pin in PINS:
        if pin not in macro["connections"]:
            raise CheckError(f"{instance} has no pin {pin}")

    tainted, driver, arcs = taint(module)
    names = None
    failures = []
    for pin in PINS:
        bits = macro["connections"][pin]
        hit = [index for index, bit in enumerate(bits) if is_bit(bit) and bit in tainted]
        if not hit:
            continue
        names = names or name_index(module)
        found = set()
        for index in hit:
            found |= sources_of(bits[index], tainted, driver, arcs, module)
        starts = collections.Counter(names.get(source, f"bit {source}") if is_bit(source) else source
                                     for source in found)
        shown = [f"{name} ({count} bits)" if count > 1 else name for name, count in sorted(starts.items())]
        more = f" and {len(shown) - SHOWN_SOURCES} more" if len(shown) > SHOWN_SOURCES else ""
        shown = shown[:SHOWN_SOURCES]
        failures.append(f"{instance}.{pin}: {len(hit)} of {len(bits)} bits follow {RESET} between clk edges, "
                        f"from {', '.join(shown)}{more}")
    return instance, failures


def design_sources():
    files = json.loads((REPOSITORY / "design.json").read_text())["files"]
    return [REPOSITORY / path for path in files]


# ----------------------------------------------------------------------------
# Self-test designs
# ----------------------------------------------------------------------------

SELF_TEST_SOURCE = """\
module self_test_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [7:0]  address,
  input  logic [31:0] data,
  output logic [31:0] rdata,
  output logic        domain_reset_n
);
  logic meta;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {meta, domain_reset_n} <= 2'b00;
    else        {meta, domain_reset_n} <= {1'b1, meta};
endmodule

module self_test_macro (
  input  logic        clk,
  input  logic        enable,
  input  logic [7:0]  address,
  input  logic [31:0] data,
  output logic [31:0] rdata
);
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk), .A_MEN(enable), .A_WEN(enable), .A_REN(1'b0), .A_ADDR(address), .A_DIN(data),
    .A_DLY(1'b1), .A_DOUT(rdata), .A_BM({32{1'b1}}), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR('0), .A_BIST_DIN('0),
    .A_BIST_BM('0));
endmodule

// request and address registers cleared by the domain's asynchronous reset
module self_test_async (
  input  logic clk, input logic rst_n, input logic test_mode, input logic request,
  input  logic [7:0] address, input logic [31:0] data, output logic [31:0] rdata);
  logic       reset_n;
  logic       request_q;
  logic [7:0] address_q;
  self_test_port u_port (.clk, .rst_n, .request, .address, .data, .rdata(), .domain_reset_n(reset_n));
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) {request_q, address_q} <= '0;
    else          {request_q, address_q} <= {request, address};
  self_test_macro u_macro (.clk, .enable(request_q), .address(address_q), .data, .rdata);
endmodule

// enable gated by rst_n itself
module self_test_gate (
  input  logic clk, input logic rst_n, input logic test_mode, input logic request,
  input  logic [7:0] address, input logic [31:0] data, output logic [31:0] rdata);
  logic       request_q;
  logic [7:0] address_q;
  always_ff @(posedge clk) {request_q, address_q} <= {request, address};
  self_test_macro u_macro (.clk, .enable(request_q & rst_n), .address(address_q), .data, .rdata);
endmodule

// the same registers cleared at a clk edge by the synchronized reset
module self_test_clean (
  input  logic clk, input logic rst_n, input logic test_mode, input logic request,
  input  logic [7:0] address, input logic [31:0] data, output logic [31:0] rdata);
  logic       reset_n;
  logic       request_q;
  logic [7:0] address_q;
  self_test_port u_port (.clk, .rst_n, .request, .address, .data, .rdata(), .domain_reset_n(reset_n));
  always_ff @(posedge clk)
    if (!reset_n) {request_q, address_q} <= '0;
    else          {request_q, address_q} <= {request, address};
  self_test_macro u_macro (.clk, .enable(request_q), .address(address_q), .data, .rdata);
endmodule

// registers cleared asynchronously by a sampled reset that is released with
// the domain's reset through an OR, so a second fall soon after a release
// passes straight through
module self_test_release (
  input  logic clk, input logic rst_n, input logic test_mode, input logic request,
  input  logic [7:0] address, input logic [31:0] data, output logic [31:0] rdata);
  logic       reset_n;
  logic       meta;
  logic       held;
  logic       sampled_n;
  logic       request_q;
  logic [7:0] address_q;
  self_test_port u_port (.clk, .rst_n, .request, .address, .data, .rdata(), .domain_reset_n(reset_n));
  always_ff @(posedge clk) {meta, held} <= {reset_n, meta};
  assign sampled_n = test_mode ? reset_n : (held | reset_n);
  always_ff @(posedge clk or negedge sampled_n)
    if (!sampled_n) {request_q, address_q} <= '0;
    else            {request_q, address_q} <= {request, address};
  self_test_macro u_macro (.clk, .enable(request_q), .address(address_q), .data, .rdata);
endmodule

// the same registers on a reset that two flops sample in both directions,
// with the scan bypass of test mode
module self_test_sampled (
  input  logic clk, input logic rst_n, input logic test_mode, input logic request,
  input  logic [7:0] address, input logic [31:0] data, output logic [31:0] rdata);
  logic       reset_n;
  logic       meta;
  logic       held;
  logic       sampled_n;
  logic       request_q;
  logic [7:0] address_q;
  self_test_port u_port (.clk, .rst_n, .request, .address, .data, .rdata(), .domain_reset_n(reset_n));
  always_ff @(posedge clk) {meta, held} <= {reset_n, meta};
  assign sampled_n = test_mode ? reset_n : held;
  always_ff @(posedge clk or negedge sampled_n)
    if (!sampled_n) {request_q, address_q} <= '0;
    else            {request_q, address_q} <= {request, address};
  self_test_macro u_macro (.clk, .enable(request_q), .address(address_q), .data, .rdata);
endmodule
"""


def self_test(work):
    work.mkdir(parents=True, exist_ok=True)
    source = work / "self_test.sv"
    source.write_text(SELF_TEST_SOURCE)
    wrong = []
    designs = (("self_test_async", True), ("self_test_gate", True), ("self_test_release", True),
               ("self_test_clean", False), ("self_test_sampled", False))
    for top, hazard in designs:
        _, failures = check(top, [source], work)
        print(f"{top}: {'fails' if failures else 'passes'}")
        for line in failures:
            print(f"  {line}")
        if bool(failures) != hazard:
            wrong.append(top)
    if wrong:
        print(f"FAIL: self-test designs judged wrongly: {', '.join(wrong)}")
        return 1
    print("PASS: the three hazards failed and the two clean designs passed")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(arguments):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--work", type=Path, default=REPOSITORY / "build" / "checks" / "reset_macro")
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args(arguments)
    try:
        if options.self_test:
            return self_test(options.work)
        top = json.loads((REPOSITORY / "design.json").read_text())["top"]
        instance, failures = check(top, design_sources(), options.work)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    for line in failures:
        print(f"FAIL: {line}")
    if failures:
        return 1
    print(f"PASS: no path from {RESET} to {instance} {', '.join(PINS)} without a clk edge")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
