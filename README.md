<!-- ----------------------------------------------------------------------------
README.md    Haiphong-AOI block overview and status
----------------------------------------------------------------------------- -->

# Haiphong-AOI

Haiphong-AOI is the component height and tombstone classifier of a 130 nm
post-reflow 3D AOI processor. It takes a height map one 64x64-pixel tile at a
time on a 64-bit AXI4-Stream, grows a region from each CAD seed of a
component's body and two pads in four parallel lanes, fits a plane to each
region in three reweighted least-squares passes, and writes one 32-bit verdict
per component on a second AXI4-Stream. Descriptors and thresholds load over a
32-bit AHB-Lite port. The block `haiphong_aoi` is one flat hard block on IHP
SG13G2 with ten SRAM macros, closed at 115 MHz (`clk`) with a 60 MHz AHB clock
(`hclk`) in functional and scan-shift modes.

![Placed layout, run R02](runs/pictures/r02_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst). Implementation runs are
recorded in [runs/](runs/runs.rst).

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete at full size, and the flow runs through placement.
The whole sign-off (clock tree, routing, GDS, every check in both modes) has
not been run yet. Open items stand in [signoff/pending](signoff/pending).

TARGETS_TABLE

## Test command

```
make ci
```

`make ci` runs `signoff run signoff/haiphong_aoi.toml --only
lock,design,bench,mutants`, the reference model's own tests, the flow
through global placement, `signoff run --early` on the placed database, and
the floorplan and scan check (`scripts/check_floorplan.py`, with its
self-test on damaged databases). `.ci/run` installs what these need and calls
it.

## Required tools

- `signoff` (the project's sign-off command, installed on the machine; only
  its SIGNOFF PASS counts as signed off)
- OpenROAD and OpenROAD-flow-scripts with the ihp-sg13g2 platform
  (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog
- the IHP SG13G2 kit under `$PDK_ROOT` (cells and SRAM macros)
- Python 3.11 with pytest (installed by `.ci/run`)

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `haiphong_aoi` |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model, port model, case generator |
| tests/cases/ | generated test inputs and expected verdicts |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | synthesis, floorplan, scan, grid and placement scripts |
| scripts/ | own checks (floorplan and scan targets) |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review |
| runs/ | run table and run records |
