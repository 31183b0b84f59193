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

![Routed layout of run R16, base flow on the frozen netlist](runs/pictures/r16_base_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst). Implementation runs are
recorded in [runs/](runs/runs.rst).

## Status

The design is **not signed off**. Its RTL is frozen at commit e0dff8f
(specification section 7.5) and its outline at the numbers of
specification section 5.1. `make signoff` rebuilds the block from a clean
checkout to GDS, runs the post-route repair, the whole sign-off and the own
checks on that frozen final database, and then the late kit release's ECO
with its own sign-off.

R16 ([runs/r16_pass.rst](runs/r16_pass.rst)) is the first layout of the
netlist of `synth -nofsm`, with setup repair at placement, built by the
base flow of 2e7680f and judged by a whole sign-off run on its base
database. Its post-route repair had not finished its route when these
results were written, so no post-route database of the current netlist
exists. The best post-route figures are still those of R15
([runs/r15_eco.rst](runs/r15_eco.rst)), the post-route repair of 4b85dba
(then called the ECO stage) on R12's layout, whose whole sign-off wrote
[runs/signoff.csv](runs/signoff.csv). The reworked clock tree
([runs/r17_clock.rst](runs/r17_clock.rst)) meets the insertion and skew
limits at global route (R18: 2.717 / 0.463 ns at the slow corner) and is
merged, but it has not been routed. The late release's ECO was tried on
R15 ([runs/r20_eco_trial.rst](runs/r20_eco_trial.rst)) and has had no
whole sign-off.

Every miss stands in [signoff/pending](signoff/pending) with its figure.
"function" is `signoff run --only lock,design,bench,mutants,coverage` at
the commit named.

The targets are given in the following table against the measured results.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at 115 MHz, placement, slow corner, OCV 5% | WNS >= -0.43 ns | -0.084 ns with setup repair at placement (-0.657 ns without, R12) | R13, 6982245 | met |
| Setup at 115 MHz, slow corner, OCV 5% | WNS >= 0 | post-route sign-off -1.210 ns, 304 endpoints (R15, on R12's layout); base flow of the current netlist -2.535 ns, 1,050 endpoints, from a weak gate driving 273 fF in the plane solver (R16) | R15; R16, 2e7680f | open |
| Setup, typical and fast corners | WNS >= 0 | met at sign-off | R15, R12 | met |
| Setup with wire capacitance +12% | WNS >= 0 | -1.502 ns after the post-route repair (R15); -2.316 ns on R16's base database, functional mode | R15; R16 | open |
| Hold, every corner and mode | WNS >= 0 | post-route sign-off -0.013 ns slow at one SRAM data input, -0.001 ns in shift (R15); base flow -0.107 ns slow, -0.051 ns fast (R16); the post-route stage's second round read +0.048 ns on R15 after its route (R22) | R15; R16; R22 | open |
| Tile interval, worst-case tiles | <= 3,600 cycles | 3,490 cycles (`FIGURE tile_cycles`, workload, budget and line-pad tiles) | function, 7e3a54b; bench in R12 | met |
| Grow loop, cross-lane check | <= 7 cycles, 1 cycle | RTL assertions hold in every bench run | function, 7e3a54b | met in simulation |
| Cells | 136,000 planned (size ceiling 204,000) | 135,116 cells, buffers and ties aside (178,530 standard cells before fill) | R16 | met |
| Utilization, outline | 53% at the floorplan, 1.3:1; die 6.71 to 6.86 mm2 | 53.0% at the floorplan, 59.8% final; core 2,926.08 x 2,252.88 um, die 6,784,077 um2 | R16 | met |
| Scan chains | <= 700 flops, by location, flushed | 21 clk chains of 559 and 10 of 560 flops, 1 hclk chain of 151; every chain flushed on the final netlist | R16 | met |
| Insertion delay, skew (clk) | <= 3.0 ns, <= 0.6 ns | slow 3.905 / 0.850 ns, typical 2.451 / 0.510 ns, fast 1.654 / 0.342 ns (extracted, R16); the reworked tree 2.717 / 0.463 ns at the slow corner at global route, not routed (R18) | R16; R18 | open at slow |
| Routing, antenna | no marker, no antenna net | routing passes; every connected SRAM pin reached by a wire, the 83 off every Metal2 track among them (`make macro-access`); 18 antenna nets after the base flow's round (R16), 3 after the post-route round (R15) | R16; R15 | open |
| Slew, load, fanout, port buffers | Liberty and SDC limits | R16 base: 2 of 19 items (32 slow slews, 39 loads, 24 SRAM output loads at the typical corner, 10 clock buffers at a fanout of 16); R15 after the post-route repair: 6 of 19 | R16; R15 | open |
| LVS, static IR drop | every pin and port on its net; <= 3% per rail | 13 of 13 items; 0.116% VDD, 0.083% VSS | R16 | met |
| DRC | clean | main decks clean; the kit's extra rules left out, as at a release | R16 | met |
| Final netlist against RTL | rtl check | every item passes on the layout of the `synth -nofsm` netlist (8 of 56,148 compare points on 20,000 random cycles); R15 and R12 failed 4 of 6 from one-hot recoding | R16 | met |
| Bench, mutants, coverage | 85% of 30, 70% of 20 control; 90% lines and branches | 28 of 30, 16 of 20 control; 99.94% lines, 99.54% branches | function, 7e3a54b; R12 | met |
| Gate-level bench | every run on both netlists | 24 of 24 | R16 | met |
| Crossings, structure, equivalence | listed schemes; nothing unlisted; proof | pass | R16 | met |
| Port budgets, clocks, exceptions, power, both modes | limits file | sdc, constrained, exceptions and power (91.82 mW) pass; clocks fails on 2 register clock pins at 200 ps against 150 ps at the typical corner | R16 | open |
| Banned cells, buffers | none; ECO change share 8% | 0 banned instances (R16); 31,062 buffers and delay cells by Liberty function (R16); the late release's ECO changed 0.745% of the standard cells in its trial on R15 (R20) | R16; R20 | met |
| Reset, bridge | no unknown control output; no false transfer | four-state reset simulation passes on the final netlist; bridge reset-race test passes in CI (147 of 147 runs); a level two edges behind its toggle, which 0.29 ns of reset skew in the layout rules out, gives 18 false outcomes in 243 runs (`make bridge-race-limit`, listed) | R16; R15 | met |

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

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
post-route repair (`make post-route`: sign-off's extraction of the base
layout, repair on it, a route of the changed nets, extraction of the result
and a second repair where it fails), and judges its `postroute` variant,
the frozen final database, by the whole sign-off (`signoff run
signoff/haiphong_aoi.toml --record`, both modes, every corner) and the own
checks: clock tree report, scan flush, four-state reset simulation,
utilization, ECO readiness, access to the SRAM pins on the routed database,
and the bridge reset-race test with its two-edge limit run. It then runs
the late release's ECO on that database and its sign-off (`make
signoff-eco`, signoff/haiphong_aoi_eco.toml with the release's extraction
rules, the banned-cell and change-share check and the rules check).
`FINAL_VARIANT=base` judges the base flow's end instead. The kit's extra
DRC rules are left out, as a release run leaves them out at this size. R16
took about 3 h 15 min from global placement to GDS on 10 threads on a
shared machine, and its whole sign-off about 70 minutes at `-j 6`. It is not part of CI.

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

- Setup at the slow corner misses by 2.535 ns on R16's base database and
  by 1.210 ns after the post-route repair on R12's layout (R15). The worst
  paths are weak drivers on long nets (the plane solver's
  `u_weight_multiplier.product`, the bitmap read registers) and the cloned
  clock gates' enables. The post-route stage now resizes or buffers every
  driver over a limit on the extracted nets; on R16 it reached -0.689 ns
  of its own before its first route and -1.446 ns (TNS -159.8 ns) on the
  extraction of its routed result, equal in method to sign-off's. Its
  second round had not ended when these results were written.
- Hold misses by 0.107 ns at SRAM data inputs on R16's base database and
  by 0.013 ns after the post-route repair (R15). The post-route stage now
  extracts its routed result and repairs hold once more; on R15 that round
  left +0.048 ns in both modes (R22), and on R16 the first round's route
  read +0.021 ns in both modes, neither judged by sign-off.
- Slew, load and fanout limits: 17 of 19 items fail on R16's base
  database and 13 of 19 after R15's post-route repair.
- Two register clock pins slew 200 ps at the typical corner against 150 ps
  on R16 (sign-off's clocks check).
- The slow corner's clock insertion delay (3.905 ns) and skew (0.850 ns)
  on R16 are over their limits. The reworked tree meets them at global
  route (R18) and has not been routed.
- 18 antenna nets after the base flow's round (R16), 3 after the
  post-route round (R15); the post-route stage now repeats its rounds up to
  three times.
- The late release's wire load leaves setup at -2.316 ns on R16's base
  database (-1.502 ns after R15's post-route repair). The late release's
  ECO was tried on R15 (R20) without a whole sign-off.
- No post-route database of the current netlist exists, so neither the
  frozen final database nor the ECO database has been signed off.
