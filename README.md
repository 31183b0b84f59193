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

![Routed layout, run R10](runs/pictures/r10_route_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst). Implementation runs are
recorded in [runs/](runs/runs.rst).

## Status

The design is **not signed off**. Its RTL is frozen at commit e0dff8f
(specification section 7.5). The whole flow runs from a clean checkout to GDS
(`make signoff`). The last whole pass, R11 at commit 0670702, routed with no
marker from the router, and its sign-off run gave the results in the table
below up to the power check, when the kernel's out-of-memory killer stopped
it. The routing, drc, lvs, rtl, ir, goals, faults and record checks have
therefore not judged a final database of the frozen RTL, except LVS, which
passed 13 of 13 items on R11's GDS in a separate run of the remaining checks.

Every miss of the whole run stands in [signoff/pending](signoff/pending)
with its figure. R10 and R11 ([runs/r10_full.rst](runs/r10_full.rst)) are the whole
passes of the frozen RTL, with the clock gates cloned by region (R07), the
packed west SRAM column (R08) and the claim loop of R06. R11 differs from R10 in detailed routing and
antenna repair only. R09
([runs/r09_full.rst](runs/r09_full.rst)) was the first whole pass, on the
RTL before those changes. "function" is `signoff run --only
lock,design,bench,mutants,coverage` at the commit named.

The targets are given in the following table against the measured results.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at 115 MHz, placement, slow corner, OCV 5% | WNS >= -0.43 ns | -0.084 ns with setup repair at placement (-0.657 ns without, R10) | R13, 6982245 | met |
| Setup at 115 MHz, slow corner, OCV 5% | WNS >= 0 | -1.037 ns after the tree, -1.569 ns at global route; sign-off -2.908 ns (func, into a clock gate's enable) | R10, R11, 0670702 | open |
| Setup, typical and fast corners | WNS >= 0 | met at sign-off | R11, 0670702 | met |
| Setup with wire capacitance +12% | WNS >= 0 | -0.566 ns placed (R13, 6982245); -2.188 ns final (R11, 0670702) | R13, R11 | open |
| Hold, every corner and mode | WNS >= 0 | met after the tree with 1,816 buffers; sign-off -0.113 ns slow, -0.081 ns fast (23 to 35 SRAM data and scan inputs) | R11, 0670702 | open |
| Tile interval, worst-case tiles | <= 3,600 cycles | 3,490 cycles (`FIGURE tile_cycles`, workload, budget and line-pad tiles) | function, 7e3a54b; bench in R11 | met |
| Grow loop, cross-lane check | <= 7 cycles, 1 cycle | RTL assertions hold in every bench run | function, 7e3a54b | met in simulation |
| Cells | about 31,000 (size ceiling 93,000) | 134,790 cells, buffers and ties aside | R11, 0670702 | open |
| Utilization, outline | 53% at the floorplan, 1.3:1 | 53.0% at the floorplan, 59.6% final; 2926.6 x 2252.9 um core | R11, 0670702 | met |
| Scan chains | <= 700 flops, by location, flushed | 21 clk chains of 559 and 10 of 560 flops, 1 hclk chain of 151; every chain flushed on the final netlist | R11, 0670702 | met |
| Insertion delay, skew (clk) | <= 3.0 ns, <= 0.6 ns | slow 4.041 / 0.898 ns, typical 2.547 / 0.541 ns, fast 1.691 / 0.331 ns (extracted) | R11, 0670702 | open at slow |
| Routing, antenna | no marker, no antenna net | router 0 markers; 21 antenna nets (ratio up to 264 against 200) after 669 diodes | R11, 0670702 | open |
| Slew, load, fanout | Liberty and SDC limits | 43 slow slews, 60 loads, 6 tree fanouts over | R11, 0670702 | open |
| LVS | every pin and port on its net | 13 of 13 items (`signoff run --only` on R11's GDS, -j 3) | R11, 0670702 | met |
| DRC, static IR drop | clean, <= 3% per rail | not judged on a final database of the frozen RTL (run stopped); IR passed in R09 | R09, e38c3e8 | open |
| Bench, mutants, coverage | 85% of 30, 70% of 20 control; 90% lines and branches | 28 of 30, 16 of 20 control; 99.94% lines, 99.54% branches | function, 7e3a54b; R11 | met |
| Gate-level bench | every run on both netlists | 24 of 24 | R11, 0670702 | met |
| Crossings, structure, equivalence | listed schemes; nothing unlisted; proof | pass | R11, 0670702 | met |
| Port budgets, clocks, exceptions, both modes | limits file | sdc, constrained, exceptions and clocks pass | R11, 0670702 | met |
| Banned cells, hold buffers | none; ECO change share 8% | 374 banned instances; 1,816 hold buffers (1.02%) | R11, 0670702 | open |
| Reset, bridge | no unknown control output; no false transfer | four-state reset simulation and bridge reset-race test pass on the final netlist and RTL | R11, 0670702 | met |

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
tests, the bridge reset-race test, the internal bench, and the floorplan
and scan check (`scripts/check_floorplan.py`, with its self-test on damaged
databases). `.ci/run` installs what these need and calls it.

`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off (`signoff run signoff/haiphong_aoi.toml --record`, both
modes, every corner) and the own checks: clock tree report, scan flush,
four-state reset simulation, utilization, ECO readiness and the bridge
reset-race test. It takes about four hours on 12 threads and is not part
of CI.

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

- Setup at the slow corner misses by 2.9 ns at sign-off (R11). The worst
  ends are the enables of cloned clock gates, whose clock arrives about
  0.9 ns ahead of the launching registers, and long nets with weak drivers
  (a `sg13g2_nand4_1` driving 119 fF). The flow repairs setup after the
  tree on a tenth of the failing endpoints and not after routing. A setup
  repair after routing, as a scripted stage on the routed database, is the
  next step.
- Placed timing meets its target of -0.43 ns at -0.084 ns since the flow
  repairs setup at placement (R13, [runs/r13_place_opt.rst](runs/r13_place_opt.rst));
  no whole pass has yet run with that repair. Without it the placement gave
  -0.657 ns (R10). A register of the tile sequencer's buffer select beside
  each tile read multiplexer, tried before, gave -0.826 ns and was not kept.
- Small hold misses remain at sign-off at SRAM data inputs and scan inputs
  (R11), and the slew, load and fanout limits fail on the bitmap read
  registers and on six tree buffers.
- The slow corner's clock insertion delay (4.04 ns) and skew (0.90 ns) are
  over their limits. The trunk from the southwest port takes 0.8 ns.
- 21 nets keep antenna violations after one round of repair.
- The block is at 134,790 cells against the size ceiling of 93,000.
- The sign-off run of R11 was stopped by the out-of-memory killer after its
  power check. LVS has since passed on its GDS in a run of the remaining
  checks at three jobs, while DRC, routing, rtl and IR drop stand unjudged on the
  frozen RTL's layout.
- The ECO readiness check (`make eco-readiness`, run on R11's final
  database once its database names were exported) finds 374 instances of
  the cells that the late release bans, where R03 had none, and a setup
  WNS of -2.188 ns with the late release's wire load. The stage that brings
  in the banned cells has not been traced.
