.. ----------------------------------------------------------------------------
.. design_review.rst    Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

==========================
Haiphong-AOI Design Review
==========================

The plan was worked through with concrete cases before design work, and
each fault below was shown by its failing case and fixed in the
specification. The last column names the run that covers the fix and its result in the
runs of commit 4d105b2 and later. The tests in tests/cases run as testbench runs of the
same name. Run R31 (the whole sign-off of the frozen final database that
``make signoff`` built from an empty build folder with a03bd68's flow, the
frozen RTL's layout with the packed macro columns) covers R1 to R9 and S1
to S6 again: its bench passed all 16 items, including every case and the
workload run (3,490 cycles between tiles), with coverage and mutants
passing and the gate-level bench passing 24 of 24 on both netlists. R29
(post-route database of 09ea8d7 on the base flow of c7f88e0), R25 (base
database of 31fafcd) and R16 (base flow of 2e7680f) had given the same
results.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In passes 2 and 3 four moment units flushed partial sums of one region by read, add and write, 1,728 record cycles a pass against 512 of scanning, about 5,000 cycles a tile. Pass-2 sums also added onto pass-1 sums.
     - serious
     - The refine scanner forms each region's sums itself and writes them once. A written flag per slot, cleared at tile start, makes the first grow flush a plain write.
     - port-model run (record ports 46% in grow, 65% in refine); +test=workload passes with ``tile_cycles`` 3,119; case stale passes
   * - R2
     - One solve every 6 cycles had no hardware behind it. With one multiplier the 144 solves took 2,592 cycles and the tile 4,142.
     - serious
     - Block-normalized 24-bit mantissas, three pipelined multipliers and a shared reciprocal, 7 cycles a solve on average, 6,000 cells in the budget.
     - port-model run (solver 98% busy in refine); +test=workload passes; solver at one solve every 8 cycles and about 30,000 cells in run R02, over its budget (open)
   * - R3
     - Lane 0 is granted (11,20) while lane 1 holds (11,20) between stages 6 and 7 with bits read before the grant. In the next cycle it is granted again and counted twice.
     - serious
     - The claim broadcast also clears matching candidates between stages 6 and 7, and stage 7 is checked against the previous cycle's grants.
     - case contention passes, and every run compares verdicts and PIXELS with the reference model
   * - R4
     - Three claims in one cycle target ``u_visit_odd``, which has two ports. The deferred write is missed by a read in the next cycle, and a read and a write of one word on both ports are undefined.
     - serious
     - Claims are granted only up to a bank's free ports, merged by word. A read of a word written in the same cycle takes the written data, and both ports never address one word when one writes.
     - case contention passes; the bitmap port assertion has not fired in the bench, and it fires on a copy of the RTL without the read hold-back
   * - R5
     - After power-up, ``rst_n`` or scan shift the bitmap half of the first tile holds stale bits, so seeds look visited and refine counts bits never grown. Record slots hold old sums.
     - serious
     - Both bitmap halves are cleared after every ``rst_n`` release, the SRAM enables are held inactive in test mode, and records use the written flags of R1.
     - reset runs and case stale pass, also from random start states; make reset-sim passes on the final netlists of R10 and R11, and the bench passes 24 of 24 runs on the synthesized and final netlists there (gatesim)
   * - R6
     - Only the toggles crossed. A write during a core reset hung ``ahb_readyout`` and ran after the release, a lone reset replayed or invented a transfer, and the first access after ``hresetn`` got OKAY with nothing done.
     - serious
     - Each domain's in-reset level crosses to the other. While the core is in reset the ``hclk`` half clears its request toggle and gives ERROR, and while the host is in reset the ``clk`` half clears its side and takes no request. A completion that the core reported before ``rst_n`` is still acknowledged. Each reset lasts at least 66.7 ns.
     - reset runs pass; a transfer the core acknowledged before ``rst_n`` may end OKAY within four ``hclk`` edges (interface section 6.1), and a transfer at the first ``hclk`` edge after ``hresetn`` is served (reset_host, reset_both)
   * - R7
     - A missing component, a body with zero confidence, or a pass whose residuals all exceed RESID_T2 gives S = 0, and the fallback plane divided by it.
     - serious
     - S = 0 is never divided by. Pass 1 gives (0, 0, 0) with EMPTY, passes 2 and 3 keep the previous plane with NO_INLIER, and a missing body has its own verdict bit.
     - cases empty and edges pass; a tile where only pass 3 finds no inlier is not covered yet
   * - R8
     - The macros need up to 0.85 ns (address) and 0.98 ns (data) of hold on about 670 inputs. A delay cell on each, replaced by buffer chains in the ECO, changes about 12.7% of instances, over the 8% allowed.
     - serious
     - The four cells that the late release bans are never used. The macro clock pins are placed 0.5 ns early, and the hold buffers are estimated and reported.
     - run R03 after the clock tree: hold met at both corners, none banned. Its repair log gave 1,251 buffers and a count by instance name 3,873, because the log's count restarts at zero whenever the repair backs out a buffer. Buffers are now counted by Liberty function: on the routed database of R12 (whole run) 30,267 (7,550 on clock nets, 22,717 on signal nets, 12.76% of the instances), none banned, and sign-off hold misses by up to 0.153 ns at SRAM data inputs. After the post-route repair on it (R15) 31,346 (7,564 and 23,782, 13.26%), 799 of them added by hold repair against 233 in its log, and hold misses by 0.013 ns at one SRAM data input (open)
   * - R9
     - A bottom-up count of the units as first described came to about 45,000 cells, so no lane count from 3 to 5 reached 31,000.
     - moderate
     - A cell budget by unit, about 32,000 at four lanes, with running sums in the refine scanner and one-pixel-a-cycle moment units. The size is corrected from the trial synthesis if still off.
     - runs R01, R02 and R05: 139,677 logic cells at four lanes in R02 and 132,569 in R05, so the planned size is corrected (specification section 7.2) and stays over the size ceiling (open); sign-off counts 134,790 cells in R11

The review found the following sound: the macro areas (1.217 mm2), the
accumulator widths, order-independent membership with disjoint windows, the seven-cycle
loop, the macro output capture, the port budgets, the first floorplan's rows
and columns, and the stalls under verdict back-pressure and without a
committed page. The runs +test=backpressure and +test=pages cover the last
two, and +test=workload and the cases spill and edges cover the grow loop
and the seed queue. All of these runs pass.

Second review
=============

A second reading of the plan gave the cases below. Each was worked through
the RTL or the layout and run as a directed case or a check. The last column
gives the outcome and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A lane that stays idle through a tile keeps bitmap words cached from the tile before, and the half it uses is cleared by plain writes. When the half comes back, the lane takes free pixels as visited. An idle lane with its clock off would also miss claims within a tile.
     - serious
     - None needed. Every lane is clocked for the whole grow phase and applies every claim to its cached words, and every lane empties its caches at the start of each grow phase.
     - run test=stale (lanes case: a column grown by lane 3 alone, a tile with lane 3 idle, the column again, and a strips tile) passes; with the restart taken out of the idle lane's clock enable the third tile gives 132 pixels for 144
   * - S2
     - A 45x45 body in band (2,025 pixels) was taken to leave about half its pixels in the seed queue, over its 512 entries, so that pixels are dropped in a way the model cannot predict.
     - serious
     - A spill that the full queue drops marks its region slot. Before the grow phase ends, each marked slot's window is rescanned and every visited pixel with an unvisited neighbor inside the window goes back to the queue, pass after pass until a pass sees no drop (specification, section 1.4). Bodies of up to 64x63 pixels grow whole.
     - run test=spill (large case, 45x45 body; overflow case, a 64x56 pad; largebody case, bodies of 52x52 to 64x63 pixels seeded in their middle) passes with exact records and ERRORS[2] clear
   * - S3
     - Two lanes flush one region slot at once, and both take the plain write, or both read the old words before either writes, so one lane's sums are lost.
     - serious
     - None needed. Flushes pass the record store one at a time, and the written-flag test of the next flush follows the last write of the one before.
     - run test=stale (lanes case, slot 5 spilled across all four lanes) passes; assertions in the record store fire on variants that start a flush early or write a word before reading it
   * - S4
     - A lone ``rst_n`` clears the core's acknowledge while a write waits, and the acknowledge reaches ``hclk`` a cycle ahead of the reset level, so the write ends OKAY without being done. A lone ``hresetn`` clears the bridge's request fields while the core samples them.
     - serious
     - ``rst_n`` does not clear the acknowledge. The ``hclk`` half matches it against the toggle that its request sent and refuses a waiting transfer only at the third low sample of the core's level, which covers the first race. The request fields now have no reset and change only with a new request, and a request waits until the ``hclk`` half has sampled the core's reset level four times. A transfer at the first ``hclk`` edge after ``hresetn`` is now served.
     - make bridge-race (each synchronizer one stage short or long, 400 lone resets a scenario) gives no false outcome on the current bridge and fails on the one before the fix; runs test=reset_host and test=reset_both pass
   * - S5
     - Sixteen components of a 10x10 body and two 14-pixel pads were taken to force about 30 region changes and record flushes a component, 3,840 cycles of flushes alone.
     - serious
     - Fixed. The flush count is 66 to 68 a tile, as in the workload, so the cause given is wrong, but such tiles took 3,636 to 3,697 cycles. The refine scanner overlaps a region's last words with the next region's set-up (three region contexts, set-up in 5 cycles), scans each region only over the rows and words that hold its visited pixels (a bitmap probe ahead of pass 2), and starts row pairs on an odd row where that saves a pair. Budget tiles now take at most 3,225 cycles and tiles with 1x14 line pads and 10x14 body windows at most 3,490.
     - run test=workload passes with the budget and line-pad tiles streamed after the workload's (``FIGURE tile_cycles`` 3,490 at a49a3bd); the margin on line-pad tiles is 110 cycles, set by their grow phase of up to 2,109 cycles
   * - S6
     - A read of a bitmap word in the cycle a claim writes it takes the written data by bypass, which holds only the written bit, so other visited pixels of the word look free.
     - serious
     - None needed. The port scheduler holds back a read whose word is written in the same cycle, and the read takes the claims of the next cycle as it leaves the macro.
     - run test=stale (strips case, two regions in every bitmap word) passes; with the hold-back removed every run fails on the pixel counts
   * - S7
     - A lone reset clears its domain's in-reset level and toggle together, and the level's synchronizer resolves two edges after the toggle's. A write waiting at ``rst_n`` then ends OKAY without being done, and after ``hresetn`` the ``clk`` half does the last write again. The bridge race runs leave this skew out, and with it 18 of 243 runs give a false outcome.
     - serious
     - None in the RTL. The specification states the assumption that rules the case out for ``hresetn`` (section 6.2, interface section 6): the host's level and the request toggle reach their synchronizers less than one ``clk`` period apart, so two-flop synchronizers resolve them at most one edge apart, which the request's third flop absorbs. Both are cleared by one reset net, 0.29 ns apart against 8.695 ns in R15's layout. ``rst_n`` does not clear the acknowledge, which changes at most one ``clk`` period after the core's level falls, so that pair needs no assumption.
     - make bridge-race: 147 of 147 runs clean with stage counts one apart; make bridge-race-limit, a listed miss: 18 of 243 runs race with stage counts two apart, exactly the runs with a level two edges behind its toggle (9 false OKAY, 9 writes done twice), and it fails on a bridge with a reset race within one edge
   * - S8
     - The flow replaces the Metal2 tracks with the cells' 0.48 um by 0.42 um grid after the macros are placed, so SRAM pins (0.26 um squares) lie off the tracks. The router reported 259 of them in R03, and a pin without access would leave its net open.
     - moderate
     - None needed. The router reaches every macro pin by planar Metal2 access (specification, section 5.3), so the tracks stay on the cells' grid.
     - R12's detailed route: #macroNoAp = 0 in both pin-access passes, no access error, DRT-0418 for the 89 pins that no track crosses (all of ``u_visit_even``); make macro-access on R12 and R15: 1,664 + 1,265 + 83 connected pins, every one reached by a wire, 83 of them among the 89 off every track; it fails with one such wire removed
   * - S9
     - The seed-queue rescan, the sampled reset and the bridge's completion across ``rst_n`` were reviewed as a change of the architecture. A descriptor write waiting for the table's port when ``rst_n`` falls was taken to be made while its transfer ends ERROR, because the specification said that the reset cuts ``bus_done``.
     - serious
     - None needed in the RTL. A write requests the table only after ``bus_done`` has reported it, and ``bus_done`` takes ``core_alive``, which ``rst_n`` clears at once, so a write is made exactly when it was reported. Section 6.2 of the specification now says so.
     - run test=reset_sweep: its 31 reset_write points end ERROR with the old word or OKAY with the new one
   * - S10
     - A lane that takes another region's queue head was read as fetching descriptor words itself, from a request that ``rst_n`` clears between edges, so a waiting write could be granted between edges.
     - moderate
     - None needed in the RTL. ``region_dispatch`` makes every descriptor fetch, on the sampled reset. Sections 1.4 and 6.2 of the specification now say so, and the structure check traces the cone of the macro's pins rather than a list of units.
     - make check-reset-macro passes, and its self-test fails on the three hazard designs
   * - S11
     - The spill run's rescan ceilings were not 2% above the grow cycles of the rescan table, and one left 8 cycles.
     - minor
     - The ceilings are 2% above the cycles of the committed tiles in the spill run, not of the generated tiles of the table. Section 1.4 now gives those cycles.
     - run test=spill passes within the ceilings; a copy whose rescan pushes pixels it need not push fails them
   * - S12
     - After the release of ``rst_n`` the acknowledge toggle returns to ``request_taken`` with no stated edge. If it reached the ``hclk`` half more than two edges after the core's level, a new request could match the stale acknowledge and end OKAY without being done.
     - moderate
     - None made. The return and the level cross through separate synchronizers, and the bridge race runs cover them one edge apart but not two, as in S7.
     - make bridge-race: 147 of 147 runs clean; make bridge-race-limit lists the 18 runs with two edges between a level and its toggle
