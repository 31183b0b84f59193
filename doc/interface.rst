.. ----------------------------------------------------------------------------
.. interface.rst    Ports, formats and registers of haiphong_aoi
.. ----------------------------------------------------------------------------

=================================
Haiphong-AOI Ports and Registers
=================================

The ``haiphong_aoi`` block takes height-map tiles on an AXI4-Stream slave,
writes one verdict per component on an AXI4-Stream master, and is configured
through an AHB-Lite slave. The streams run on ``clk`` (115 MHz) and the
AHB-Lite port on ``hclk`` (60 MHz), which is asynchronous to it. The function,
the arithmetic and the derivations are given in *Haiphong-AOI
Specification*, called the specification below.


1. Ports
========

Every output is driven from a flop, and no path runs combinationally from an
input to an output. Inputs are sampled by flops or only enable a register.
The ports are listed below.

==================  ===  =====  ======  ============================================
Port                Dir  Width  Clock   Description
==================  ===  =====  ======  ============================================
``clk``             in   1              core clock, at the southwest corner
``rst_n``           in   1              ``clk`` domain reset, active low
``hclk``            in   1              AHB clock
``hresetn``         in   1              ``hclk`` domain reset, active low
``s_axis_tdata``    in   64     clk     four pixels (section 2)
``s_axis_tvalid``   in   1      clk     beat valid
``s_axis_tready``   out  1      clk     beat accepted, registered
``s_axis_tlast``    in   1      clk     last beat of a tile (beat 1023)
``s_axis_tuser``    in   1      clk     first beat of a tile (beat 0)
``m_axis_tdata``    out  32     clk     verdict word (section 3)
``m_axis_tvalid``   out  1      clk     verdict valid
``m_axis_tready``   in   1      clk     verdict accepted
``m_axis_tlast``    out  1      clk     last verdict of a tile
``ahb_sel``         in   1      hclk    HSEL
``ahb_addr``        in   12     hclk    HADDR[11:0]
``ahb_trans``       in   2      hclk    HTRANS
``ahb_write``       in   1      hclk    HWRITE
``ahb_size``        in   3      hclk    HSIZE, only 3'b010 (word) is legal
``ahb_wdata``       in   32     hclk    HWDATA
``ahb_ready``       in   1      hclk    HREADY from the fabric
``ahb_readyout``    out  1      hclk    HREADYOUT
``ahb_resp``        out  1      hclk    HRESP, 1 is ERROR
``ahb_rdata``       out  32     hclk    HRDATA
``test_mode``       in   1              1 in shift mode
``scan_en``         in   1              scan enable, test enable of the clock gates
``scan_in``         in   32             chain inputs, 31 in ``clk``, 1 in ``hclk``
``scan_out``        out  32             chain outputs
==================  ===  =====  ======  ============================================

Each interface is placed on one edge and has a budget for the logic outside
the block, the same in both directions. Drivers are ``sg13g2_buf_2`` and
loads 20 fF.

=============================  ========================  ===================
Interface                      Edge                      Outside budget
=============================  ========================  ===================
Height stream, ``s_axis_*``    north                     3.7 ns of ``clk``
Verdict stream, ``m_axis_*``   east                      3.3 ns of ``clk``
AHB-Lite, ``ahb_*``            south                     8.3 ns of ``hclk``
Clocks, resets, test           ``clk`` at the southwest  none
                               corner, the rest west
                               or south
=============================  ========================  ===================


2. Height stream
================

2.1 Pixels and tiles
--------------------

A pixel is 16 bits, {conf[3:0], height[11:0]}, with the height in height
steps and the confidence from 0 to 15. A beat carries four pixels of one row,
pixel k in ``s_axis_tdata`` bits [16k+15:16k] for k = 0 to 3.

A tile is 64 x 64 pixels sent as 1024 beats in raster order. Beat n carries
row y = n[9:4] and the pixels x = 4*n[3:0] + k. ``s_axis_tuser`` is 1 on
beat 0 and ``s_axis_tlast`` is 1 on beat 1023.

2.2 Framing
-----------

Framing is by count. A beat is accepted in a cycle in which ``s_axis_tvalid``
and ``s_axis_tready`` are both 1, and the 1024th accepted beat completes the
tile whether or not ``s_axis_tlast`` is set on it. Two cases are errors:

* ``s_axis_tuser`` on a beat other than beat 0 restarts the tile at that
  beat, which becomes beat 0, and sets ERRORS[0]. The beats before it are
  discarded.
* ``s_axis_tlast`` on a beat other than beat 1023 sets ERRORS[1] and is
  otherwise ignored.

A beat 0 without ``s_axis_tuser`` and a beat 1023 without ``s_axis_tlast``
are not errors. After ``rst_n`` the first accepted beat is beat 0 of a
tile.

2.3 Flow control
----------------

The first tile after ``rst_n`` fills buffer 0, and the buffers alternate.
``s_axis_tready`` is 1 while the filling tile buffer can take a beat. When
beat 1023 is accepted while the other buffer still holds a tile,
``s_axis_tready`` is 0 from the next cycle. That buffer is released when its
tile's pass-3 scans are done, before the tile's last verdict is sent. The
release clears the buffer's STATUS bit (6 or 7) and sets ``s_axis_tready``
in the same cycle. While the ``clk`` domain is in reset it is 0.


3. Verdict stream
=================

One verdict is written per component, in component order 0 to count - 1,
with ``m_axis_tlast`` on the last verdict of the tile. A verdict is
transferred in a cycle in which ``m_axis_tvalid`` and ``m_axis_tready`` are
both 1. The output holds a four-entry FIFO, and back-pressure stalls the
pipeline without loss. ``m_axis_tvalid`` is 0 while the ``clk`` domain is in
reset.

The verdict word carries the component's results as follows. The fail bits
and the lift are defined in the specification, section 3.6.

========  ===========  ========================================================
Bits      Name         Meaning
========  ===========  ========================================================
7:0       id           component id, descriptor word 0 [7:0]
8         lift_fail    lift above the lift limit
9         tilt_fail    a body slope above the tilt limit
10        tomb_fail    end-to-end difference above its limit
11        missing      no body pixel (body N = 0), bits 8 to 10 and 31:16 are 0
12        body_flag    EMPTY, SINGULAR or NO_INLIER on the body plane
13        pad_flag     a pad not usable, or SINGULAR or NO_INLIER on a pad plane
14, 15                 0
31:16     lift         lift, 4 fraction bits, saturated to 16 bits signed
========  ===========  ========================================================


4. AHB-Lite port
================

4.1 Transfers
-------------

A transfer starts when ``ahb_sel``, ``ahb_trans[1]`` (NONSEQ or SEQ) and
``ahb_ready`` are 1 at a rising edge of ``hclk``. IDLE and BUSY start
nothing. Only word transfers to word-aligned addresses are legal.

In the data phase ``ahb_readyout`` is 0 until the bridge returns. The
transfer then ends in one of two ways:

* OKAY: one cycle with ``ahb_readyout`` = 1 and ``ahb_resp`` = 0, with
  ``ahb_rdata`` valid for a read.
* ERROR: one cycle with ``ahb_readyout`` = 0 and ``ahb_resp`` = 1, then one
  cycle with both 1.

When no transfer is in progress, ``ahb_readyout`` is 1 and ``ahb_resp``
is 0.

4.2 Wait states
---------------

The bridge carries one request at a time from ``hclk`` to ``clk`` and back
by a toggle handshake, and it holds the request fields stable while the
request is pending. A descriptor access shares the table's one port with the
pipeline, and the pipeline wins. The bridge waits for at most 8 consecutive
pipeline reads, so every transfer ends. The number of wait states depends on
the clock phases and on the pipeline's reads, and a testbench must accept any
bounded number.

4.3 Errors
----------

A transfer gets ERROR and has no effect in any of the following cases:

* the address is not in the register map of section 5,
* ``ahb_size`` is not 3'b010, or ``ahb_addr[1:0]`` is not 0,
* the ``clk`` domain is in reset (section 6),
* a write to a descriptor word of a busy page,
* a write to COMMIT for a busy page or with a count of 0 or above 16.

The last two also set ERRORS[3]. A write to a read-only register is not an
error. It gets OKAY and has no effect.


5. Registers and descriptors
============================

5.1 Register map
----------------

Registers are at byte addresses and are accessed as words only. Reserved
bits read 0 and are ignored on write. The reset values are those after
``rst_n``, because the registers are in the ``clk`` domain and ``hresetn``
does not change them.

=============  ===========  ======  ===========  ==========================================
Address        Name         Access  Reset        Contents
=============  ===========  ======  ===========  ==========================================
0x000          ID           RO      0x48414F49   block identifier
0x004          CTRL         RW      0            [0] enable
0x008          COMMIT       WO      reads 0      [0] page, [12:8] component count
0x00C          STATUS       RO      see 5.2      pages, tile and buffers
0x010          RESID_T1     RW      8            [11:0] inlier threshold, height steps
0x014          RESID_T2     RW      32           [11:0] half-weight threshold, height steps
0x018          ERRORS       RW1C    0            [3:0] error flags
0x01C          TILES        RO      0            [23:0] tiles completed
0x020          TILE_CYCLES  RO      0            [23:0] cycles of the last tile
0x024          GROW_CYCLES  RO      0            [23:0] grow cycles of the last tile
0x028          PIXELS       RO      0            [12:0] pixels of the last tile
0x02C          SPILLS       RO      0            [15:0] lane spills queued, last tile
0x400-0x7FC    DESC         RW      not reset    descriptor words (section 5.3)
=============  ===========  ======  ===========  ==========================================

5.2 Register fields
-------------------

CTRL[0] enables tile starts. A tile starts only while it is 1, and clearing
it lets a running tile finish.

A write to COMMIT marks a page pending with its component count (1 to 16).
A page is busy from its commit until its active bit clears after the last
verdict of its tile has been accepted (see the table below), and it is
pending until its tile starts and active after that.

STATUS reports the pages, the tile and the buffers. It reads 0 after
``rst_n``, and bit 5 rises when the bitmap clear completes.

===  ==========================================================================
Bit  Meaning
===  ==========================================================================
0    page 0 pending
1    page 1 pending
2    page 0 active
3    page 1 active
4    tile busy, from the tile's start until its last verdict has been accepted
5    bitmap initialization done
6    tile buffer 0 full
7    tile buffer 1 full
===  ==========================================================================

ERRORS holds one flag for each error event. Writing 1 to a bit clears it,
and an event in the same cycle as the clear leaves the bit set.

===  ==================================================================
Bit  Event
===  ==================================================================
0    ``s_axis_tuser`` in the middle of a tile
1    ``s_axis_tlast`` on a beat other than 1023
2    reserved, reads 0
3    AHB write rejected (busy page or bad commit)
===  ==================================================================

TILES counts completed tiles and wraps at 2^24. TILE_CYCLES counts the
``clk`` cycles of the last tile from the cycle in which it starts to the
cycle in which its last verdict is accepted, both included, and GROW_CYCLES
the cycles of its grow phase. In a sustained run a tile starts
TILE_CYCLES + 2 cycles after the tile before it, with that tile's
TILE_CYCLES (section 5.4). PIXELS counts the pixels accepted in the last
tile over all regions, and SPILLS the lane spills that the seed queue took
in it. A spill into a full queue and the entries of a rescan
(specification, section 1.4) are not counted, and SPILLS wraps at 2^16.
The five update together after a tile's last verdict is accepted and hold
until the next tile completes. A read returns either the old or the new
values of a register, never a mix.

The registers show each event from a fixed ``clk`` cycle on, given in the
following table with the cycle of the event as 0. The cycle of an AHB write
is the one in which the ``clk`` half of the bridge presents it to the
registers. They show the write from the cycle in which its response leaves
for the ``hclk`` side, so a read that follows the response always sees its
effect.

==========================================  =========================================  =====
Event                                       Shown by                                   Cycle
==========================================  =========================================  =====
COMMIT write accepted                       STATUS[0] or [1] set                       1
Tile start (section 5.4)                    STATUS[4] set                              0
Tile start                                  STATUS[0] or [1] cleared, [2] or [3] set   1
Beat 1023 accepted                          STATUS[6] or [7] set                       1
Last verdict accepted                       STATUS[4] cleared, the five counters       2
Last verdict accepted                       STATUS[2] or [3] cleared                   3
Beat with a framing error (section 2.2)     ERRORS[0] or [1] set                       2
AHB write rejected                          ERRORS[3] set                              1
``rst_n`` rises                             STATUS[5] set                              258
==========================================  =========================================  =====

The figure for STATUS[5] counts ``clk`` edges after ``rst_n`` rises, and
it is 259 when the first flop of the reset synchronizer resolves late
(specification, section 4.3).

5.3 Descriptors
---------------

Component c of page p has 8 words at table address {p, c[3:0], w[2:0]},
which is AHB byte address 0x400 + 4 x {p, c, w}. Page 0 lies at 0x400 to
0x5FC and page 1 at 0x600 to 0x7FC. Coordinates are pixel indices from 0 to
63, windows are inclusive, and heights and limits are in height steps. The
fields are listed below.

====  =============  ==========================================================
Word  Bits           Field
====  =============  ==========================================================
0     7:0            component id
0     13:8, 19:14    body seed x, y
0     31:20          nominal body height above the pads
1     5:0, 11:6      body window x0, y0
1     17:12, 23:18   body window x1, y1
2     23:0           pad A window, as word 1
3     23:0           pad B window, as word 1
4     5:0, 11:6      pad A seed x, y
4     17:12, 23:18   pad B seed x, y
5     11:0, 27:16    body band low, high (inclusive)
6     11:0, 27:16    pad band low, high (both pads)
7     11:0           lift limit
7     23:12          end-to-end limit
7     31:24          tilt limit, steps per pixel, 8 fraction bits
====  =============  ==========================================================

Unused bits are stored as written and read back, and they have no effect. A
window must have x0 <= x1 and y0 <= y1, and the windows of one page must not
overlap. If they do, the results are unspecified, but the block never hangs.
Components past the committed count are not read.

5.4 Tile start
--------------

A tile starts in the ``clk`` cycle after the first one in which all of the
following hold:

* no tile is running (STATUS[4] is 0),
* CTRL[0] is 1,
* the bitmap initialization is done (STATUS[5]),
* a tile buffer is full,
* the expected page is pending.

STATUS[4] falls two cycles after a tile's last verdict has been accepted
(section 5.2), so with the other conditions met the next tile starts three
cycles after that acceptance. The start also waits for the clear of the idle
bitmap half (specification, section 4.3), but that clear always ends before
the running tile's last verdict, so it never delays a start.

The expected page is 0 after ``rst_n`` and alternates with every tile. The
tile takes that page, which turns from pending to active, and the component
count given with its commit. The tiles of a sustained run therefore use
pages 0, 1, 0, 1 and so on, and software commits each page once its previous
tile has released it.


6. Resets
=========

Either reset may come alone. Each is asserted asynchronously and released
through two flops of its own domain, and each must be asserted for at least
66.7 ns (four ``hclk`` periods) with both clocks running. The registers, the
descriptor table and the tile sequencer take ``rst_n`` at the second or
third ``clk`` edge after it falls (specification, section 6.2). The specification,
section 6.2, derives this length. The effect of each reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``rst_n`` asserted
     - ``hresetn`` asserted
   * - Height stream
     - ``s_axis_tready`` = 0, a partial tile is discarded
     - unchanged
   * - Verdict stream
     - ``m_axis_tvalid`` = 0, a running tile is abandoned
     - unchanged, the running tile finishes with the configuration held
   * - AHB-Lite port
     - every transfer, also one already waiting, gets ERROR
     - ``ahb_readyout`` = 1, ``ahb_resp`` = 0
   * - Registers
     - reset values, no page pending, expected page 0
     - unchanged
   * - Memories
     - contents kept, both bitmap halves cleared after release
     - unchanged
   * - Bridge
     - request toggle held at reset, acknowledge toggle, request and
       response fields kept, no transfer replayed or invented
     - toggles of both halves held at reset, request fields kept, no
       transfer replayed or invented

Each reset input must fall with one clean edge. The bridge's outcomes above
and in section 6.1 then rest on one assumption about the block's own reset
network: ``hresetn`` clears the ``hclk`` domain's in-reset level and its
request toggle together, and the two reach the ``clk`` domain's
synchronizers less than one ``clk`` period apart. In the layout they are
0.29 ns apart, against 8.695 ns (specification, section 6.2). ``rst_n``
leaves the acknowledge toggle as it is, so it needs no such bound. A reset
input that glitches, or a reset network that parts the level from its
toggle by a period, can let a waiting write end OKAY without being done,
or make the ``clk`` half do the last write again.

6.1 Accesses near a reset
-------------------------

The bridge requires the ``clk`` period to be shorter than the ``hclk``
period, and the outcomes below hold for such clocks. Each domain's in-reset
level reaches the other domain through a two-flop synchronizer, so the
other side learns of a reset and of its end one to three of its own periods
later. The outcomes of an access near a reset are the following:

* A transfer whose address phase ends at the k-th ``hclk`` edge after
  ``rst_n`` rises gets ERROR when (k - 1) x T_hclk < 2 x T_clk, and it is
  served normally when (k - 2) x T_hclk >= 4 x T_clk, where T_clk and
  T_hclk are the two clock periods. In between, either outcome is correct,
  depending on the clock phases. The first edge therefore gets ERROR at any
  such periods. At 115 MHz and 60 MHz a transfer gets ERROR at the first
  two edges and is served from the fifth on. The bounds follow from the
  bridge's in-reset level of the ``clk`` domain, which clears at the third
  or fourth ``clk`` edge after the release, and from its two-flop
  synchronizer in ``hclk``, whose sample at edge k - 1 decides the transfer.
* A transfer waiting in its data phase when ``rst_n`` is asserted ends OKAY
  if the ``clk`` half had completed it before the assertion, and gets ERROR
  if not. Because T_clk is shorter than T_hclk, the OKAY ends at most four
  ``hclk`` edges after ``rst_n`` is asserted (the ``clk`` cycle that
  registers the completion, two synchronizer stages and the OKAY cycle), or
  five when the first flop of a synchronizer settles late, with read data
  taken before the reset. A descriptor write in it is done, also when the
  table's port takes it after the assertion, and a register write is undone
  by the reset. A transfer that ends later always gets ERROR.
* A transfer may start at any ``hclk`` edge after ``hresetn`` rises, the
  first one included. The ``hclk`` domain leaves reset at the second or third
  edge, and the bridge holds a transfer that came before that for two more
  edges, with wait states in its data phase. The transfer is then served
  only if the last four ``hclk`` samples of the ``clk`` domain's in-reset
  level all show it out of reset, and gets ERROR otherwise, so it can get
  ERROR at edges where the first item serves a transfer, and one whose
  address phase came while ``rst_n`` was low always gets ERROR.
* While ``hresetn`` is low, ``ahb_trans`` must be IDLE and ``ahb_ready``
  must be 1.
* When ``hresetn`` is asserted during a transfer, the transfer is lost to the
  host. If its request had already left the ``hclk`` side, the ``clk`` side
  may still do it, once and with the address and data that the host gave.
  It is never done again after the release.
* The ``clk`` domain leaves reset at the second or third ``clk`` edge after
  ``rst_n`` rises, so ``s_axis_tready`` and ``m_axis_tvalid`` are still 0 at
  the first two edges. The registers and the descriptor table leave reset
  two ``clk`` edges later, before any transfer can reach them.
* On the height stream, the first beat accepted after ``rst_n`` is beat 0
  of a tile. ``s_axis_tready`` rises after the release without waiting for
  the bitmap clear.


7. Requests that meet
=====================

These are the places where two requests can meet on one address or
resource, with the outcome of each. Where the order is free, any order gives
the same visible result unless stated.

7.1 AHB access and pipeline read of the descriptor table
--------------------------------------------------------

The pipeline's read wins the port, and the bridge waits for at most 8
consecutive pipeline reads. The pipeline reads only the active page, which
is busy, so a bridge write never meets a pipeline read of the same word: a
write to a busy page is rejected (section 4.3), and a write to a free page
touches words the pipeline does not read. A bridge read of the active page
returns the stored word. The order is free.

7.2 Two lanes claiming one pixel
--------------------------------

Only lanes growing the same region can meet on a pixel, because windows are
disjoint. Exactly one claim is granted: the lowest lane in the same cycle,
or the earlier claim in different cycles. The pixel is counted once in its
region's record. Which lane takes it is free, and the record is the same.

7.3 Claims beyond a bank's free ports
-------------------------------------

A bitmap bank grants as many claims in a cycle as it has free ports, merged
by word. The others are not granted and retry in a later cycle. No pixel is
lost or counted twice, and only the grow cycles change.

7.4 Spill and refill of the seed queue in one cycle
---------------------------------------------------

A spill and a refill may happen in the same cycle on the queue's two ports.
A refill never takes an entry written in the same cycle, and a queue that is
empty at the start of a cycle delivers nothing in it. Spills of several
lanes in one cycle enter in any order, and refills take the head whatever
region it belongs to. The order of entries is free, because membership does
not depend on it and the sums are exact.

A spill into a full queue is not stored, and the region is rescanned before
the grow phase ends (specification, section 1.4). Every region of a legal
tile therefore grows completely, and its record is exact whatever the depth
that the queue reaches. A drop and its rescan change only the time at which
the grow phase ends, and with it GROW_CYCLES, TILE_CYCLES and SPILLS.
Whether a refill in the same cycle makes room for the spill is left to the
implementation, and ERRORS[2] and verdict bit 14 are 0 in every case.

7.5 Two flushes to one record slot
----------------------------------

Flushes pass the record store one at a time. The first flush to a slot in a
tile writes its sums, and each later one reads, adds and writes, so it sees
the result of the one before. The order is free, because the sums are exact
and never wrap. A slot's sums from an earlier tile never add in.

7.6 Bridge transfer and either reset
------------------------------------

The outcomes are those of section 6.1. No transfer is replayed or invented
by a reset of either domain, at any cycle of the handshake.

7.7 Write to the page in use
----------------------------

A write to a descriptor word of a busy page (pending or active) gets ERROR,
has no effect and sets ERRORS[3]. A read of a busy page is served.

7.8 Commit while a tile waits
-----------------------------

A waiting tile starts in the cycle after the first one in which the
conditions of section 5.4 hold. A commit of the expected page lets it start,
and a commit of the other page leaves it waiting, because a tile never takes
any page but the expected one. A commit of a busy page gets ERROR. Clearing
CTRL[0] keeps a waiting tile from starting.

7.9 Register writes during a tile
---------------------------------

RESID_T1 and RESID_T2 are read by passes 2 and 3. A write while STATUS[4] is
1 may take effect for the running tile from any pass on, so software changes
them only between tiles.

7.10 Error event and clear
--------------------------

An error event in the same cycle as a write of 1 to its ERRORS bit leaves
the bit set.


8. Test mode
============

In shift mode ``test_mode`` and ``scan_en`` are 1, and both clock ports carry
the tester's 25 MHz clock. The SRAM enables are held inactive, so shifting
never writes a macro, and the reset synchronizers pass their inputs straight
through. The 32 chains are stitched by location, none across the two domains.
In functional mode ``test_mode`` and ``scan_en`` must be 0, and ``scan_out``
has no meaning.
