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

![Routed layout, run R12](runs/pictures/r12_route_small.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the design review table is
[doc/design_review.rst](doc/design_review.rst). Implementation runs are
recorded in [runs/](runs/runs.rst).

## Status

The design is **not signed off**. Its RTL is frozen at commit e0dff8f
(specification section 7.5). `make signoff` rebuilds the block from a
clean checkout to GDS and runs the whole sign-off and the own checks.

R12 ([runs/r12_full.rst](runs/r12_full.rst)) is that run from a clean
checkout of 42b46ae: it reached GDS, and its sign-off (restarted by hand at
`-j 5` so that it could end within the session) judged every check but
drc, levels, goals, faults and record, which were still running when these
results were written. Its DRC decks that had ended found nothing. R14 is
the ECO stage of c8baba5 (`make eco`, specification section 5.8) on the
final database of R11, judged by sign-off's layout and timing checks: it
took the setup miss from -2.908 to -1.506 ns. R13
([runs/r13_place_opt.rst](runs/r13_place_opt.rst)) adds setup repair at
placement and meets the placed target. No whole pass has yet run with both
the placement repair and the ECO stage, which `make signoff` now runs.

Every miss stands in [signoff/pending](signoff/pending) with its figure.
"function" is `signoff run --only lock,design,bench,mutants,coverage` at
the commit named.

The targets are given in the following table against the measured results.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at 115 MHz, placement, slow corner, OCV 5% | WNS >= -0.43 ns | -0.084 ns with setup repair at placement (-0.657 ns without, R12) | R13, 6982245 | met |
| Setup at 115 MHz, slow corner, OCV 5% | WNS >= 0 | sign-off -2.244 ns, 969 endpoints (R12); -1.506 ns, 368 endpoints after the ECO stage (R14); into cloned clock gates' enables | R12, 42b46ae; R14, c8baba5 | open |
| Setup, typical and fast corners | WNS >= 0 | met at sign-off | R12, 42b46ae | met |
| Setup with wire capacitance +12% | WNS >= 0 | -0.566 ns placed (R13); -1.719 ns final (R12) | R13, R12 | open |
| Hold, every corner and mode | WNS >= 0 | sign-off -0.153 ns slow, -0.087 ns fast at SRAM data inputs, -0.035 ns in shift (R12); -0.173 ns slow after the ECO (R14) | R12, R14 | open |
| Tile interval, worst-case tiles | <= 3,600 cycles | 3,490 cycles (`FIGURE tile_cycles`, workload, budget and line-pad tiles) | function, 7e3a54b; bench in R12 | met |
| Grow loop, cross-lane check | <= 7 cycles, 1 cycle | RTL assertions hold in every bench run | function, 7e3a54b | met in simulation |
| Cells | about 31,000 (size ceiling 93,000) | 134,790 cells, buffers and ties aside | R12, 42b46ae | open |
| Utilization, outline | 53% at the floorplan, 1.3:1 | 53.0% at the floorplan, 59.7% final; 2926.6 x 2252.9 um core | R12, 42b46ae | met |
| Scan chains | <= 700 flops, by location, flushed | 21 clk chains of 559 and 10 of 560 flops, 1 hclk chain of 151; every chain flushed on the final netlist | R12, 42b46ae | met |
| Insertion delay, skew (clk) | <= 3.0 ns, <= 0.6 ns | slow 4.051 / 0.900 ns, typical 2.553 / 0.543 ns, fast 1.699 / 0.338 ns (extracted) | R12, 42b46ae | open at slow |
| Routing, antenna | no marker, no antenna net | routing passes; 20 antenna nets after 620 diodes (R12), 7 after the ECO's round (R14) | R12, R14 | open |
| Slew, load, fanout, port buffers | Liberty and SDC limits | R12: 45 slow slews, 54 loads, 6 tree fanouts, 36 unbuffered scan_in ports; R14: fanout met, 32 slews, 51 loads | R12, R14 | open |
| LVS, static IR drop | every pin and port on its net; <= 3% per rail | 13 of 13 items; 0.12% VDD, 0.09% VSS | R12, 42b46ae | met |
| DRC | clean | six decks ended with no violation; three decks unfinished | R12, 42b46ae | open |
| Final netlist against RTL | rtl check | 4 of 6: 8,736 registers' next states and 102 macro inputs differ, while equiv and gatesim pass; not traced | R12, 42b46ae | open |
| Bench, mutants, coverage | 85% of 30, 70% of 20 control; 90% lines and branches | 28 of 30, 16 of 20 control; 99.94% lines, 99.54% branches | function, 7e3a54b; R12 | met |
| Gate-level bench | every run on both netlists | 24 of 24 | R12, 42b46ae | met |
| Crossings, structure, equivalence | listed schemes; nothing unlisted; proof | pass | R12, 42b46ae | met |
| Port budgets, clocks, exceptions, power, both modes | limits file | sdc, constrained, exceptions, clocks and power pass | R12, 42b46ae | met |
| Banned cells, hold buffers | none; ECO change share 8% | 0 banned instances (374 in R11); 1,798 hold buffers (1.01%) | R12, 42b46ae | met |
| Reset, bridge | no unknown control output; no false transfer | four-state reset simulation passes on the final netlist; bridge reset-race test passes in CI | R12, 42b46ae | met |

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
reset-race test. Between the flow's end and the sign-off it runs the ECO
stage (`make eco`: sign-off's extraction of the base layout, repair on it
and a route of the changed nets), and the sign-off and own checks judge
its `eco` variant; `FINAL_VARIANT=base` leaves the stage out. R12 took
about 2 h 45 min to GDS on 10 threads, and its sign-off had run for 2 h without ending its DRC at
`-j 5`; the ECO stage took 2 h 28 min on 4 threads in R14. It is not part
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

- Setup at the slow corner misses by 2.244 ns at sign-off in R12 and by
  1.506 ns after the ECO stage (R14). The worst ends are the enables of
  cloned clock gates, whose clock arrives before the launching registers'
  by the depth of the gated branch. A whole pass with setup repair at
  placement (R13) and the ECO stage has not run yet; the ECO's hold repair
  per mode (24aa70b) has not run either.
- Hold misses of up to 0.17 ns remain at the tile banks' data inputs, and
  the ECO stage moved them by up to 0.22 ns in its route without a hold
  check after it. Small shift-mode misses remain at scan inputs.
- Slew and load limits fail on the bitmap read registers and, after the
  ECO, on the plane solver's moment registers; 36 `scan_in` ports drive
  their first scan flop with no input buffer.
- The slow corner's clock insertion delay (4.05 ns) and skew (0.90 ns) are
  over their limits. The trunk from the southwest port takes 0.8 ns.
- 20 nets keep antenna violations after one round of repair (R12), 7 after
  the ECO's second round (R14).
- The rtl check finds register and macro-input differences from the RTL
  on R12's final netlist, while equivalence with the synthesized netlist
  and the gate-level bench pass. The cause is not traced.
- DRC, goals, faults and the record check had not ended on R12 when these
  results were written; runs/signoff.csv is not written yet.
- The block is at 134,790 cells against the size ceiling of 93,000.
- The ECO readiness check finds a setup WNS of -1.719 ns with the late
  release's wire load (R12). The banned cells are gone since the clock-gate
  hook sets them as don't-use (43d652f).
