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

![Routed layout after the ECO stage, run R15](runs/pictures/r15_eco_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst). Implementation runs are
recorded in [runs/](runs/runs.rst).

## Status

The design is **not signed off**. Its RTL is frozen at commit e0dff8f
(specification section 7.5). `make signoff` rebuilds the block from a
clean checkout to GDS, runs the ECO stage, and runs the whole sign-off and
the own checks.

R12 ([runs/r12_full.rst](runs/r12_full.rst)) is that run from a clean
checkout of 42b46ae, before the ECO stage existed. It reached GDS, and its
whole sign-off, run again on its database with the kit's extra DRC rules
left out as at a release, ended with size, rtl, antenna, slack and
electrical open and every other check passing or not applicable. R15
([runs/r15_eco.rst](runs/r15_eco.rst)) is the ECO stage of 4b85dba on R12's
final database, judged by a whole sign-off run (`-D variant=eco
--record`, which wrote [runs/signoff.csv](runs/signoff.csv)) and the own
checks. It took the setup miss from -2.244 to -1.210 ns and hold from
-0.153 to -0.013 ns. R13 ([runs/r13_place_opt.rst](runs/r13_place_opt.rst))
adds setup repair at placement and meets the placed target. No whole pass
has yet run with the placement repair, the ECO stage's `scan_out` buffers
(d916d7b, 11604c1) and the synthesis change that clears the rtl check on the
synthesized netlist (a6dabf8).

Every miss stands in [signoff/pending](signoff/pending) with its figure.
"function" is `signoff run --only lock,design,bench,mutants,coverage` at
the commit named.

The targets are given in the following table against the measured results.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at 115 MHz, placement, slow corner, OCV 5% | WNS >= -0.43 ns | -0.084 ns with setup repair at placement (-0.657 ns without, R12) | R13, 6982245 | met |
| Setup at 115 MHz, slow corner, OCV 5% | WNS >= 0 | sign-off -1.210 ns, 304 endpoints, from a bitmap read register with 390 fF of load (R15, ECO stage on R12); -2.244 ns, 969 endpoints without it (R12) | R15, 4b85dba on R12 | open |
| Setup, typical and fast corners | WNS >= 0 | met at sign-off | R15, R12 | met |
| Setup with wire capacitance +12% | WNS >= 0 | -0.566 ns placed (R13); -1.502 ns final, functional mode (R15; R12 -1.719 ns) | R13, R15 | open |
| Hold, every corner and mode | WNS >= 0 | sign-off -0.013 ns slow, -0.010 ns fast at one SRAM data input, -0.001 ns in shift (R15); -0.153 ns without the ECO (R12) | R15, R12 | open |
| Tile interval, worst-case tiles | <= 3,600 cycles | 3,490 cycles (`FIGURE tile_cycles`, workload, budget and line-pad tiles) | function, 7e3a54b; bench in R12 | met |
| Grow loop, cross-lane check | <= 7 cycles, 1 cycle | RTL assertions hold in every bench run | function, 7e3a54b | met in simulation |
| Cells | about 31,000 (size ceiling 93,000) | 134,790 cells, buffers and ties aside | R15, R12 | open |
| Utilization, outline | 53% at the floorplan, 1.3:1 | 53.0% at the floorplan, 59.9% final; 2926.6 x 2252.9 um core | R15 | met |
| Scan chains | <= 700 flops, by location, flushed | 21 clk chains of 559 and 10 of 560 flops, 1 hclk chain of 151; every chain flushed on the final netlist | R15, R12 | met |
| Insertion delay, skew (clk) | <= 3.0 ns, <= 0.6 ns | slow 4.019 / 0.908 ns, typical 2.536 / 0.556 ns, fast 1.722 / 0.383 ns (extracted) | R15 | open at slow |
| Routing, antenna | no marker, no antenna net | routing passes; every connected SRAM pin reached by a wire, the 83 off every Metal2 track among them (`make macro-access`); 3 antenna nets after the ECO's round (R15), 20 without it (R12) | R15, R12 | open |
| Slew, load, fanout, port buffers | Liberty and SDC limits | fanout met; 33 slow slews, 56 loads, 5 typical slews and 13 fast loads at SRAM pins, 24 unbuffered scan_out ports | R15 | open |
| LVS, static IR drop | every pin and port on its net; <= 3% per rail | 13 of 13 items; 0.120% VDD, 0.088% VSS | R15, R12 | met |
| DRC | clean | main decks clean; the kit's extra rules left out, as at a release | R15, R12 | met |
| Final netlist against RTL | rtl check | 4 of 6 on the layouts (8,733 registers, 89 macro inputs), from one-hot recoding of two state machines; every item passes on the netlist of `synth -nofsm` (a6dabf8), not yet laid out | R15; a6dabf8 | open |
| Bench, mutants, coverage | 85% of 30, 70% of 20 control; 90% lines and branches | 28 of 30, 16 of 20 control; 99.94% lines, 99.54% branches | function, 7e3a54b; R12 | met |
| Gate-level bench | every run on both netlists | 24 of 24 | R15, R12 | met |
| Crossings, structure, equivalence | listed schemes; nothing unlisted; proof | pass | R15, R12 | met |
| Port budgets, clocks, exceptions, power, both modes | limits file | sdc, constrained, exceptions, clocks and power (91.97 mW) pass | R15 | met |
| Banned cells, buffers | none; ECO change share 8% | 0 banned instances; 31,346 buffers by Liberty function, 23,782 on signal nets (13.26%), 799 of them added by the post-route hold repair; the post-route repair changed 0.87% of the cells | R15 | met |
| Reset, bridge | no unknown control output; no false transfer | four-state reset simulation passes on the final netlist; bridge reset-race test passes in CI (147 of 147 runs); a level two edges behind its toggle, which 0.29 ns of reset skew in the layout rules out, gives 18 false outcomes in 243 runs (`make bridge-race-limit`, listed) | R15 | met |

## Surviving mutants

The function run of 7e3a54b kept the following mutants alive. The internal
bench (`make bench-internal`, tests/internal_tb.sv) checks the units' own
state and kills three of them, but the sign-off bench sees only the ports,
so they stay survivors there. The other three are equivalent, and the
internal bench checks the premise of each argument.

| Mutant | Place | Outcome |
|---|---|---|
| 10 | descriptor_table line 60 | equivalent by argument, premise checked in the internal bench |
| 29 | refine_scanner line 670 (`word_high`) | killed by the internal bench only |
| 90 | grow_engine line 297 | equivalent by argument, premise checked in the internal bench |
| 92 | moment_unit line 233 | equivalent by argument, premise checked in the internal bench |
| 106 | grow_engine line 562 (`tile_odd_en`) | killed by the internal bench only |
| 109 | grow_lane line 247 (clock enable) | killed by the internal bench only |

## Test command

```
make ci
```

`make ci` runs `signoff run signoff/haiphong_aoi.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement,
`signoff run --early` on the placed database, the reference model's own
tests, the bridge reset-race test and its two-edge limit run, the internal
bench, and the floorplan and scan check (`scripts/check_floorplan.py`, with
its self-test on damaged databases). `.ci/run` installs what these need and
calls it.

CI has a 15-core machine to itself, and the steps run side by side: the
flow with the checks of its database after it, the sign-off run on 10
cores beside it, and the own tests. The flow is the longest branch. From
the step times of the last CI log (10.0 minutes of flow, then 2.1 minutes
for the early sign-off and the floorplan self-test), CI should take about
13 minutes, against 25 minutes when the steps ran one after another. The
whole CI has not yet been timed this way.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off (`signoff run signoff/haiphong_aoi.toml --record`, both
modes, every corner) and the own checks: clock tree report, scan flush,
four-state reset simulation, utilization, ECO readiness, access to the SRAM
pins on the routed database, and the bridge reset-race test with its
two-edge limit run. Between the flow's end and the sign-off it runs the ECO
stage (`make eco`: sign-off's extraction of the base layout, repair on it
and a route of the changed nets), and the sign-off and own checks judge
its `eco` variant; `FINAL_VARIANT=base` leaves the stage out. The kit's
extra DRC rules are left out, as a release run leaves them out at this
size. R12 took about 2 h 45 min to GDS on 10 threads, the ECO stage 1 h
36 min on 8 threads (R15), and the whole sign-off about 65 to 82 minutes
at `-j 6`. It is not part of CI.

`make handoff` writes the views for chip integration to `build/handoff/`:
the GDS, the netlist with and without supply pins, the abstract LEF, each
mode's SDC, a Liberty model and the SPEF at the slow, typical and fast
corners, and the scan chain list. `HANDOFF_VARIANT` names the database
(`eco` by default) and `HANDOFF_SPEF_DIR` sign-off's extraction of it. The
target ends with a check that every view is there and not empty, which
`make handoff-check-test` shows failing on a damaged copy.
[doc/integration.rst](doc/integration.rst) describes the views.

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
| tests/ | generated test inputs and expected verdicts, internal bench |
| model/ | bit-exact reference model, port model, case generator |
| constraints/ | `func.sdc` and `shift.sdc` |
| flow/ | synthesis, floorplan, scan, grid, placement, clock and route scripts |
| mk/ | make fragments for the later stages and the own checks |
| scripts/ | own checks |
| signoff/ | sign-off configuration, locked limits, open items, recorded figures |
| doc/ | specification, interface, design review |
| runs/ | run table and run records |

## Open items

The open items, with their figures in [runs/](runs/runs.rst) and
[signoff/pending](signoff/pending), are the following:

- Setup at the slow corner misses by 1.210 ns after the ECO stage (R15).
  The worst paths start at the bitmap read registers, weak flops with up
  to 390 fF of wire, which the ECO's `repair_design` left alone. The
  cloned clock gates' enables follow at -1.1 ns.
- Hold misses by 0.013 ns at one SRAM data input and by 0.001 ns at one
  scan input in shift mode (R15).
- Load and slew limits fail on the bitmap read registers and the plane
  solver's moment registers, and at SRAM address and data pins at the
  typical and fast corners. 24 `scan_out` ports share their net with
  functional loads; d916d7b and 11604c1 buffer them in the ECO, not yet
  run.
- The slow corner's clock insertion delay (4.02 ns) and skew (0.91 ns)
  are over their limits. A reworked tree (gate clones that drive their
  sinks directly, fewer balancing delay buffers) read 3.23 / 0.62 ns at
  global route on R13's placement; it has not been routed or merged.
- 3 nets keep antenna violations after the ECO's round (R15).
- The rtl check fails on the layouts because synthesis recoded two state
  machines to one-hot; `synth -nofsm` (a6dabf8) clears it on the
  synthesized netlist, and no layout has been built with it yet.
- The block is at 134,790 cells against the size ceiling of 93,000.
- The ECO readiness check finds a setup WNS of -1.502 ns with the late
  release's wire load (R15).
- No whole pass has run with setup repair at placement (R13), the
  current ECO stage and `synth -nofsm` together.
