.. ----------------------------------------------------------------------------
.. plan.rst    Specification of the haiphong_aoi block
.. ----------------------------------------------------------------------------

==========================
Haiphong-AOI Specification
==========================

The ``haiphong_aoi`` block classifies the height and tombstone state of
two-terminal components on a reflowed board. It receives a height map one
64x64-pixel tile at a time, grows a region from each CAD seed of a
component's body and two pads, fits a plane z = a + bx + cy to each region in
three reweighted least-squares passes, and writes one 32-bit verdict per
component. It is one flat hard block on IHP SG13G2 with ten SRAM macros and
about 31,000 cells. The core runs on ``clk`` at 115 MHz, and the AHB-Lite
port runs on ``hclk`` at 60 MHz, asynchronous to it.

Ports, registers, the pixel, descriptor and verdict formats, and the outcome
of every pair of requests that can meet are given in *Haiphong-AOI Ports and
Registers*, called the interface specification below.


1. Function
===========

1.1 Normal operation
--------------------

Software writes the descriptors of up to 16 components into one of the two
pages of the descriptor table and commits the page with its component count.
The height stream delivers tiles of 1024 beats. The input writer fills one of
the two tile buffers while the other is processed, so the buffers are the
only pipeline at tile level.

A tile starts when no tile is running, the enable bit (CTRL[0]) is set, the
visited bitmap has been initialized, a tile buffer is full and the expected
page is pending. The expected page is 0 after ``rst_n`` and alternates from
tile to tile. The tile takes the page and its component count, and then runs
three phases:

1. Grow. Every region of the page is grown from its seed by the lanes, and
   each accepted pixel is added to the region's moment sums.
2. Refine. Each region's plane is solved from the grown sums (pass 1), and
   then twice more from sums weighted by the residuals of the previous
   plane (passes 2 and 3).
3. Verdict. The pad test compares each component's body plane with its pad
   planes and writes one verdict word, in component order, with
   ``m_axis_tlast`` on the last.

Grow ends before refine starts. The pad test judges the components in
order, each as soon as the pass-3 planes of its three regions are written,
so the verdict phase overlaps the end of refine. The tile buffer is
released when the pass-3 scans are done, before the tile's last verdict is
sent, and the page is released when the tile's last verdict has been
accepted.

1.2 Units
---------

Each unit is one SystemVerilog module in its own file, and the lane count is
the top-level parameter ``LANES`` (planned 4, range 3 to 5). The units are
listed in data-flow order.

=========================  ==================================================
Module                     Job
=========================  ==================================================
``ahb_slave``              AHB-Lite protocol, decode, wait states, ERROR
``ahb_bridge``             one request at a time between the clocks
``csr_block``              control, thresholds, commit, status, counters
``descriptor_table``       two pages of 16 descriptors, one shared port
``tile_writer``            writes beats into the filling tile's banks
``tile_sequencer``         starts a tile and runs its three phases
``region_dispatch``        issues each region's seed, window and band
``grow_lane`` (x LANES)    eight-entry frontier in flops, the grow loop
``claim_arbiter``          cross-lane check, claim broadcast, bitmap writes
``visited_bitmap``         two banks by row parity, two halves
``seed_queue``             shared FIFO of spilled pixels
``region_rescan``          window rescan of a region after a queue drop
``moment_unit`` (x LANES)  nine weighted sums of the current region
``record_store``           64 region slots with a written flag each
``refine_scanner``         window scans and sums of passes 2 and 3
``plane_solver``           the solve of section 3.5, results in order
``pad_test``               lift, tilt and end-to-end tests, verdict word
``verdict_out``            AXI4-Stream master with a four-entry FIFO
wrappers                   ``sram_*``, ``clock_gate``, ``sync_2ff``,
                           ``reset_sync``, the only modules naming kit cells
=========================  ==================================================

1.3 Regions
-----------

Each component has three regions: the body and pads A and B. A region has a
seed (sx, sy), a rectangular window W and a height band [lo, hi] from the
descriptor. A pixel (x, y) belongs to the region when it lies in W, when
lo <= height <= hi, and when it is 4-connected to the seed through pixels
that belong to the region. Confidence does not affect membership. If the
seed lies outside W or outside the band, the region is empty.

The windows of one page must not overlap. A region therefore grows only
inside its own window, its pixel set does not depend on lane timing, and the
reference model predicts every record exactly. Overlapping windows give
unspecified results, but the block never hangs.

A region is identified by its slot, {component[3:0], kind[1:0]}, with kind 0
for the body, 1 for pad A, 2 for pad B and 3 unused. Regions are grown in the
bitmap half ``half`` of the tile, which is 0 for the first tile after
``rst_n`` and alternates per tile. A pixel is claimed by setting its visited
bit, and a claimed pixel is never counted twice.

1.4 Grow lane and cross-lane check
----------------------------------

A lane pops a pixel from its frontier, tests its four neighbors, claims the
accepted ones and pushes them. From a pixel's pop to the push of its accepted
neighbors the loop takes at most 7 cycles without contention, and a lane can
have up to four pops in flight. The loop's stages are the following.

=====  =================================================================
Cycle  Step
=====  =================================================================
1      pop and bitmap cache lookup
2      bitmap read of the rows that miss the cache
3      capture and free-neighbor mask
4, 5   tile reads of the words with free neighbors, the two other-row
       words of one bank in successive cycles
6      band compares against the current visited bits
7      cross-lane check, claim write, moment input and push
=====  =================================================================

Every granted claim is broadcast to all lanes in the cycle in which it is
granted. Each lane applies it to its cached bitmap words, to its reads in
flight and to the candidates held between stages 6 and 7, so no candidate
reaches stage 7 holding a pixel granted in an earlier cycle. The cross-lane
check compares the stage-7 candidates of all lanes with each other and with
the grants of the previous cycle, in that one cycle, and the lowest lane
index wins a tie. A lane is clocked for the whole grow phase, so an idle lane
still applies every claim, and the start of each grow phase empties the
caches of every lane.

A bitmap bank takes at most as many claim writes in a cycle as it has free
ports, merged by word with the bit mask. A candidate beyond that is not
granted and retries, so every granted claim is written in the cycle of its
grant. A bitmap read is held back while a stage-7 candidate lies in its
word, so no read is presented in a cycle in which its word is written, and
port b takes no claim write while a read of its bank waits. Claims written
in the cycle after the read are merged into the data as it returns. A write
bypass is not used, because a claim's bit mask does not carry the bits that
the word already holds.

A lane whose frontier is full spills accepted pixels to the seed queue. The
queue head goes to a lane that grows the head's region and has room in its
frontier and no claim in that cycle, so most spilled pixels return to the
lane that spilled them and no flush is needed. Only when no such lane exists
does an idle lane take the head, whatever region it belongs to. When the
region changes, that lane flushes its moment unit first and
``region_dispatch`` fetches the region's descriptor words for it.

The queue's depth grows with the area that a region has grown rather than
with its growth front, so a large open region can fill the 512 entries. A
spill into a full queue is not stored. Its pixel is already claimed and
counted, and only the tests of its neighbors are lost, so ``region_rescan``
marks the region's slot and recovers them before the grow phase ends. A
tile without such a drop runs exactly as it would without the rescan.

When the grow phase would otherwise end (dispatch finished, every lane idle,
the queue and the refills empty), the rescan takes the lowest marked slot,
clears its mark and reads the region's window from the descriptor table. It
then holds the queue from the lanes and reads the visited bitmap over the
window through the refine scanner's port, one 16-pixel word of a row pair
every 3 cycles, keeping the rows above and below. It pushes into the queue,
with the slot, every visited pixel of the window that has an unvisited
4-neighbor inside the window, and it pushes only while the queue holds fewer
than 256 entries. When the queue reaches 256 entries or the window ends, the
queue is released, the lanes take the pixels as refills of that slot and
grow them, and the scan resumes where it stopped once the lanes are idle and
the queue is empty again. A spill dropped during this pass marks the slot
again, so another pass follows. The grow phase ends when no slot is marked,
no pass runs, every lane is idle, the queue is empty and every flush has
been written.

A pass without a drop leaves the region exact. Let p be a visited pixel of
the window and q an in-band 4-neighbor of p inside it. If p was visited when
the scan read it and q was not, p was pushed and a lane then tested q. If p
was claimed later in the pass, the lane that claimed it tested q, since no
spill was lost. Visited bits are never cleared within a tile, so q is
visited when the pass ends. The visited pixels of the window are then closed
under in-band 4-neighbors, and a pixel is only ever claimed as an in-band
window neighbor of a claimed pixel, so they are exactly the region of
section 1.3.

The passes end. A pass reads each word of its window once, and the lanes
stop when no free in-band neighbor is left. A pass with a drop has filled
the queue with 512 distinct claimed pixels, of which at most 256 came from
the scan, so the pass claimed at least 256 new pixels. The grow phase claims
at least 512 pixels before its first drop, so a tile has at most
(4,096 - 512) / 256 = 14 passes with a drop, and each marked slot ends with
one pass without a drop. A pass over a 64-pixel-wide window of 64 rows
takes 33 x 4 x 3 = 396 cycles of bitmap reads, one cycle for each pushed
pixel, and the time that the lanes need to pop the pushed pixels and grow
the new ones.

The following figures were measured in testbench runs of generated tiles,
which are not among the committed cases. Each tile holds one component whose
body is in band over its whole window at (0, 0), with two pads of 3 x 2
pixels in rows 62 and 63 (3 x 1 pixels in row 63 beside the 64 x 63 body)
and every other pixel out of both bands. Pass cycles are the cycles in which
a rescan pass runs, and grow cycles are the GROW_CYCLES register.

===================  ======  =============  ==========  ======  ===========  ==============
Body window          Seed    Deepest queue  Drops       Passes  Pass cycles  Grow cycles
===================  ======  =============  ==========  ======  ===========  ==============
48 x 48              middle  411            0           0       0            2,638
52 x 52              middle  494            0           0       0            3,043
56 x 56              middle  478 to 512     0 to 216    0 or 1  0, 352-390   3,545 to 3,825
60 x 60              middle  512            162         1       396          4,219
64 x 62              middle  512            201         1       412          4,651
64 x 63              middle  512            256 to 364  1       422 to 462   4,564 to 4,649
56 x 56 to 64 x 63   corner  184 to 444     0           0       0            3,211 to 4,389
64 x 62, 5% holes    middle  512            216         1       1,986        6,177
===================  ======  =============  ==========  ======  ===========  ==============

No tile of the throughput class of section 2 (at most 2,048 region pixels)
was seen to drop a spill. Single bodies of 2,032 to 2,108 pixels (64 x 32,
32 x 64, 45 x 46 and 46 x 45 pixels, a disc and a diamond), seeded in the
middle or a corner, reached queue depths of 1 to 338 entries. No depth below
512 entries is proven for that class, and a drop there would cost a rescan
but never a pixel.

The testbench's spill run holds the grow phase of its rescanned tiles to
2% above the GROW_CYCLES that they take in that run at commit 42b87d0
(4,167, 4,169, 4,567 and 4,649 cycles), so that a rescan pushing pixels it
need not push is seen in the cycles, although the records stay exact. These
tiles are the committed cases, not the generated tiles of the table above.
The ceilings are given in the following table.

=====================================  =======
Tile of the spill run                  Ceiling
=====================================  =======
overflow case, first tile (64 x 56)    4,251
largebody case, 60 x 60 body           4,253
largebody case, 64 x 62 body           4,659
largebody case, 64 x 63 body           4,742
=====================================  =======

1.5 Records and refine passes
-----------------------------

A moment unit flushes its sums to the region's record slot. The first flush
to a slot in a tile writes the sums, and every later flush reads, adds and
writes. A written flag per slot, cleared at tile start, tells the two apart,
and a slot never written in a tile reads as zero. Flushes pass the record
store one at a time. The store tests the written flag of a flush only after
every word of the previous flush has been written, so two lanes that flush
the same slot in one cycle are taken in turn and the second adds to the
result of the first. RTL assertions in the record store check this at the
macro ports.

Pass 1 solves each region from its grown sums. Passes 2 and 3 rescan the
region's window: a pixel takes part when its visited bit in the current half
is set and it lies in the window. Its weight follows from its residual
against the previous plane (section 3.4), and the nine sums are formed again
with that weight. The pixel count N is not recomputed.

The plane of a region is the result of pass 3. Its flags record an empty
region (EMPTY), a singular system in the pass that produced the plane
(SINGULAR), and a pass 2 or 3 without inliers that kept the previous plane
(NO_INLIER).


2. Tile schedule and cycle budget
=================================

The block must complete one worst-case tile every 3,600 ``clk`` cycles at
four lanes in a sustained run with the verdict stream always ready. A
worst-case tile has 16 components, 48 regions and 2,048 region pixels, which
is half the tile. The testbench measures the figure ``tile_cycles`` as the
largest interval between the last verdicts of consecutive tiles. Its
workload run streams the budget and line-pad tiles of section 2.2 after its
own, so the figure covers all three. The next tile streams in during the
three phases and needs at most 1,024 cycles, so the input never sets the
pace.

The figure does not hold for every tile of that class. A lane grows one
region at a time, and a region one pixel wide gives its lane one pop per
grow loop, so the grow phase follows the longest walks that the lanes are
given rather than the pixel count. The longest one-pixel-wide region of the
three cases above is a line pad of 14 pixels. The testbench's thin and path
runs, which are listed as misses, measure the tiles of the following table
in sustained runs. Each thin tile holds 16 components in columns four
pixels apart, each a body of two columns between two line pads of L
pixels, with 2,048 region pixels. The path tile holds one body that is a
serpentine path of 2,043 pixels.

==========================  ============  =============
Tiles                       Grow cycles   Tile interval
==========================  ============  =============
thin, L = 32                2,546, 2,570  4,279
thin, L = 48                3,190, 3,216  5,205
thin, L = 56                3,495         5,612
path, 2,043 pixels          12,777        14,186
==========================  ============  =============

The path takes 6.25 cycles a pixel, because each of its pixels is found
only from the one before it, one grow loop later. No lane count or lane
schedule brings such a tile within 3,600 cycles, since 2,043 loops of even
2 cycles take 4,086.

The budget at ``LANES`` = 4 is divided as follows.

==================  ==================================================  ======
Phase               Bound                                               Cycles
==================  ==================================================  ======
Grow                lane issue and memory ports (section 2.1)           1,450
Refine and verdict  solves or window scans, start and drain (2.2)       1,510
Margin                                                                    640
Total                                                                   3,600
==================  ==================================================  ======

2.1 Grow phase
--------------

A lane issues one pop every 2 cycles, so four lanes pop 2 pixels a cycle and
the 2,048 pops take 1,024 cycles. The remaining 426 cycles of the grow budget
cover region dispatch and descriptor reads, the loop fill at each of the 48
region starts, the flushes, and the tail in which fewer regions remain than
lanes. The 2,048 pops make about 3,300 neighbor tests.

Each pop needs the visited bits of three rows (its own row in its own bank,
the rows above and below in the other bank), the heights of its free
neighbors, and on average one claim write. The ports and the demand a pop can
place on them are compared below.

============================  =====  ======================  ==================
Resource                      Ports  Demand a pop, no reuse  Allowed at 2 pops
============================  =====  ======================  ==================
Visited bitmap, two 2P banks  4      3 reads and 1 write     2
Active tile, two 1P banks     2      about 1.3 reads         1
============================  =====  ======================  ==================

Without reuse the phase is bound by the bitmap at one pop a cycle, about
2,200 cycles, which leaves no margin. Each lane therefore keeps its last
bitmap words and tile words in small caches, and the claim broadcast keeps
the cached bitmap words current. Up to four lanes the phase must be bound by
the lanes and scale as 1/LANES. At five lanes the ports bound it unless the
caches cut the demand below 2 bitmap and 1 tile access a pop.

The planned grow and tile cycles for each lane count follow from this bound,
with the grow budget scaled as 1/LANES and limited by the ports at five
lanes.
The port model of the reference model replaces them (section 7.1).

=====  ================  ================
LANES  Grow cycles       Tile cycles
=====  ================  ================
3      1,930             3,440
4      1,450             2,960
5      1,160 to 1,450    2,670 to 2,960
=====  ================  ================

The testbench's workload run (``+test=workload``, its 29 workload, budget
and line-pad tiles) was repeated on trial builds of commit 7a09cec with
``LANES`` set to 2, 3 and 5. The grow cycles of each tile and, over the run,
the tile banks' busy share and the lane-cycles in which a lane waited for a
tile read are given in the following table.

=====  ==============  ==============  =======  ==========  ==========
LANES  Grow cycles     Against four    4/LANES  Tile banks  Tile read
                       lanes                    busy        waits
=====  ==============  ==============  =======  ==========  ==========
3      1,991 to 2,606  1.21 to 1.30    1.33     45%         12,478
4      1,613 to 2,109  1               1        57%         23,029
5      1,397 to 1,817  0.85 to 0.91    0.80     65%         34,282
=====  ==============  ==============  =======  ==========  ==========

The grow cycles do not scale exactly as 1/LANES, because region dispatch,
descriptor reads, the loop fill at each region start, the flushes and the
tail do not depend on the lane count. A fixed part F and a part W/LANES,
fitted to the sums at three and four lanes, give F = 424 cycles a tile,
close to the 426 cycles that the budget above sets aside for these, and the
two-lane build comes within 2.3% of the fit. The part that the lanes share
therefore scales inversely with the lane count up to four lanes, which is
how the block meets the requirement that the grow share scale as 1/LANES.
At five lanes the grow cycles lie 3.8% above the fit (0.88 of four lanes'
over the run, against 0.85 by the fit and 0.80 by 1/LANES), while the lanes
wait half as long again for the tile banks as at four. The tile-bank ports
take part of the fifth lane's gain, so at five lanes the requirement is not
met.

2.2 Refine and verdict phases
-----------------------------

The refine phase starts when the last grow flush has been written. It makes
144 solves (48 regions, 3 passes) and two scans per region. The solver takes
one solve every 8 cycles, so the solves alone need 1,152 cycles. The scanner
works on later regions while the solver works on earlier ones, and the phase
takes the longer of the solves and the scans, plus a start of about 80
cycles and a drain of about 110 cycles.

The scanner reads one word of four pixels from each row bank in a cycle, so
it covers two rows at a time. A region is not scanned over its whole window.
Ahead of the region's pass-2 scan, a bitmap probe reads the visited bits of
the window and finds the smallest rectangle of whole words and rows that
holds every visited pixel of it. The probe writes the rectangle to record
word 4, and both scans of the region read it from there. A rectangle that
spans W words of a row and P row pairs takes W x P cycles a pass.

Row pairs start on the first row of the rectangle when that row is odd, the
last row is even and the rectangle lies in one 16-pixel bitmap word, because
that saves a pair. Such a pair takes its upper row from the odd bank and its
lower row from the even bank one address on. Each bitmap read then gives
the lower row of one pair and the upper row of the next, and a lead read
before the first word gives the first upper row. The lead read costs one
cycle when the region before it read the bitmap in its last cycle.

The probe starts with the refine phase and uses the bitmap port in the
cycles that the word issue leaves free. A pass-2 fetch waits until the
probe has written its region. A window one word wide is not read, because
its probe would take as many reads as its scan, and its rectangle is the
window. A window without visited pixels is scanned as one empty word.

The windows of the budget and line-pad cases of the testbench give the
following rectangles and cycles a pass, rows counted within the
16 x 16-pixel cell of each component.

=================================  ============  =====  =========  ======
Window                             Region        Words  Row pairs  Cycles
=================================  ============  =====  =========  ======
body, 10 x 14, rows 1 to 14        rows 3 to 12  4      5, odd     20
body, 14 x 10, rows 3 to 12        rows 3 to 12  4      5, odd     20
body, 10 x 10, rows 3 to 12        whole         4      5, odd     20
pad, 2 x 7, rows 4 to 10           whole         1      4          4
pad, 7 x 2, rows 1 and 2           whole         2      1, odd     2
line pad, 1 x 14, rows 1 to 14     whole         1      7, odd     7
line pad, 14 x 1, row 2 or 13      whole         4      1          4
=================================  ============  =====  =========  ======

The scanner issues words for 808 to 816 cycles in a budget tile and for 896
to 1,088 cycles in a line-pad tile, counted in simulation of the bench runs.

A region's sums leave the accumulators for a wait register and then for the
hold register, in which they are moved to the seed origin in 11 cycles. The
last word of a region is therefore issued no sooner than 12 cycles after the
last word of the region two before it, and at most three scanned regions
wait for the solver. A short region that follows a long one costs only its
own words, but in a run of short regions each waits for the hold register.
Three region contexts let the next region but one be set up while a short
region is scanned, and a set-up takes 5 cycles. A context is freed when its
region enters the hold register, so passes 2 and 3 of a 48-region tile take
at least 96 x 11 = 1,056 cycles. The line-pad tiles come within about
130 cycles of this bound.

Pass-3 scans follow the pass-2 scans eight regions behind, so the solver
receives both passes interleaved to the end of the tile. The first scan
starts once the first pass-1 plane has been written. The drain covers the
scan pipeline, the move to the seed origin, the last solve and the last pad
test. The 16 pad tests overlap the last solves.

The refine and verdict phase (TILE_CYCLES less GROW_CYCLES), the grow phase
and the tile interval are listed below for the tiles of ``+test=workload``,
which streams the budget and line-pad tiles after its own, at commit 16dfd48.

=================  ===============  ==================  ==============  ==============
Tiles              Bound            Refine and verdict  Grow            Tile interval
=================  ===============  ==================  ==============  ==============
workload           solves           1,299 to 1,302      1,613 to 1,658  2,952
budget             solves and hold  1,347               1,814 to 1,876  3,225
line-pad           hold register    1,347 to 1,379      1,813 to 2,109  3,490
=================  ===============  ==================  ==============  ==============

The testbench holds every sustained tile of the workload run to the largest
figure of its row, and the tiles of a case that runs alone to the same
figures. The budget tiles run alone (``+test=budget``, commit b1dd555)
take 1,848 to 1,910 grow cycles and intervals of up to 3,259 cycles, above
their row, so that run is a listed miss. The line-pad tiles run alone stay
within their row.

The largest interval is that of line-pad tile 6, whose grow phase takes
2,109 cycles, because a lane follows a pad one pixel wide at one pixel a
loop. Its refine and verdict phase takes 1,379 cycles and leaves 110 cycles
of the 3,600.

Record traffic is 8 reads and 8 writes per region per pass, 768 accesses a
pass, which take 384 cycles on the two ports and fit beside the scans. The
probe adds one write of word 4 per region, and each scan one read of it.


3. Arithmetic
=============

Every quantity is an integer or a fixed-point value with the formats of
section 3.1. All sums are exact, and rounding and saturation happen only in
the solver and the pad test, following the rules of section 3.2.

3.1 Formats
-----------

The formats of the inputs, the descriptor fields and the results are listed
below. Heights are in height steps, the least step of the height map.

==================================  ===============================  ====================
Quantity                            Format                           Range
==================================  ===============================  ====================
height z                            12-bit unsigned                  0 to 4,095
confidence, weight w                4-bit unsigned                   0 to 15
seed offsets dx = x - sx, dy        7-bit signed                     -63 to 63
a, height at the seed               16-bit unsigned, 4 fraction      0 to 4,095.9375
b, c, slopes in steps per pixel     24-bit signed, 12 fraction       -2,048 to 2,047.9998
RESID_T1, RESID_T2                  12-bit unsigned                  0 to 4,095
nominal height, lift and e2e limit  12-bit unsigned                  0 to 4,095
tilt limit, steps per pixel         8-bit unsigned, 8 fraction       0 to 0.996
residual R                          31-bit signed, 12 fraction       below 2^30
lift, verdict field                 16-bit signed, 4 fraction        -2,048 to 2,047.9375
end-to-end difference E             31-bit signed, 12 fraction       below 2^30
==================================  ===============================  ====================

3.2 Rounding and saturation
---------------------------

Round(x) rounds the magnitude of x to nearest by adding half an LSB and
truncating, and then restores the sign, so ties go away from zero. This is
the rounding quantizer of *Number Representation, Quantization Effects, and
Filter Structures*, section "Rounding and Truncation", applied to the
magnitude. Its error lies within half a step, as *Digital Filter Structures
and Quantization Effects*, section 6.3, gives for rounding. Truncation would
bias every plane by half a step, and applying the rule to the magnitude keeps
a slope and its mirror image equal in size.

Sat16u clamps to [0, 65535] and Sat24s to [-2^23, 2^23 - 1]. The verdict's
lift field clamps to [-2^15, 2^15 - 1]. A result never wraps, because a
wrapped slope or height would change sign and turn a pass into a failure.
This is the clipping quantizer of *Digital Filter Structures and Quantization
Effects*, section 6.7, and the choice of *Number Representation, Quantization
Effects, and Filter Structures*, section "Saturation vs Wrap-Around", and of
*IIR Filter Structures*, section "Finite-Precision Effects".

The accumulators are never rounded or saturated. They are sized for the
worst-case region (section 3.3), so no sum can overflow for any input. This
is the worst-case bound of *Number Representation, Quantization Effects, and
Filter Structures*, section "Scaling to Prevent Overflow", and criterion 1 of
*Digital Filter Structures and Quantization Effects*, section 6.7. A product
of two M-bit operands needs 2M bits, and reducing it adds an error each time
(*Digital Filters Design for Signal and Image Processing*, section 7.4.3.4).
Products therefore keep their full width, and each result is rounded once,
when it is stored, as *IIR Filter Structures*, section "Direct Form I", does
with a double-length accumulator.

3.3 Moment sums
---------------

For each pixel of a region the moment unit takes w = confidence (pass 1) and
z = height, with dx and dy relative to the region's seed. The worst-case
region is the whole tile, 4,096 pixels of weight 15 and height 4,095, with
every offset taken at 63 in magnitude. Every sum is sized for it as
follows.

========  ====================  =============================================  ===========
Sum       Definition            Worst-case magnitude                           Width
========  ====================  =============================================  ===========
S         sum w                 4,096 x 15 = 61,440 < 2^16                     16 unsigned
Sx, Sy    sum w*dx, w*dy        61,440 x 63 = 3,870,720 < 2^22                 23 signed
Sz        sum w*z               61,440 x 4,095 = 251,596,800 < 2^28            28 unsigned
Sxx, Syy  sum w*dx*dx, w*dy*dy  61,440 x 3,969 = 243,855,360 < 2^28            28 unsigned
Sxy       sum w*dx*dy           243,855,360 < 2^28                             29 signed
Sxz, Syz  sum w*dx*z, w*dy*z    61,440 x 63 x 4,095 = 15,850,598,400 < 2^34    35 signed
N         pixel count           4,096 < 2^13                                   13 unsigned
========  ====================  =============================================  ===========

The nine weighted sums take 245 bits. They are packed LSB first as S [15:0],
Sx [38:16], Sy [61:39], Sz [89:62], Sxx [117:90], Syy [145:118], Sxy
[174:146], Sxz [209:175] and Syz [244:210]. In passes 2 and 3 the weight
never exceeds the confidence, so the same widths hold.

3.4 Residual weights
--------------------

In passes 2 and 3 every pixel of the region is weighted by its residual
against the previous plane (a, b, c). The residual is exact, with 12 fraction
bits::

    R  = (z << 12) - ((a << 8) + b*dx + c*dy)

    w' = conf        if |R| <= (RESID_T1 << 12)
         conf >> 1   else if |R| <= (RESID_T2 << 12)
         0           otherwise

The terms z << 12 and a << 8 lie in [0, 2^24) and enter R with opposite
signs, and b*dx and c*dy are at most 63 x 2^23 in magnitude. So
\|R\| < 2^24 + 63 x 2^24 = 2^30, and R fits 31 bits signed. The nine sums are
then formed with w' in place of w.

3.5 Plane solve
---------------

The solver takes the nine sums of a region and returns a, b, c and its
flags. The results must equal the following definition bit for bit, and the
solver's micro-architecture is otherwise free.

1. If S = 0, pass 1 returns a = b = c = 0 with EMPTY, and passes 2 and 3
   keep the previous plane and set NO_INLIER. The solve stops here.
2. The centred moments are formed exactly::

       Cxx = S*Sxx - Sx*Sx      Cyy = S*Syy - Sy*Sy      Cxy = S*Sxy - Sx*Sy
       Cxz = S*Sxz - Sx*Sz      Cyz = S*Syz - Sy*Sz

3. k1 is the smallest k >= 0 with max(\|Cxx\|, \|Cyy\|, \|Cxy\|) < 2^(22+k), and
   mxx = Round(Cxx / 2^k1), likewise myy and mxy. k2 is the smallest k >= 0
   with max(\|Cxz\|, \|Cyz\|) < 2^(22+k), and mxz and myz are formed alike.
4. The products are exact::

       P  = mxx*myy             D  = P - mxy*mxy
       Nb = mxz*myy - myz*mxy   Nc = myz*mxx - mxz*mxy

5. The system is singular if D <= (P >> 10), which includes D <= 0. A
   singular solve returns a = Sat16u(Round(16*Sz / S)), b = c = 0 and
   SINGULAR.
6. Otherwise e = max(0, bitlen(D) - 24) and Dm = Round(D / 2^e). If
   Dm = 2^24, then Dm = 2^23 and e = e + 1. With t = 12 + k2 - k1 - e::

       b = Sat24s(Round(Nb * 2^t / Dm))
       c = Sat24s(Round(Nc * 2^t / Dm))

   t can be negative, and the division is one of exact rationals.
7. The height at the seed is::

       a = Sat16u(Round((Sz * 2^16 - (b*Sx + c*Sy) * 2^4) / (S * 2^12)))

   Sat16u of a negative value is 0.

A region's final flags are EMPTY from pass 1, SINGULAR if the pass that
produced the final plane was singular, and NO_INLIER if pass 2 or 3 kept the
previous plane. A pass that keeps the plane keeps the earlier flags and adds
NO_INLIER. An empty region stays empty, because passes 2 and 3 find no
visited pixels in it.

The widths inside the solve follow from section 3.3. Each centred moment
is half a sum over all ordered pixel pairs, for example
Cxz = 1/2 sum w_i*w_j*(dx_i - dx_j)*(z_i - z_j). Two pixels of one tile lie
at most 63 apart, and the weight products add up to S^2 < 2^32, so
0 <= Cxx, Cyy < 2^43, \|Cxy\| < 2^43 and \|Cxz\|, \|Cyz\| <= S^2 x 63 x 4,095 / 2
< 2^49. The products S*Sxz and Sx*Sz are each below 2^50 before the
subtraction. The scale k1 is therefore at most 21 and k2 at most 27, every
mantissa is at most 2^22 in magnitude and fits 24 bits signed, P and \|D\| are
at most 2^44, \|Nb\| and \|Nc\| at most 2^45, e is at most 21, and t lies
between -30 and 39.

The singular test treats a region as a line when the squared correlation of
its x and y offsets exceeds about 1 - 2^-10, which covers single pixels,
rows, columns and diagonals.

3.6 Pad test
------------

The pad test of component c takes the body plane (ab, bb, cb), the pad planes
with their flags and counts, and the pad seeds (xA, yA) and (xB, yB). A pad
is usable when its N > 0 and its EMPTY flag is clear.

::

    ref       = (aA + aB + 1) >> 1      both pads usable
                aA or aB                one pad usable
                0                       no pad usable
    lift      = ab - ref - (nominal << 4)
    lift_fail = lift > (lift_limit << 4)
    tilt_fail = |bb| > (tilt_limit << 4)  or  |cb| > (tilt_limit << 4)
    E         = bb*(xA - xB) + cb*(yA - yB)
    tomb_fail = |E| > (e2e_limit << 12)
    missing   = (body N == 0)

When the body is missing, the three fail bits and the lift field are 0. The
lift has 4 fraction bits and lies within [-131,055, 65,535], so it is formed
in 18 bits signed, and the verdict field is Sat16s(lift). The tilt limit has
8 fraction bits and is shifted by 4 to meet the 12 fraction bits of the
slopes. E has 12 fraction bits, and \|E\| <= 2 x 63 x 2^23 < 2^30. The verdict
word is specified in the interface specification, section 3.


4. Memories
===========

All ten macros are the kit's, each behind a wrapper that ties ``*_DLY`` to 1
and the BIST inputs inactive and holds the macro enables inactive while
``test_mode`` is 1. The wrapper's instance carries the name below, and the
macro inside it is ``u_macro``.

.. list-table::
   :header-rows: 1
   :widths: 26 30 18 26

   * - Instance
     - Macro
     - Use
     - Word and address
   * - ``u_tile0_even``, ``u_tile0_odd``, ``u_tile1_even``, ``u_tile1_odd``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - two tiles, bank y[0]
     - 4 pixels of one beat, {y[5:1], x[5:2]}
   * - ``u_visit_even``, ``u_visit_odd``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - visited bitmap, bank y[0]
     - bit i is pixel x = 16*x[5:4] + i, {half, y[5:1], x[5:4]}
   * - ``u_seed_queue``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - seed queue
     - one spilled or rescanned pixel with its slot
   * - ``u_record_lo``, ``u_record_hi``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - region records
     - {slot[5:0], word[2:0]}
   * - ``u_descriptors``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - descriptor table
     - {page, comp[3:0], word[2:0]}

4.1 Access timing
-----------------

Every wrapper registers the macro output, so reads have a latency of 2. A
request presented at the wrapper inputs in cycle n, driven from flops, is
sampled by the macro at the edge that ends cycle n, the capture register
takes the macro output at the edge that ends cycle n+1, and the data is valid
in cycle n+2. A write presented in cycle n is done at the edge that ends
cycle n, and a read of that word presented in cycle n+1 or later returns the
new data. The capture register holds its value until the next read.

The macros' clock-to-output at the slow corner is 6.4 to 6.7 ns for the
512-word macros and 5.1 ns for the 256-word macros, against a period of
8.695 ns. The capture register is therefore placed at the macro pins with no
logic in between, while the address may pass one level of muxing, because it
has about 5 ns of slack.

The flow places every capture register before global placement
(``flow/capture_place.tcl``): each flop that an SRAM output drives goes to
the free site nearest its pin in the rows in front of the pin edge, with
room for its family's strongest drive, and is set FIRM, so that neither
global nor detailed placement moves it. Left to the placer, these
registers lay 43 to 192 um from their pins on average and up to 355 um
(R15, and the placement of the ``synth -nofsm`` netlist), and 13 ``A_DOUT``
pins of R15 carried more than the macro's 64 fF at the fast corner. On the
input of global placement of both netlists the step fixes 426 registers,
16.4 um from their pins on average and 28.0 um at most.

On a two-port macro the two ports never address one word in one cycle when
either writes. The requester avoids it, and the bitmap wrapper asserts it.

4.2 Records
-----------

A record slot holds 8 words in each record macro. Word k of ``u_record_lo``
holds bits [32k+31:32k] of the packed moment vector of section 3.3, padded
with zeros to 256 bits. ``u_record_hi`` holds the count, the flags and the
plane as follows.

====  =========  ==============================================
Word  Bits       Field
====  =========  ==============================================
0     12:0       N, pixel count
0     16         0
1     15:0       a
1     16         EMPTY
1     17         SINGULAR
1     18         NO_INLIER
2     31:0       b, sign-extended
3     31:0       c, sign-extended
4     3:0        last 4-pixel word of the scanned rectangle
4     7:4        first 4-pixel word of the scanned rectangle
4     13:8       last row of the scanned rectangle
4     19:14      first row of the scanned rectangle
4     20         no visited pixel in the window
5-7              unused
====  =========  ==============================================

4.3 Bitmap initialization
-------------------------

After every release of ``rst_n`` both halves of the bitmap are cleared (256
words a bank) before the first grow, and STATUS[5] shows completion. The
clear writes one word a bank in each of the first 256 cycles out of reset,
so STATUS[5] rises at the 258th ``clk`` edge after ``rst_n`` rises, or the
259th when the first flop of the reset synchronizer resolves late. The clear
overlaps the first tile's 1,024-beat input, so it costs no throughput.

During the refine phase the idle half is cleared for the next tile on the
port that the refine reads leave free. That clear takes 128 cycles from the
second cycle of the refine phase. A tile start waits for it, but it never
delays one, because the refine and verdict phase of every tile is longer:
each region's three planes come from three solves in turn, each about 55
cycles from the solver's input to its plane, and the shortest phase in the
testbench (a tile of one component without a body) takes 313 cycles.


5. Floorplan and clocking
=========================

5.1 Outline
-----------

Starting utilization counts standard cells, with scan, and macros over the
core, as the flow's floorplan command counts it. The macro areas follow from
the kit's abstracts.

====================================  =======  ================  ==========
Macro                                 Count    Size (um)         Area (mm2)
====================================  =======  ================  ==========
RM_IHPSG13_1P_512x64_c2_bm_bist       4        784.48 x 191.34   0.600
RM_IHPSG13_2P_256x16_c2_bm_bist       2        419.95 x 136.97   0.115
RM_IHPSG13_2P_512x32_c2_bm_bist       3        685.49 x 219.77   0.452
RM_IHPSG13_1P_256x32_c2_bm_bist       1        416.64 x 118.78   0.049
Total                                 10                         1.217
====================================  =======  ================  ==========

With about 0.59 mm2 of standard cells (31,000 cells at about 19 um2) and
1.217 mm2 of macros, 53% gives a core of (0.59 + 1.217) / 0.53 = 3.41 mm2.
At an aspect ratio of 1.3:1 the core is about 2.10 x 1.62 mm, and the die
adds the ring margin. The trial synthesis replaces the cell area, and the
outline is fixed at RTL freeze.

The frozen outline was derived once from the synthesized netlist of the
frozen RTL (``synth -nofsm``). Every flop is counted at the area of its scan
twin, since scan replaces it in the floorplan step, ABC's buffers are left
out because that step removes them, and every load of a tie cell is given a
tie of its own, as the step's tie repair does. The result is given in the
following table.

================================  ==============================
Quantity                          Frozen value
================================  ==============================
Standard cells with scan          2,274,180 um2 (17,482 flops)
Macros                            1,216,890 um2
Core at 53% and 1.3:1             2,926.08 x 2,252.88 um
Margin                            17.76 um (37 sites), 18.90 um (5 rows)
Core box                          (17.76, 18.90) to (2,943.84, 2,271.78)
Die                               2,961.60 x 2,290.68 um, 6,784,077 um2
================================  ==============================

The core width is rounded to whole 0.48 um sites and the height to whole
3.78 um rows. The flow takes these numbers as they stand, and the
specification's goal on the die area (6.71 to 6.86 mm2) holds them.
The floorplan check still measures the starting utilization against 53%.

5.2 Macro placement
-------------------

Every macro has its pins on its bottom edge, on Metal2. No macro is rotated,
and each faces the logic it serves. Data enters at the north and leaves at
the east, and the macros are placed along that flow.

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 36

   * - Place
     - Macros
     - Orientation
     - Reason
   * - North row
     - ``u_tile0_even``, ``u_tile1_even``, with the height-stream pins in
       the gap between them
     - R0, pins down
     - the input enters at the north, and the even banks face the lanes
   * - South row
     - ``u_tile0_odd``, ``u_tile1_odd``
     - MX, pins up
     - the odd banks face the lanes from the other side
   * - West column
     - ``u_seed_queue``, ``u_visit_even``, ``u_visit_odd``, packed under
       the north row
     - R0, pins down
     - the grow memories sit beside the lanes
   * - East column
     - ``u_record_lo``, ``u_record_hi``, ``u_descriptors``, packed under
       the north row
     - R0, pins down
     - records between the moment units and the solver, descriptors above
       the bay that holds the solver and pad test
   * - Centre
     - no macro
     -
     - lanes and cross-lane check in the west half, solver, refine scanner
       and pad test in the east half

The frozen outline has 2,926 x 2,253 um of core. The two
rows take 2 x 191 um of its height, which leaves 1,870 um for the columns.
The west column stacks 220 + 2 x 137 = 494 um of macros and the east column
2 x 220 + 119 = 559 um. Each column is 685 um wide at its widest, which
leaves a centre about 1,556 um wide between them.

5.3 Channels and routing
------------------------

The macros block Metal1 to Metal4, so only Metal5 crosses a macro, and it
runs east to west. A net between logic above and below a column macro must
therefore go round the macro's open end. The lane-to-bank buses cross the
north and south channels on Metal2 to Metal4. A tile macro has about 205
used pins along its 784 um edge, which leave it vertically at the 0.48 um
pitch of Metal2 and Metal4. A channel below a macro is given 0.48 um of
height for each pin that escapes into it, and at least 40 um, which gives
about 95 horizontal Metal3 tracks at 0.42 um.

Both columns are packed. Their macros are stacked down from the north row,
each channel as tall as its pins need and at least 80 um, and the height
left over forms one bay above the south row, open to the centre along its
whole height. The two channels between column macros are closed to
placement by hard blockages, except for the rows under the pins, which
hold the tie cells and capture registers of the macro above: as many rows
as those cells fill at half their length, and at least two (FLW-0913).
Logic placed further into them was clocked and buffered from the far side
of a macro and overflowed the global route over it, and 40 um packed
channels overflowed where their buses leave the column (run R08). Two open
rows left 173 of ``u_record_lo``'s 255 tie cells above that macro, with
4,510 gcells of global-route overflow (R23). The west channels of the
current outline are given in the following table.

===================================  =============  ===========  ==========
West channel                         Escaping pins  Height (um)  Placement
===================================  =============  ===========  ==========
``u_tile0_even`` to seed queue       141            80.0         soft mouth
Seed queue to ``u_visit_even``       60             80.0         five rows
``u_visit_even`` to ``u_visit_odd``  87             80.0         three rows
``u_visit_odd`` to south row         87 + 141       1,121.4      open bay
===================================  =============  ===========  ==========

The east column is packed in the same way, with channels of 80 um and a
bay of 1,071.9 um above the south row (``flow/macros.tcl``, FLW-0912). Up to
R22 it shared its spare height among its channels in proportion to need,
and the plane solver filled the channels on both sides of ``u_record_hi``.
R16's worst setup path crossed that macro four times, each net round its
open end: 267 to 324 fF a net at sign-off, for cells about 270 um apart
in y. The verdict-stream pins moved with it from the channel under the
records to the east edge of the bay. Soft blockages keep global placement
out of the last 60 um of the top channel of each column, where the buses
turn toward the centre.

Before global route the flow replaces the platform's tracks on Metal1 to
Metal5 by tracks on the cells' grid, 0.48 um apart in x and 0.42 um in y
(``flow/route_setup.tcl``). The SRAM pins are 0.26 um squares on Metal2, and
the macros are placed for the floorplan and not for this grid, so many pins
are crossed by no vertical track and some by no track at all. The router
reaches them by planar access on Metal2. In both pin-access passes of R12's
detailed route it found an access point for every macro pin
(``#macroNoAp = 0``, 5,135 planar and no via access points), and it gave no
access error. Its only warning about them, DRT-0418 ("has no pins on
routing grid"), names the 89 pins that no Metal2 track crosses in either
direction, all on ``u_visit_even``, whose pin row falls between two
horizontal tracks. R03, with an earlier macro placement, named 259.
``make macro-access`` reads the routed database back and finds a wire at
every connected SRAM pin, with the same counts on R12 and R15, as given in
the following table.

=================================  =====  =========  ==================
SRAM signal pins crossed by        Pins   Connected  Reached by a wire
=================================  =====  =========  ==================
A vertical Metal2 track            1,732  1,664      1,664
A horizontal Metal2 track only     1,309  1,265      1,265
No Metal2 track                    89     83         83
=================================  =====  =========  ==================

The 118 pins that are not connected are unused read outputs (``A_DOUT`` of
the bitmap macros, the seed queue and ``u_record_hi``, and some ``B_DOUT``
bits), whose nets hold the pin alone and need no wire. The tracks therefore
stay on the cells' grid, and the macros are not moved onto it.

The SRAMs' views give OpenROAD neither the wire inside a macro nor the
gates that its pins reach, so ``check_antennas``, and signoff's antenna
item with it, cannot judge a net into or out of an SRAM. The kit's
cumulative antenna ratio is taken layer by layer over the metal that joins
a gate at that layer, and a driver or a diode protects only the part of a
net that the same layer joins; an SRAM input's own wire already takes up to
41% of the limit of 200. Before global route the flow therefore puts an
``sg13g2_antennanp`` beside every signal input of each SRAM and beside
every gate input that an SRAM output drives (``flow/pre_route.tcl`` and
``flow/macro_diodes.tcl``): 2,586 SRAM inputs and 426 gates in R54, 3,012
diodes. Each diode names the pin that it serves, and the post-route stage
and the repair rounds add one for any pin that a repair left without its
own, such as a buffer put behind an SRAM output. The diodes are legalized
with every other cell locked. Where a pin row is crowded they end further
off: in R54, 84 of the SRAM inputs' diodes lie more than 50 um from their
pins, up to 144 um (the west end of ``u_visit_even``, where the channel's
blockage leaves three rows below the macro's halo), and 3 of the gates'
more than 25 um.

``make antenna-strict`` judges the final GDS, with the metal and gates
inside the macros, by the kit's antenna deck in a stricter form made at run
time: on each layer a net part's metal counts unless that layer joins it to
a diode or a driver, and the deck's flag that clears a whole net with any
diode is held at 0 (``scripts/antenna_strict.py``). The check lists every
gate over a limit and fails on a ratio over 1.1 times it (220 against 200
for the cumulative metal), which this reading of the deck may report on a
net that meets the rule; it also fails on a report that it cannot read.
``make antenna-strict-test`` builds a gate under a Metal1 plate of 266
times its area and one of 150 times, and requires the first to fail and
the second to be left out.

5.4 Power grid
--------------

The grid uses Metal1 rails, Metal5 straps over and between the macros
(crossing the macros' Metal4 supply pins), and TopMetal1 and TopMetal2, with
the block's supply pins on TopMetal2. Static IR drop is at most 3% on each
rail. The level is flat, so the whole 3% belongs to it and is not shared
with another level.

5.5 Clocks
----------

The clock ``clk`` enters on the west edge, 222 um above the southwest
corner. A placed trunk takes it to the core's centre, and the tree builder
drives the clock gates, the ungated registers and the SRAM clock pins from
there. ``hclk`` enters on the south edge beside the AHB pins and serves only
the AHB front end and its half of the bridge.

Insertion delay from the clock port is at most 3.0 ns and skew at most
0.6 ns, both at the port registers, the flops and the macro clock pins. The
project's own script measures both, because the sign-off figures leave out
the macro clock pins.

Clock gates (``sg13g2_slgcp_1`` behind ``clock_gate``) turn off the lanes
and moment units outside the grow phase and the idle solver, and their test
enable is ``scan_en``. Synthesis adds a gate for every register enable that
holds at least eight registers, and puts 154 of them behind nine of the ten
gates of the RTL. Before the tree is built, each of these moves to the clock
ahead of its outer gate, and its enable becomes the AND of both enables. The
gated clock is the same, since the inner gate's latch holds its enable only
while the outer gate's clock is low, so every register passes exactly one
gate. Each gate is then split into clones placed at their sinks' centroid,
which drive their registers without a buffer between.

The clock constraints are given below.

=========  =======================  =====================  ==================
Clock      Period                   Setup uncertainty      Hold uncertainty
=========  =======================  =====================  ==================
``clk``    8.695 ns (115 MHz)       0.261 ns (3%)          0.05 ns
``hclk``   16.666 ns (60 MHz)       0.5 ns (3%)            0.05 ns
shift      40 ns (25 MHz), both     1.2 ns (3%)            0.05 ns
=========  =======================  =====================  ==================

The clock tree is built to the rules in the following table.

=====================  ==========================================================
Item                   Rule
=====================  ==========================================================
Trunk                  four ``sg13g2_buf_16``, 800 um apart, from the port to
                       the core's centre (2,381 um)
Clock routing          Metal4 and Metal5 only, default width and spacing, no
                       non-default rule
Gating levels          one
Gate clone             at most 8 sinks and 28 fF, counting 0.30 fF for each um
                       of the sinks' half-perimeter
Tree below the trunk   clusters of at most 8 sinks within 60 um, gates and
                       registers alike, buffers at most 400 um apart,
                       ``sg13g2_buf_16`` at the root and on the branches,
                       ``sg13g2_buf_8`` at the leaf clusters
SRAM clock pins        an ``sg13g2_buf_4`` of their own beside each macro,
                       on a tree net within 400 um, aimed 0.25 ns ahead of
                       the flops' mean clock
Balance after global   each clock gate, leaf buffer (with the gates it
route                  drives) or register hung on a branch net whose sinks
                       lie over 0.08 ns from the median of all ``clk`` sinks
                       (0.25 ns ahead of it for the SRAM clock buffers), on
                       the global routes' parasitics, moves to a tree net at
                       most 300 um away whose box crosses no SRAM; sinks
                       below the register tree's delay chain count 0.085 ns
                       earlier; three rounds, each routed incrementally
=====================  ==========================================================

The kit's fanout limit of 8 sets the cluster and clone sizes. A clone's load
is bounded by the clock-pin slew of 0.15 ns that sign-off allows at the
typical corner: the gate's output slews 0.02 ns plus 3.9 ns/pF there, so
28 fF gives 0.13 ns.

The insertion budget follows from the distance that the clock must travel
and from the delay of a repeated wire. The farthest register lies 4,180 um
from the port (Manhattan), 1,780 um beyond the centre. On Metal4 and Metal5
the wire has about 0.66 ohm/um and 0.12 fF/um, and an ``sg13g2_buf_16``
(15.9 fF of input, about 0.31 kohm of drive at the slow corner) driving
800 um of it into the next one takes 0.18 ns, or 0.23 ns/mm, with a slew of
0.06 ns. A spacing of 2 mm would give the least delay with a sharp input
(0.18 ns/mm), but its slew of about 0.3 ns slows the next buffer by 0.1 ns,
which brings it back to 0.23 ns/mm, so the trunk keeps 800 um. The distance
alone therefore costs about 1.0 ns.

Below the centre the tree must reach about 7,800 sinks (5,863 gates and
1,965 ungated registers) with at most eight loads a driver, so the tree
builder's H-tree takes eight ``sg13g2_buf_8`` stages of about 0.2 ns from
the centre to its leaves, over about 2,200 um of branches. A buffer line of that length would
take 0.5 ns, so the branching costs about 1.2 ns. The budget at the slow
corner is given in the following table, with the figures of the tree of R18
at global route.

=======================  ===========  ================  ===========  ===========
Segment                  Length (um)  Stages            Budget (ns)  R18 (ns)
=======================  ===========  ================  ===========  ===========
Trunk from the port      2,381        4 x buf_16        0.80         0.76
Branch to the leaf       about 2,200  8 x buf_8         1.70         1.69
Clock gate               within 60    1 x slgcp_1       0.30         0.28
Leaf wire to registers   within 60    none              0.05         0.00
Routing and extraction                                  0.15
Total                                                   3.00         2.72
=======================  ===========  ================  ===========  ===========

On sign-off's extraction of R41's frozen database, with the functional
constraints' 5% late derate, a gated flop at 2.98 ns (about the 90th
percentile) took 0.88 ns from the port to the trunk's end (the port and
four ``sg13g2_buf_16``), 1.95 ns over eight ``sg13g2_buf_8`` stages to its
leaf, where the budget gives 1.70 ns, and 0.15 ns in its clock gate. The
branch stages took 0.17 to 0.33 ns each, since 0.1 to 0.28 pF of routed
wire hang on each upper-level buffer, and 2,560 of 17,348 flops arrived
after 3.0 ns (99.9th percentile 3.16 ns). The tree builder's largest
buffer is the ``sg13g2_buf_8``. A trial of the post-route stage (R47, on a
branch) gave every tree buffer whose stage took 0.16 ns or more an
``sg13g2_buf_16`` after routing, 883 buffers: on the stage's extraction
the slow corner then read 3.012 ns of insertion delay and 0.714 ns of
skew, with the flops' 1st and 99.9th percentiles 0.57 ns apart and the
SRAM clock pins, aimed early for hold, first. So the branches need the
stronger buffer from the tree's build on, where the tree builder balances
with it, and the skew needs the branches balanced to each other; sizes
after routing alone leave both limits open.

The tree is built and balanced on estimated wires, and the extraction
reads it later and more spread: on R45's base layout the global-route
estimate gives 2.708 ns of insertion delay and 0.380 ns of skew at the
slow corner, sign-off's extraction 3.175 and 0.645 ns. Timed both ways in
one session, each clock buffer's own delay agrees within a few
picoseconds, but the tree's wires are slower on the extraction (0.006
against 0.003 ns for an average tree net, 0.041 against 0.030 ns for an
800 um trunk net), so arrivals drift apart level by level, by 0.075 ns
at the 10th percentile of flops and 0.36 ns at the 90th (run R48's
record, section 6). The post-route stage then adds about 0.12 ns to both
figures with its buffers ahead of register clock pins. With
``sg13g2_buf_4`` to ``sg13g2_buf_16`` in the tree builder's list and
``sg13g2_buf_16`` at its root and along its branches (R49, on a branch),
the extracted insertion delay of the base layout fell from 3.175 to
2.735 ns, inside the limit with 0.27 ns to spare. Its skew, 0.661 ns,
comes from one SRAM's clock pins at 2.074 ns, 0.44 ns ahead of the flops'
mean, whose buffer the SRAM rule above hung on a branch net 986 um away;
the flops and port registers alone span 2.287 to 2.735 ns. So the
stronger tree meets the insertion budget of this section, and skew then
needs the SRAM clock pins held to their aim, with the arrival read with
the extraction's wire delay. The tree is now built so, with the SRAM
buffers on nets within 400 um and the balance after global route below:
on R56's base layout sign-off's extraction reads 2.833 ns of insertion
delay and 0.580 ns of skew at the slow corner, 1.908 and 0.426 ns at the
typical one.

The SRAMs block Metal1 to Metal4 and Metal5 runs east to west only, so a
tree net whose loads lie north and south of an SRAM is routed around it,
which the placement estimate that the tree builder balances on does not
see. On R54's base layout the tree net with the latest loads,
``clknet_8_255__leaf_clock_trunk_3``, spans 875 um and was routed with
1,912 um, and its far leaf buffer arrived 0.243 ns after the net's driver
on sign-off's extraction against 0.039 ns on the estimate. Registers below
such nets set the latest arrivals, 3.20 ns there against a median of
2.78 ns. The global routes give the detours (0.165 ns on that net), so the
tree is balanced again on them after global route (``flow/clock_balance.tcl``,
last row of the table above). The extraction still reads the tree later
than the global routes: on R54's base layout the registers below the
gates by 0.251 ns on average and those of the register tree, whose root is
a chain of delay buffers on short wires, by 0.166 ns, so the balance
counts the register tree's sinks 0.085 ns earlier.

The tree builder brings the ungated registers to the gated ones by a chain
of delay buffers at the root of their tree (four ``sg13g2_buf_8``, 0.42 ns,
on R54). Skew then comes from the branches' spread and from the SRAM clock
pins, which are clocked early for hold.

5.6 Hold at the macro inputs
----------------------------

The macros need up to 0.85 ns of hold on the address and 0.98 ns on the data
at the slow corner, with about 0.1 ns of clock and data slew, against about
0.4 ns of flop clock-to-output. The hold rises by about 0.03 ns for each
further 0.1 ns of clock slew, so the macro clock pins are held to the same
slew as the flops. The macro
clock pins are therefore placed 0.5 ns early, within the skew budget, and
hold buffers cover the rest. The early clock also adds 0.5 ns to the capture
of the macro output, and it costs the address and data setup 0.5 ns out of
about 5 ns of slack.

==============================  =======  =======
Hold at the slow corner (ns)    Address  Data
==============================  =======  =======
Macro hold                      0.85     0.98
Hold uncertainty                0.05     0.05
Flop clock-to-output            0.40     0.40
Deficit at equal clock arrival  0.50     0.63
Macro clock early by            0.50     0.50
Left to hold buffers            0.00     0.13
==============================  =======  =======

About 670 macro inputs are driven from flops. Each needs at most one
``sg13g2_buf_2`` for the remaining 0.13 ns, so the estimate is at most 670
hold buffers, about 2% of the cells, and fewer where a mux already delays
the path. The placement report estimates the count at both corners from
the hold slack, at about 45 ps a buffer. From placement on, every stage
report also counts the buffers and delay cells by their Liberty function
(one input, one output, whose function is that input), on clock nets and
on signal nets apart. A hold buffer cannot be told from another buffer
that way, and the hold repair's own log undercounts (section 5.8).

The late kit release bans ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_1``, and replacing one delay cell
on each macro input by a chain of buffers would change about 12.7% of the
instances, over the 8% that the ECO may change. The four cells are therefore
never used, from the first synthesis on.

5.7 Timing across levels and scan
---------------------------------

The level is flat: ``haiphong_aoi`` is one partition, so flat timing across
a hierarchy does not apply, and the sign-off timing already sees every path.

Scan replaces every flop and stitches chains by location, 31 chains in
``clk`` and one in ``hclk``, none across domains, so no lockup latch is
needed. No chain exceeds 700 flops.

5.8 Timing repair
-----------------

Setup and hold are repaired at four points of the flow, as given in the
following table. Every setup repair works in the functional mode, with
``scan_en`` and ``test_mode`` held low as sign-off holds them there. Hold
repair after the tree leaves them free, so that the shift paths into the
scan flops are repaired too; the post-route repair holds them as each
sign-off mode does, first low and then high, so that it does not buffer
paths from the test pins, which neither mode times (R14 still repaired
with them free).

=====================  =====================================  ==========================================
Point                  Script                                 Repair and parasitics
=====================  =====================================  ==========================================
Placement              ``flow/place_opt.tcl``                 setup, every failing endpoint, then runs
                                                              of buffers in series removed and setup
                                                              again without buffering; wires estimated
                                                              from placement
Clock tree             ``flow/clock_repair.tcl``              setup on the worst tenth of the failing
                                                              endpoints, runs removed as at placement,
                                                              then hold with a margin of 0.05 ns;
                                                              wires estimated from placement
Global route           none                                   left out (``SKIP_INCREMENTAL_REPAIR``)
Routed database        ``flow/post_route.tcl``,               clock nets over fanout 8, register clock
                       ``make post-route``                    pins near the clock slew limit, scan port
                                                              buffers, slew, load and fanout, setup to
                                                              a margin of 0.1 ns without buffer removal
                                                              and without buffering along paths, with
                                                              off-path loads split behind a buffer,
                                                              then hold with a margin of 0.05 ns and
                                                              0.1 ns more at SRAM clock pins; sign-off's
                                                              extracted parasitics, placement estimates
                                                              for the nets that the repair changes
Last misses            ``eco/eco.tcl``, ``make mend``         one to two rounds of the ECO's repair
                                                              (section 8.2) under the kit's own
                                                              release, on sign-off's extraction of
                                                              the post-route stage's result, with the
                                                              port budgets chosen on that extraction
=====================  =====================================  ==========================================

The resizer's setup repair strings runs of its ``rebuffer*`` cells in
series, each driving only the next and all within a few microns. R26's
placement repair left seven such runs, the longest of 35 cells, on side
paths of the plane solver, where each run adds about 4 ns once the paths
are routed. On R26's final database five runs of 19 to 35 cells lay on paths
of -0.334 to -0.007 ns at sign-off's extraction, and the post-route repair
strung another 38 on the path that then read -1.030 ns
(``u_plane_solver.s4_remainder_c[2]``). ``flow/buffer_chains.tcl`` finds
each run of at least four single-fanout ``rebuffer*`` cells and removes
every member within 50 um of the one kept before it, so that a repeater
far from the previous one stays. The placement and tree repairs then
repair setup once more without buffering. On R26's placement this took
the estimate from -0.116 to -0.068 ns, and to -0.030 ns after the second
repair. On the routed database the post-route repair does not buffer at
all, and it leaves any run in place, since removing a buffer there merges
two routed nets and stops the incremental global router (GRT-0703 in R15
and R28).

The post-route repair reads the base flow's final database and the
parasitics that sign-off's own extraction gives for it (``signoff run
--only parasitics``).
It locks every cell that the repair leaves alone, legalizes the new and
resized cells, removes the wires of every net whose pins or cells changed,
and routes those nets again by incremental global route and detailed
route. Each round is extracted as sign-off extracts it, and a round that
leaves setup or hold failing, or a pin over a slew or load limit, is
followed by another, up to three (``POST_ROUTE_ROUNDS``). A round that
gains little does not end them: R39, which stopped after a round that
gained less than 0.02 ns, ended at -0.358 ns, while R41's three rounds
gained 0.323, 0.280 and 0.041 ns and left three endpoints at sign-off, by
at most 0.0015 ns. A fourth round on R41's checkpoint (R44) changed 3
cells and 32 nets and read -0.064 ns on its extraction, so the limit stays
at three. With the buffers at weak drivers described below (R45), the
rounds read -0.463, -0.052, -0.023 and +0.010 ns, and sign-off +0.0099 ns. Every round repairs the slew and load
limits on the previous round's extraction first: R28's sign-off, after
three rounds that repaired them in the first round alone, read 10 slews
up to 2.69 ns and two loads over 300 fF on nets that later rounds had
changed. Each
round runs in an OpenROAD session of its own, resumed from a checkpoint
(the routed database, its SPEF files and a state file keyed by the content
of the base database, its parasitics and the scripts): a second round in
the session of the first stopped R25 and R26 in the resizer (RSZ-0074, a
tree from global routes that reached one pin of two). Before each round's
legalization, an SRAM pin that the repair left without its own diode gets
one (section 5.3). The last session
repairs antennas, at most three times. Filler cells and supply
connections are then put back, and the flow's final report and stream-out
make the ``postroute`` variant's ``6_final.*``.
The placement estimate of every net is loaded first and the SPEF over it,
so that unchanged nets keep their extracted parasitics and the nets that
the repair creates or changes get an estimate. The estimate reads low against extraction (on R12's final
database, -0.440 ns setup against sign-off's -2.244 ns with every net
estimated), so the repair's own slack is optimistic, and the stage is
judged by sign-off on its result. In R14, where new nets had no wire at
all, a new clock buffer ahead of SRAM clock pins read 0.2 ns faster than
routed, and hold at the SRAM data inputs missed by 0.173 ns. The hold
repair therefore gives the SRAM clock pins 0.1 ns more hold uncertainty.
Setup repair removes no buffer, since the incremental global router stops
when two routed nets are merged (GRT-0703 in R15). The stage was called the
ECO stage up to run R15, and its variant ``eco``.

The stage's last rounds are judged on its own extraction, and sign-off's
reads a few paths differently. R52's stage ended at -0.065 ns on its own
extraction, and sign-off then read setup at -0.019 ns on ten clock gate
enables behind an ``sg13g2_and2_2`` (no stronger drive in the kit) slewing
0.646 ns into four loads, hold at -0.018 ns at ``scan_in[25]`` at the fast
corner, and two SRAM address pins slewing up to 0.612 ns against 0.595 ns.
The hold miss came from the port budget: the stage times the input ports
against the reference register in the flow's written SDC, which the clock
tree's stage chose, while sign-off chooses the register nearest the mean
clock arrival on its extraction (integration notes, section 3.4), and the two differed by
0.064 ns at the fast corner. The last misses are therefore mended by the
rounds of ``eco/eco.tcl`` under the kit's own release (``make mend``,
``ECO_STAGE=mend``), each on sign-off's extraction of its input: round 1
on the ``postroute`` variant's, round 2 on round 1's result, which it
leaves as it is where that extraction meets setup, hold and the limits
(``MEND_ROUNDS``, 2 unless set). Each round reads
``constraints/func.sdc`` after the parasitics, so that its port budgets
name the register nearest the mean arrival on them, and repairs as the
ECO's rounds do (section 8.2, steps 5 to 8; no cell is banned, and new
nets get the kit's layer RC). Round N writes flow variant ``mend_N``, and
the last round's files are copied to flow variant ``mend``, the frozen
final database. ``make signoff`` judges the ``mend`` variant;
``FINAL_VARIANT=postroute`` leaves the rounds out and
``FINAL_VARIANT=base`` the post-route stage too.

Slew and load limits are mended on the extracted nets before
``repair_design`` runs. ``repair_design`` finds those misses on the
extracted parasitics, but it places its buffers along its own Steiner
estimate and resizes a driver only for the slew at that driver. Nets that
detour around the macros are extracted at up to six times their
estimate (R15: 129 fF estimated and 382 fF extracted at the bitmap read
register ``b_rdata[14]``), so the repair left 56 pins over their load limit
and 33 over their slew limit. The stage therefore gives every signal
driver over a limit at any corner the drive of its own family that brings
load and slew under 0.9 of their limits (``sg13g2_sdfrbpq_1`` to
``sg13g2_sdfrbpq_2``, for example). A driver without a stronger drive (an
SRAM output or a single-size gate) then gets an ``sg13g2_buf_4`` at its
pin, and a load pin still over its slew limit gets one beside it. The stage
loads the typical corner with the slow and fast ones, since sign-off holds
every corner to its own limits, and the SRAM inputs' limit at the typical
corner (0.476 ns) is the one that R15 missed at five bitmap SRAM inputs.

On R12's final database the stage (R15) took sign-off's setup slack from
-2.244 to -1.210 ns and its endpoints from 969 to 304, and hold from
-0.153 to -0.013 ns, with 1,554 cells changed (0.87%).

The setup repair on the routed database sizes, swaps pins and clones
(``repair_timing -sequence sizeup,swap,clone,split``). Up to R31 it ran
with ``-skip_buffering``, which also leaves out the resizer's load split,
and the resizer splits only nets of more than eight loads, so no net was
split. The worst paths of R31 and R33 then kept single-size gates driving
several loads: an ``sg13g2_a221oi_1`` with three loads and 55 fF at
0.99 ns, an ``sg13g2_nand3_1`` with five and 62 fF at 0.75 ns. After the
resizer's repair, the stage therefore reads every path within the setup
margin, and each signal driver on it whose other loads have at least
0.3 ns more slack than the path gives those loads an ``sg13g2_buf_2`` at
the driver; the resizer then sizes again. The margin is 0.1 ns, since each
round's estimate of its changed nets read 0.02 to 0.17 ns better than its
extraction after R31's first round. A probe on R31's frozen database took
setup from -0.126 to 0.000 ns on the estimate with 170 such buffers.

A gate without a stronger drive of its own (``sg13g2_nand3_1``,
``sg13g2_nand4_1``, or ``sg13g2_nor4_2`` at the top of its family) that
drives a long wire into one or two loads is mended by neither: the resizer
can't size it, and the load split finds no other load to take off. R41's
sign-off ended on such a path, an ``sg13g2_nor4_2`` driving one load of
91 fF at a slew of 1.24 ns. Ahead of the resizer's repair, on the extracted
nets, every signal driver on a path within the setup margin that drives at
most two loads at a slew of 0.6 ns or more therefore gets an
``sg13g2_buf_4`` at its pin for those loads, and the resizer sizes both
afterwards. After the repair the estimate leaves almost no path within the
margin, so the step comes first. A probe on R41's frozen database found 9
such drivers on 59 paths (slews of 0.60 to 1.53 ns); their buffers took
setup from -0.002 to +0.040 ns on the estimate, and the repair after them
to +0.101 ns. The late release's ECO does not run the step: ahead of the
ECO's setup repair on R41's frozen database (R46), it read better than the
ECO without it (R42) after the first two rounds and 0.065 ns worse at
sign-off after the third.

A pin counts as over its slew or load limit from 0.97 of it, since the
stage's own extraction and sign-off's differ slightly: R31's stage left no
pin over a limit on its last extraction, and sign-off read
``u_tile1_odd.rdata[15]`` at 301.3 fF against 300 fF.

Sign-off holds every register clock pin to a slew of 150 ps at the typical
corner, and the tree builder hangs a few registers far from their driver
(R31: ``u_tile0_odd.read_pending``, 868 um from a level-6 buffer, at
153.6 ps). Each round therefore finds the register clock pins from 0.9 of
that limit at the typical corner, on the extraction or the estimate of new
nets, and gives the pins of each clock net one ``sg13g2_buf_8`` for
themselves, halfway between the net's driver and their centre.

The tree builder leaves some gated roots driving up to 16 sinks against
the kit's fanout limit of 8 (R11). The stage groups the sinks of each such
net in x order, at most 8 a group, and every group after the first gets a
copy of the driver, connected pin for pin to the driver's input nets and
placed at the group's centre, so that no sink gains a level. Up to R39
each group got a buffer behind the driver, one level more: on R31's
sign-off extraction the nine registers behind one such buffer arrived at
3.357 ns at the slow corner, 0.18 ns after any other register. Where the
copies would take the driver's own clock input net over the limit, the
groups get buffers as before.

A resized capture register, held FIRM at its SRAM pins (section 4.1), is
legalized with the new cells, and the standard cells within 10 um of it
may move too, so that it finds room where it stands. With every neighbour
locked, R39's first round moved the resized ``b_rdata[0]`` of
``u_visit_even`` 186 um from its SRAM pins, and its clock gate's pins
slewed 201 ps at the typical corner on the next extraction.

The hold repair's message RSZ-0032 gives the resizer's count at the end of
the repair, which restarts at zero whenever the repair backs out a buffer
that costs setup or slew. In R15 it gave 233 buffers while 799 were added,
and in R03 1,251 against 3,873 instances that carried the hold repair's
names. The stage therefore counts the buffers by function before and after
its repair.

5.9 Logic mapping
-----------------

The logic depth of a path is set at synthesis; the repairs of section 5.8
resize and buffer, and cannot shorten a chain of gates. The Liberty
mapping therefore maps for delay against a target and recovers area only
off the critical paths (``flow/abc_map.tcl``): ``map -D`` with the target,
then buffering and sizing against it. The target is 4,500 ps in ABC's own
delay model. Below about that value ABC maps every path at its own minimum
depth (3,500 ps gives the same netlist), and the cell area is that of an
area-only mapping within 0.1%.

The platform's area script, which the flow used up to R25, takes no
target: Yosys passes the clock period only into its own scripts. Its area
recovery mapped the 28-bit accumulators of the moment units as ripple
chains of 44 drive-1 cells, the worst paths at global route in R23 and
R25 (-1.294 ns). With the target (R26) those paths left the worst ones.

The plane solver's moment select and slope divider steps (section 3.5)
then led the worst paths of every layout up to R50, whose frozen database
missed by 0.812 ns at the divider and 0.458 ns at the moment select. Both
causes lay in the RTL. The centred moment's w - o followed the adder of
w - o - 1 through a 51-bit increment. In the divider step, Yosys's
``opt_share`` moved the select between the far and near sums ahead of their
adders, so that one of them followed the first sum's carry chain in series,
and every adder waited for the remainder's sign through its operand XOR.
w - o now has an adder of its own, and the step forms each sum for both
signs of the remainder and chooses by AND-OR terms, which ``opt_share``
leaves alone. One step mapped alone as in the flow takes 4.151 ns from
clock to D at the slow corner, against 5.795 ns before. At R52's global
placement (placement parasitics, before any repair) the divider's endpoints
read +0.383 to +0.948 ns and the moment select +2.016 ns, against R50's
-0.724 to -1.422 ns and -0.752 ns.


6. Resets and modes
===================

6.1 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` both ``test_mode`` and
``scan_en`` are 1 and both clock ports carry the tester's 25 MHz clock. The
SRAM wrappers hold every macro enable inactive while ``test_mode`` is 1, so
shifting never writes a macro, and ``reset_sync`` passes its reset input
straight through.

6.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain.
Each is asserted asynchronously, apart from the sampled reset below, and
released through the two-stage ``reset_sync`` of its domain, and either may
come alone. A domain's in-reset
level is a flop that its reset clears, and it crosses to the other domain
through ``sync_2ff``. The request and response fields of the bridge carry no
reset and change only when a transfer arrives or completes, so a reset of
one domain never alters them while the other domain samples them. The effect
of each reset at the ports is given in the interface specification,
section 6.

The flops whose outputs form the descriptor macro's inputs take a sampled
reset, ``core_sync_rst_n``. ``u_core_sync_reset`` (``reset_sync`` with
``SYNC_ASSERT``) samples the domain's reset with two ``clk`` flops, so this
reset asserts at the second ``clk`` edge after ``rst_n`` falls, or the third
when the first flop settles late, and releases two edges after the rest of
the domain. It drives ``csr_block``, ``descriptor_table``,
``tile_sequencer`` and the descriptor requests of ``region_dispatch``,
``region_rescan``, ``refine_scanner`` and ``pad_test``. The table's
arbitration forms the macro's enable, write enable and address from these
flops without a register, and the macro samples them in a setup and hold
window around each ``clk`` edge. A reset that cleared these flops between
edges could write partly cleared data, write another word, or do a write
that was never granted. With the sampled reset the inputs change only after
a ``clk`` edge, so the table's contents change only by a write that
completes. ``make check-reset-macro`` traces the cone of the macro's pins
in the flattened RTL and fails on any flop in it that ``rst_n`` clears
between edges, so a lane's descriptor fetch, which ``region_dispatch``
makes, is covered with the rest. In
``shift`` mode ``test_mode`` passes ``rst_n`` straight through, as in every
``reset_sync``.

A lone ``hresetn`` clears the ``hclk`` domain's in-reset level and its
request toggle at the same moment, and the two reach the ``clk`` domain
through separate synchronizers, either of which may resolve one period
later than the other. The request toggle therefore passes a third flop after
its synchronizer, and the ``clk`` half tests the level before the toggle. The
toggle then arrives no earlier than the level, and on a tie the reset branch
wins, so a host reset cannot turn a cleared request into a new one.

The acknowledge toggle and the ``clk`` half's busy flag carry no core reset,
and ``bus_done`` is on the sampled reset, so a completion that ``csr_block``
has registered on ``bus_done`` is acknowledged at the next ``clk`` edge
even when ``rst_n`` falls in between. ``bus_done`` takes its value from
``core_alive``, a flop that ``rst_n`` clears at once, so no completion is
registered after ``rst_n`` falls, and the acknowledge changes at most one
``clk`` period after the core's level falls. A descriptor write requests
the table only after ``bus_done`` has reported it, so every write that is
made was reported and every write that was reported is made. The ``hclk`` half clears its request toggle as soon as it sees the
level low and keeps the value that the waiting transfer's acknowledge must
match in ``expected_toggle``. It refuses the transfer only at the third low
sample of the level, when any acknowledge sent before the level fell has
left its synchronizer. After the release the acknowledge returns to
``request_taken``, the value to which the ``hclk`` half has cleared its
toggle, and that change arrives after the waiting transfer has been refused
or answered. A core reset therefore cannot end a waiting transfer OKAY
without the transfer being done.

The third flop of the request absorbs a difference of one edge and no more.
The bridge therefore assumes that the level and the request toggle that
``hresetn`` clears reach their synchronizers less than one ``clk`` period
apart, less the flops' metastability window. Both flops are cleared by the
same asynchronous assertion, so the two changes differ only by the reset
tree's skew between the flops and their clear-to-output delays. Let edge k
of the receiving clock be the first that can sample the earlier change.
Under the assumption the later change comes before the window of edge
k + 1, so it is sampled cleanly there at the latest. A two-flop synchronizer
passes a change at the edge after the one that samples it, or one edge later
when its first flop goes metastable and settles to the old value, so each of
the two outputs changes at edge k + 1 or k + 2. A level two edges behind its
toggle would need the changes almost a whole receiving period apart, or a
first flop that stays metastable for longer than a period, which every
synchronizer of the block already excludes. ``rst_n`` needs no such
assumption, because the acknowledge changes at most one ``clk`` period after
the core's level falls, which is less than one ``hclk`` period. The
separation in the layout is given in the following table, from the reset
port through the reset synchronizer's clear and the reset tree to the first
flop of each synchronizer (R15's final database with the flow's extracted
parasitics, slow corner, clear arcs timed).

===========  =============  ==============  ==========  ================
Reset        Level arrives  Toggle arrives  Difference  Receiving period
===========  =============  ==============  ==========  ================
``hresetn``  1.70 ns        1.41 ns         0.29 ns     8.695 ns (clk)
===========  =============  ==============  ==========  ================

The margin is about 8.4 ns, so no metastability window of a kit flop comes
near it. The system side need only assert each reset with one clean edge
for the minimum length below. A reset input that glitches can clear one of
the two flops and not the other, and lies outside this argument. The bridge
race runs show where the limit lies. With the four synchronizers' stage
counts at most one apart (``make bridge-race``), all 147 runs are clean.
With up to two apart (``make bridge-race-limit``), 18 of 243 runs race,
exactly those in which a level comes two edges behind its toggle: in 9 of
them a write waiting at a core reset ends OKAY without being done, and in
the other 9 the ``clk`` half does the last write again after a host reset.

After its own release the ``hclk`` half sends a request only from its third
edge on. Its synchronizer of the ``clk`` domain's level has no reset, so the samples also
cover the ``hclk`` domain's own reset. A transfer that reaches the bridge
earlier can have had its address phase at any edge from the first after
``hresetn`` rises to the domain's first edge out of reset, four edges at
most. It is sent only if the level was clear in the samples taken at those
four edges. Otherwise it gets ERROR, so a transfer whose address
phase came during a core reset is never done after the core's release, and
a request is never sent on an assumed state.

The AHB slave takes an address phase from the first ``hclk`` edge after
``hresetn`` rises, two or three edges before its own reset ends. Flops
without reset hold that phase and keep ``ahb_readyout`` low until the state
machine takes it at its first edge out of reset. The hold lasts only while
``ahb_ready`` is low, and ``ahb_ready`` is 1 during reset (interface
specification, section 6.1), so no phase and no random power-up value
outlives a reset.

Assertion clears a domain's flops at once, apart from those on the sampled
reset, which need ``clk`` edges and get them because both clocks run during
a reset. The registers' descriptor request is cleared at the edge after the
rest of ``csr_block``, when the pipeline's requests are already cleared, so a
descriptor write that the bridge has reported done still gets the table's
port. The minimum length is set by the bridge. For a lone reset of domain
A, with the other domain B, two conditions must hold:

* B must capture A's in-reset level at all. The level lasts at least the
  input pulse L plus one period of A, and it must span two edges of B.
* B must have cleared its half of the bridge before A's half first samples
  B's toggle after release. B clears its half at most three of its periods
  after the assertion (one edge may be lost to a metastable first stage). A
  leaves reset at the second A edge after the input rises, at least one
  period of A later, and its toggle synchronizer samples one period after
  that. Otherwise A's half could see a stale toggle and invent a transfer.

The two conditions give the following lengths.

==========================================  =============  ===============
Condition                                   ``rst_n``      ``hresetn``
==========================================  =============  ===============
Level seen, L >= 2 T_B - T_A                24.6 ns        0.7 ns
Toggle cleared in time, L >= 3 T_B - 2 T_A  32.6 ns        none
Specified minimum                           66.7 ns        66.7 ns
==========================================  =============  ===============

The specification sets four ``hclk`` periods, 66.7 ns, for either reset, with
both clocks running. That is about twice the longest requirement, and the
rest covers the reset tree's insertion delay and the synchronizers' setup.
Resets asserted together need no more, because both halves are then cleared
directly.

After every release of ``rst_n`` both bitmap halves are cleared
(section 4.3), the expected page is 0, no page is pending, both tile buffers
are empty and the registers hold their reset values. The SRAM contents are
not cleared, and the descriptor pages must be committed again.


7. Figures
==========

Each figure below names the run or command that made it. Figures from the
flow's placement rest on estimated wires.

7.1 Port model
--------------

The reference model's port model gives the grow cycles, cache hit rates and
port occupancy at each lane count from a transaction model of the ports
(``python3 model/port_model.py``, the slowest of the twelve workload tiles).
It assumes six cached bitmap and tile words a lane, a first-in first-out
frontier, one spill and one refill a cycle, and solves issued every 8 cycles
with a latency of 16. The results are given in the following table.

=====  ===========  ===============  ============  ==================  ===========
LANES  Grow cycles  Bitmap hit rate  Bitmap ports  Refine and verdict  Tile cycles
=====  ===========  ===============  ============  ==================  ===========
3      1,833        78%              43%           1,176               3,009
4      1,461        78%              54%           1,176               2,637
5      1,228        79%              63%           1,176               2,404
=====  ===========  ===============  ============  ==================  ===========

The grow phase does not scale exactly as 1/LANES (0.80 from three to four
lanes), because a lane waits on its own loop while a small pad region starts
or ends. The refine phase is bound by the solver (98% busy). The model's seed
queue never overflowed, and its largest depth was 682 pixels in flops and
queue together at five lanes.

7.2 Cells by unit at first synthesis
------------------------------------

The planned cells at ``LANES`` = 4 are about 32,000 before clock tree,
repair and hold buffers. The synthesis counts are given in the following
table, from the first full synthesis (run R01, commit 05e8187) and from the
synthesis after the area and timing rework (run R02, commit 4d105b2), each
from a run that keeps the hierarchy, without buffers and ties.

======================================  =======  =======  =======
Units                                   Planned  R01      R02
======================================  =======  =======  =======
Grow lanes with moment units (4)        15,600   78,235   83,689
Cross-lane check                        2,500    8,872    8,802
Refine scanner                          2,500    27,309   24,748
Plane solver                            6,000    30,787   29,970
Bitmap, seed queue, dispatch, glue      1,200    6,943    7,287
AHB, bridge, registers, descriptors     2,000    1,768    1,768
Input writer, sequencer, pad test,
verdict output, record store            2,200    9,497    8,010
Macro wrappers, top level, resets       700      161      161
Total                                   32,000   163,572  164,435
======================================  =======  =======  =======

The flat synthesis of R02 gives 139,677 logic cells at four lanes and
119,797 at three. The macro wrappers' capture registers are counted in the
units that hold the wrappers. No lane count from 3 to 5 comes near 31,000, so the
planned size is corrected to the measured one. The largest parts are the
moment units (about 7,500 cells a lane, nine products a pixel), the lane
caches and frontier, the solver's three multipliers and dividers (about
2,900 cells a multiplier), and the refine scanner's 245-bit sum buffers and
eight-pixel pipeline. The count is above the specification's size ceiling of
93,000 cells, which is an open item.

The refine scanner and the plane solver were reworked for area after R02
(commits d459a8e to 45ae38f), keeping the solve rate and the pipeline. The
solver's dividers take two non-restoring steps a cycle, one subtraction forms
Nb and Nc in turn, one length and one shifter normalize D, Nb and Nc in turn,
the Booth rows of its multipliers carry no sign extension, and two adders, of
w - o - 1 and w - o, give each centred moment's sign and magnitude. The scanner
updates its hold fields through one adder and takes each residual magnitude
from one subtraction. The new dividers, multipliers and weight test agree
with the old ones in random and edge-case tests. Each unit was synthesized
alone, once as in the table above (hierarchy kept, no clock gates, without
buffers) and once as in the flow (flat, clock gates, Kogge-Stone carry
chains, without buffers and the 20 to 44 clock gates). The counts are given
in the following table.

==============  ==================  ==================  ==================  ==================
Unit            As above, 4d105b2   As above, 45ae38f   As flow, 4d105b2    As flow, 45ae38f
==============  ==================  ==================  ==================  ==================
Refine scanner  24,643              23,161              22,522              21,437
Plane solver    29,971              24,716              28,530              22,790
==============  ==================  ==================  ==================  ==================

The bench passes its 12 runs at 45ae38f with ``tile_cycles`` at 3,119, as
before. The slowest path of the solver in the unit synthesis, without wires,
is 5.72 ns (5.99 ns at 4d105b2). The flat synthesis of the whole block at
996c5f6, before the last solver step, gives 132,594 logic cells and 16,922
flops (``make synth``), and ``make synth-count`` there gives 23,272 cells for
the refine scanner, 25,073 for the plane solver and 158,053 in all, counted
as in the table of R01 and R02. The two units together remain far above their
planned 8,500 cells, and the block above the size ceiling.

7.3 Chosen lane count
---------------------

``LANES`` is 4. The testbench's workload run on the RTL of commit d84c948
gives 3,490 cycles between tiles at four lanes and 3,987 at three (a
testbench build with ``LANES`` = 3, whose records are all exact), so three
lanes miss the 3,600-cycle target. No lane count from 3 to 5 brings the
block near 31,000 cells (section 7.2), so the lane count is kept at four and
the planned size is corrected instead.

7.4 Placed timing
-----------------

The placed timing of run R06 (commit 5009d1c, ``LANES`` = 4, detailed
placement with estimated wires, scan flops, clock gates, 5% derates and the
clock uncertainties in) is given in the following table, with R02 (commit
4d105b2) for comparison.

==========================================  ==================  ==================
Figure                                      R02                 R06
==========================================  ==================  ==================
Setup slack, slow corner                    -1.441 ns           -0.702 ns
Setup TNS, slow corner                      -208.9 ns           -28.0 ns
Setup slack, slow corner, capacitance +12%  -1.861 ns           -1.251 ns
Setup slack, fast corner                    +3.176 ns           +2.901 ns
Hold, fast corner                           145 ends, ~417 buf  150 ends, ~479 buf
Hold, slow corner                           152 ends, ~968 buf  179 ends, ~1,084 buf
Utilization, floorplan and placed           53.0% and 56.5%     53.0% and 56%
==========================================  ==================  ==================

The cross-lane loop meets the clock in R06: a lane's offered word is chosen
between its two slot pairs, each claim port picks its lane one-hot, every
candidate is compared with every lane's word at once, and the frontier entry
is written whenever a lane presents, so the grant reaches only the mask bits
and the count. The loop keeps its seven cycles and its single-cycle check.
The slowest paths now run from a lane's stage-a pixel through the cache tag
compare into the pop (-0.70 ns), and from the tile sequencer's buffer select
across the block into the tile read multiplexer (-0.32 ns). The target of
-0.43 ns (5% of the period) was not met by the RTL changes alone: the whole
pass R10 (commit 4ea9be6) on the frozen RTL placed at -0.657 ns.

Run R13 (commit 6982245) adds setup repair to the placement stage, after
its ``repair_design`` and before legalization (``flow/place_opt.tcl``), on
the same global placement. The repair upsized 72 cells, inserted 60
buffers and swapped the pins of 24 cells for 82 failing endpoints, and the
placed timing then meets the target, as given in the following table.

==========================================  ==================  ==================
Figure                                      R10                 R13
==========================================  ==================  ==================
Setup slack, slow corner                    -0.657 ns           -0.084 ns
Setup TNS, slow corner                      -10.2 ns            -0.135 ns
Setup slack, slow corner, capacitance +12%  -1.173 ns           -0.566 ns
Setup slack, fast corner                    +3.218 ns           +3.221 ns
Hold, fast corner                           125 ends, ~279 buf  127 ends, ~285 buf
Hold, slow corner                           146 ends, ~828 buf  145 ends, ~834 buf
==========================================  ==================  ==================

The worst placed paths of R13 still start at the tile sequencer's buffer
select (-0.08 ns into a lane's ``d1_valid``).

7.5 RTL freeze
--------------

The RTL is frozen at commit e0dff8f. The testbench, the reference model,
the constraints and the flow may still change, and a later change to rtl/
must name in its commit message the report, review finding or failing test
that calls for it. Changes are expected for the items that stand open at
the freeze: setup at the slow corner (section 7.4), the size ceiling
(section 7.2) and the gate enables that close after the clock tree (run R07).


8. Late kit release
===================

After closure the block is updated to a late release of the kit by an
engineering change order on the frozen final database. In this
specification "ECO" names only this change. The RTL is unchanged, so the
ECO needs no patch in ``eco/``.

8.1 Release
-----------

The release bans delay cells and drive-1 buffers, and raises wire
capacitance with resistance unchanged. ``eco/late_release.py`` derives both
from the installed kit (``make eco-rules``) and writes the results into
``build/late_release/``. Nothing derived from the kit is committed.

A cell is banned when its only output is a non-inverting copy of its only
input (Liberty function equal to the input, no three-state, no state) and
its drive is 1. The drive is the output's ``max_capacitance`` over the
smallest among such cells, and it must equal the drive in the cell's name.
The slow, typical and fast Liberty files must give the same list, and the
generator fails if it finds no cell. The kit gives the following cells.

========================  ==========  ============
Cell                      Kind        Output limit
========================  ==========  ============
``sg13g2_buf_1``          buffer      0.3 pF
``sg13g2_dlygate4sd1_1``  delay cell  0.3 pF
``sg13g2_dlygate4sd2_1``  delay cell  0.3 pF
``sg13g2_dlygate4sd3_1``  delay cell  0.3 pF
========================  ==========  ============

The capacitance factors are given in the following table. In the
extraction rules each capacitance table takes the factor of the layer whose
wires it describes, and the resistance tables are unchanged. The flow's
averaged signal and clock wires run on Metal2 to Metal5 and take 1.12.

=======================  ======  ==============================================
Layer                    Factor  Kit values for the flow's wire estimates
=======================  ======  ==============================================
Metal1 to Metal5         1.12    the platform's ``setRC.tcl``
TopMetal1, TopMetal2     1.06    technology LEF (sheet resistance over width,
                                 area and edge capacitance)
=======================  ======  ==============================================

The derived files and their readers are given in the following table.

==========================  ===============================  =====================================
File                        Derived from                     Read by
==========================  ===============================  =====================================
``banned_cells.txt``        standard-cell Liberty            ``eco/eco.tcl``, ``make eco-check``
``layer_rc.tcl``            ``setRC.tcl``, technology LEF    the ECO session's wire estimates
                                                             (``LAYER_PARASITICS_FILE``)
``IHP_rcx_patterns.rules``  the kit's OpenRCX rules          sign-off's extraction at every corner
                                                             of ``signoff/haiphong_aoi_eco.toml``
==========================  ===============================  =====================================

The rules keep the kit's file name, because sign-off forms its slow and
fast RC from that file by name (nominal rules times 1.12 and 0.88), so the
release's factors apply beneath the corner's. ``make eco-rules-check``
compares every derived value with the kit's and fails on a layer scaled by
any other factor, on a resistance or distance that differs and on a banned
list that differs from the Liberty's. ``make eco-rules-test`` shows it
failing on Metal3 at 1.10, on TopMetal2 at 1.12, on unscaled files and on a
banned list without ``sg13g2_buf_1``.

8.2 ECO
-------

The ECO (``eco/eco.tcl``, ``make eco``, ``ECO_STAGE=eco``) starts from
the frozen final database, ``6_final.odb`` in flow variant ``mend``
(section 5.8), and never from a rebuilt one. It runs in rounds
(``ECO_ROUNDS``, 3 unless set). Round N writes flow variant ``eco_N``,
whose final report and stream-out make ``6_final.*``, and the last round's
files are copied to flow variant ``eco``, the ECO database. The steps of a
round are the following.

1. Sign-off extracts the round's input with the release's rules
   (``signoff run signoff/haiphong_aoi_eco.toml --only parasitics -D
   variant=...``): the frozen database in round 1, the result of the round
   before in round N.
2. The ECO session loads those parasitics for the slow, typical and fast
   corners over placement estimates. Unchanged nets keep their extracted
   parasitics, and new or changed nets get an estimate from the release's
   layer RC with sign-off's corner factors (capacitance x 1.12 at the slow
   corner and x 0.88 at the fast one). The functional SDC is read after
   them, so that the port budgets name the register nearest the clock's
   mean arrival on that extraction, as at sign-off, and not the one in the
   flow's written SDC.
3. From round 2 on, a round whose extraction meets setup, hold, slew and
   load in both modes, with no banned instance and no SRAM pin without its
   diode, changes nothing and takes its input's files.
4. Every banned instance becomes an ``sg13g2_buf_2``, and the banned cells
   are not used from then on.
5. Pins over a slew or load limit on the extraction, and register clock
   pins near the clock slew limit, get a stronger drive or a buffer, by the
   post-route repair's own procedures (section 5.8). A driver on a path
   within the setup margin that slews 0.6 ns or more into at most eight
   loads gets an ``sg13g2_buf_4`` at its pin for them, by the same
   procedure as the post-route repair's weak drivers (which takes one or
   two loads). Setup is then
   repaired by sizing, pin swaps and clones to a margin of 0.1 ns, with
   off-path loads split behind a buffer as in the post-route repair, and
   without buffering along paths, and hold by buffers, in the functional
   mode and in shift, with the test pins held as each sign-off mode holds
   them. There
   is no general slew, load and fanout repair (``repair_design``): the
   release changes no fanout, sign-off passes fanout on the frozen
   database, and on R29's frozen database that repair's 13 fanout and slew
   buffers took setup on the estimate from -0.639 to -1.875 ns. Runs of
   four or more ``rebuffer*`` cells in series are counted before and after
   the setup repair (section 5.8). Hold is repaired with a margin of 0.05 ns and 0.1 ns
   more at the SRAM clock pins, as in the post-route repair (section 5.8).
6. An SRAM pin that the repair left without its own diode gets one
   (section 5.3). Every unchanged cell is locked during legalization, so
   that only new and resized cells and the new diodes move. A resized capture register, held FIRM at its SRAM
   (section 4.1), is legalized with the new cells and held FIRM again.
7. The change share of section 8.3 is counted against the round's input,
   and above its limit the ECO stops before routing. ``make eco-check``
   counts it against the frozen database after the last round.
8. Only nets whose pins changed, or that reach a changed cell, lose their
   wires and are routed again, by incremental global and detailed route
   with one round of antenna repair. Fill and supply connections are then
   put back.

A repair judges the nets that it makes or changes on the estimate, and the
next round's extraction corrects it: R29's first ECO round read -0.137 ns
of setup on its estimate and -0.781 ns at sign-off (run R32). Without
buffering and without ``repair_design``, R33's rounds on R31's frozen
database read -0.658 ns at the start and -0.418, -0.324 and -0.192 ns on
the extraction of each round's result, each round's estimate 0.18 to
0.25 ns better, and a fourth round changed 6 cells. The placement estimate
reads long nets detoured round the SRAM columns up to 45% light, so the
ECO database misses setup by about 0.19 ns (run R33).

Since R42 every round's repair stops between -0.18 and -0.25 ns on the
plane solver's divider (``s4_remainder_c[24]``, ``s5_quotient_c[0]``).
On R42's last extraction, 28 of the 30 logic gates of its worst path are
at the strongest drive their family has in the kit (``sg13g2_o21ai_1``,
``sg13g2_nand3_1``, ``sg13g2_a221oi_1``, ``sg13g2_a21oi_2`` and others),
so sizing, the ECO's main move, has little left there, and the path's
launch register is clocked 0.37 ns after its capture register. The
estimate is light on that path (0.26 ns over its data part), so part of
each round's gain returns with the next extraction; the load split updates
the estimate of the nets that the repair changed, which is where the
repair's figure drops (run R48's record, section 5). Closing it needs a
smaller clock skew between the divider's stages (section 5.5) or
buffering along the path.

The outline, the pins, the ports and the macros stay. The session times
shift with the functional constraints and the test pins held high, which
is stricter than the shift mode's own 25 MHz clock.

8.3 Change count
----------------

A standard-cell instance is any instance of a cell of LEF class CORE, tie
and antenna cells included. Fill and decap cells (CORE SPACER), taps, end
caps and macros are left out. An instance has changed when it is added,
removed, resized (another master) or moved (another origin or orientation),
matched by instance name, and an instance that is both resized and moved
counts once. The change share is the number of changed instances over the
frozen database's standard-cell instances, and it must be at most 8%.

Sign-off's goal ``eco_changed_pct`` forms the share from its own figures,
(cells_added + cells_removed + cells_resized + cells_moved) over
(placed_cells - cells_added + cells_removed). A cell that is both resized
and moved counts twice there, so the goal reads at least as high as the
ECO's own count.

8.4 Targets
-----------

The ECO database meets every target of the frozen design with the
release's parasitics, and the targets of the following table.

==================================  ===========================  ======================================
Target                              Limit                        Checked by
==================================  ===========================  ======================================
Banned instances                    none                         ``make eco-check``, by master against
                                                                 the kit's Liberty
Changed standard-cell instances     8% of the frozen count       ``make eco-check``; sign-off goal
                                                                 ``eco_changed_pct``
Macros                              same master, place and       ``make eco-check``
                                    orientation
Outline, pins, pin order, ports,    unchanged                    sign-off ``frozen``
logic
Setup, hold, slew, load, fanout     the specification's limits,  sign-off ``slack`` and ``electrical``
                                    both modes, every corner     with the release's extraction rules
==================================  ===========================  ======================================

``make eco-check-test`` shows the check failing on one added
``sg13g2_buf_1``, on 9% of the standard cells moved by one site and on a
moved macro.
