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

![Placed layout, run R02](runs/pictures/r02_place_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst). Implementation runs are
recorded in [runs/](runs/runs.rst).

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete at full size, and the flow runs through placement.
The whole sign-off (clock tree, routing, GDS, every check in both modes) has
not been run yet. Open items stand in [signoff/pending](signoff/pending).

The targets are given in the following table against the measured results.
"R02" is the placement run of commit 4d105b2 ([runs/r02_placement.rst](runs/r02_placement.rst));
"CI" is `make ci` at the commit named.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at 115 MHz, slow corner, OCV 5% | WNS >= 0 (placement: >= -0.43 ns) | -1.441 ns placed | R02, 4d105b2 | open |
| Setup with wire capacitance +12% | WNS >= 0 | -1.861 ns placed | R02, 4d105b2 | open |
| Setup, fast corner | WNS >= 0 | +3.176 ns placed | R02, 4d105b2 | met at placement |
| Hold, fast corner | WNS >= 0 | 145 endpoints, about 417 buffers estimated | R02, 4d105b2 | not measured after a clock tree |
| Tile interval, worst-case tiles | <= 3,600 cycles | 3,119 cycles (`FIGURE tile_cycles`) | bench workload, 4d105b2 | met |
| Grow loop, cross-lane check | <= 7 cycles, 1 cycle | RTL assertions hold in every bench run | bench, 4d105b2 | met in simulation |
| Cells | about 31,000 (size ceiling 93,000) | 139,677 logic cells at LANES 4 | R02, 4d105b2 | open |
| Starting utilization, outline | 53%, 1.3:1 | 53.0%, 2930.9 x 2252.9 um core | R02, 4d105b2 | met |
| Scan chains | <= 700 flops | 601 flops, 32 chains | R02, 4d105b2 | met |
| Insertion delay, skew | <= 3.0 ns, <= 0.6 ns | not measured (no clock tree yet) | | open |
| Static IR drop | <= 3% per rail | not measured | | open |
| Bench, mutants | 85% of 30, 70% of 20 control | 27 of 30, 13 of 20 control | CI, a788e8b | control open |
| Port budgets, both modes | limits file | `signoff --early` sdc, constrained, exceptions pass | CI, a788e8b | met before routing |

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

## Open items

The main open items, with their figures in [runs/](runs/runs.rst) and
[signoff/pending](signoff/pending), are the following:

- Setup at the slow corner misses by 1.441 ns after placement (R02). Every
  worst path lies on the cross-lane loop between the lanes and the claim
  arbiter.
- The block synthesizes to 139,677 logic cells at four lanes, over the
  planned 31,000 and the specification's size ceiling of 93,000.
- 13 of 20 control mutants are caught, against a bar of 14.
- A transfer that the AHB fabric starts in the first three `hclk` edges
  after `hresetn` rises is not seen. The interface specification makes it a
  rule for the fabric.
- The clock tree, routing, GDS and the whole sign-off in both modes have not
  been run, nor the scan flush, four-state reset simulation, coverage and
  gate-level checks.
