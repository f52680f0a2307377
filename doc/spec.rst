Franeker-ALN specification
==========================

Franeker-ALN measures how far one 512 x 512 inspection tile lies from the
design. It extracts subpixel edge points from the pixel stream, pairs each
point with the nearest design edge of its bin, and solves a weighted
least-squares offset with outlier rejection. The block is hardened flat as
the level ``aln`` on ASAP7 at 1.0 GHz, with ten SRAM macros. It abuts the
image deskew block on the west and the defect classifier on the east. The
same RTL is also laid out as ``aln_1g2``, a 1.2 GHz grade, and as
``aln_wide``, the 1.0 GHz block in an outline at most 160 um tall (section
Release).

The ports, registers and result fields are listed in the Franeker-ALN
interface document. This specification gives the function, every number
format and rounding, the flow of tiles through the block, the resets, and
the clocking. The Python reference model follows it bit for bit.

Notation
--------

All arithmetic is on integers. ``>>`` is an arithmetic shift. Two rounding
operators are used, and nothing else rounds:

``rsh(v, k)``
   ``v`` divided by ``2^k``, rounded to nearest with ties away from zero:
   ``sign(v) * ((abs(v) + 2^(k-1)) >> k)`` for ``k >= 1``.

``rdiv(n, d)``
   ``n / d`` for ``d > 0``, rounded to nearest with ties away from zero:
   ``sign(n) * floor((2 * abs(n) + d) / (2 * d))``.

``clamp(v, lo, hi)`` limits ``v`` to the closed range.

Positions are in 1/16 pixel. A point at pixel column ``x`` and row ``y``
with no fraction has position ``(16x, 16y)``, so the centre of pixel
``(x, y)`` is the integer position. Design edges use the same frame.

Tiles and pixels
----------------

A tile has 512 rows of 512 pixels. Pixels are 10-bit unsigned. A tile
arrives as 32,768 beats in raster order, eight pixels a beat. Beat ``b``
carries row ``b >> 6`` and columns ``8 * (b mod 64)`` to
``8 * (b mod 64) + 7``, with the pixel of column ``8g + j`` in bits
``[10j+9 : 10j]``. ``P[y][x]`` is the pixel of row ``y`` and column ``x``.

Edge extraction
---------------

Gradient
~~~~~~~~

For ``1 <= x <= 510`` and ``1 <= y <= 510``::

   gx = (P[y-1][x+1] + 2*P[y][x+1] + P[y+1][x+1])
      - (P[y-1][x-1] + 2*P[y][x-1] + P[y+1][x-1])
   gy = (P[y+1][x-1] + 2*P[y+1][x] + P[y+1][x+1])
      - (P[y-1][x-1] + 2*P[y-1][x] + P[y-1][x+1])
   M[y][x]    = abs(gx) + abs(gy)          (13 bits, at most 8184)
   AXIS[y][x] = 1 if abs(gy) > abs(gx) else 0

``M`` is 0 on the border (row or column 0 or 511). ``AXIS`` 0 means
that the gradient is mainly along x (a vertical edge), and suppression and
the subpixel peak then run along x. ``AXIS`` 1 runs them along y.

Non-maximum suppression
~~~~~~~~~~~~~~~~~~~~~~~

Points can lie only at ``2 <= x <= 509`` and ``2 <= y <= 509``. With
``m1 = M[y][x]`` and its two neighbours along the axis, ``m0`` before it
(left or above) and ``m2`` after it (right or below), ``(x, y)`` is an
edge point when all of these hold:

* ``m1 > MAG_THRESHOLD`` (the tile's copy of the register),
* ``m1 > m0``,
* ``m1 >= m2``.

The unequal tests keep exactly one point on a plateau of two equal
magnitudes, the first along the axis.

Subpixel peak
~~~~~~~~~~~~~

The parabola through ``m0``, ``m1`` and ``m2`` has its vertex at
``(m2 - m0) / (2 * (2*m1 - m0 - m2))`` pixels from the point. The block
computes it in 1/16 pixel through a 32-entry reciprocal table::

   num  = m2 - m0                      (signed, abs(num) <= den)
   den  = 2*m1 - m0 - m2               (1 to 16368)
   L    = bit length of den            (1 to 14)
   idx  = (den >> (L-6)) - 32   if L >= 6
          (den << (6-L)) - 32   if L <  6          (0 to 31)
   RECIP[i] = floor((8192 + 32 + i) / (2 * (32 + i)))   (128 down to 65)
   frac = clamp(rsh(num * RECIP[idx], L + 3), -8, 8)

``RECIP[i]`` is ``4096 / (32 + i)`` rounded half up. The point's position
is ``X = 16x + frac``, ``Y = 16y`` for ``AXIS`` 0, and ``X = 16x``,
``Y = 16y + frac`` for ``AXIS`` 1. Both are unsigned 9.4 (13 bits).

Weight
~~~~~~

``W = min(255, (m1 * WEIGHT_SCALE) >> 8)``, 8 bits. A weight of 0 is legal;
such a point pairs and counts as an inlier but adds nothing to the sums.

Point compactor
---------------

The compactor writes a tile's points to its candidate bank (256 entries)
through a point queue. In normal operation every point reaches the bank,
and the stream is held only for the few cycles that a dense row needs.

Steps
~~~~~

The extractor delivers one *step* for each 8-pixel group of each output
row, in raster order: rows ``y = 2`` to ``509``, groups ``g = 0`` to ``63``
(columns ``8g`` to ``8g + 7``). A full tile has 508 x 64 = 32,512 steps.
A step carries the points of its eight columns in column order, 0 to 8 of
them, and a step with no point is still a step.

Queue
~~~~~

The queue holds ``D = 32`` entries, and a tile has a stall budget of
``B = 96`` cycles. With the occupancy ``q`` at 0 and the budget ``b`` at 96
when the tile starts, each step does this, in order:

#. If ``q > 0``, the oldest entry leaves for the bank.
#. The step's points are appended in column order while ``q < 32``. Each
   point that finds the queue full is dropped and counted (a queue drop).
#. Unless this is the tile's last step, while ``q > 24`` and ``b > 0`` the
   oldest entry leaves for the bank and ``b`` decrements. Each of these is
   a *stall cycle*, in which ``w_pix_ready`` is low and the extractor's
   pipeline is frozen.

After the last step the remaining entries leave for the bank, one a cycle,
without more beats and without using the budget. The queue moves only on
steps and on its own stall cycles, never on a source or sink bubble, so the
points kept and their order depend on the pixel data alone. A queue entry
holds 31 bits: the axis, the weight, the dominant-axis position with its
fraction (unsigned 9.4) and the other axis's pixel index.

Bank
~~~~

Points reach the bank in queue order. A point's *region* is
``(Y >> 9, X >> 10)``, taken on its position: 16 rows of 32 pixels by 8
columns of 64 pixels. A point is *primary* if it is the first point of its
``AXIS`` in its region to reach the bank in the tile (256 flags, 2 axes by
128 regions), and *surplus* otherwise. The bank is filled from both ends by
two pointers, ``p`` (next primary entry, starting at 0) and ``s`` (lowest
surplus entry, starting at 256):

* A primary point is written at entry ``p`` and ``p`` increments. If the
  bank was full (``p == s``) it overwrites the newest surplus entry, and
  ``s`` increments as well.
* A surplus point is written at entry ``s - 1`` and ``s`` decrements, if
  the bank is not full. Otherwise it is dropped and counted (a bank drop).

A primary point is never dropped at the bank, because there are 256 flags
and 256 entries. The tile holds ``p + (256 - s)`` points, in entries ``0``
to ``p - 1`` and ``s`` to ``255``. Primaries keep points of both axes in
every region that has them, so a dense tile whose first rows in each bin
hold only vertical edges still gives a well-conditioned 2 x 2 system. Each
entry is written as a pair record with the paired and inlier flags clear
(table below). The tile's flags, pointers and bank are kept until its last
point is written, and the next tile gives no point before its beat 256, so
one set of flags is enough.

The tile's ``POINTS_DROPPED`` status bit is set when it had a queue drop or
a bank drop, and the ``POINTS_DROPPED`` register counts both.

Sizing of the queue and the budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The depth of 32 is the least that always takes a full step while budget
remains. A stall ends with ``q <= 24``, and the next step first writes one
entry out, so it meets at most 23 entries and its eight points fit. A step
of eight points against one bank write a cycle grows the queue by seven,
so three full steps fill 22 entries, and the fourth starts stalling.

The budget of 96 cycles follows from the throughput goal. A tile takes
32,768 beats plus its stall cycles, and the goal is 32,896 cycles a tile,
so 96 stall cycles leave 32 cycles of margin.

From an empty queue, a burst of 146 consecutive points in one row (a
horizontal edge, one point a column) is always kept whole, whatever its
alignment to the groups, and 147 is kept at two of the eight alignments.
A longer burst spends the budget and then keeps one point a step. For
example, a full-width edge gives 508 points in one row, of which 191 are
kept (the first 146 whole) and 317 are dropped. The budget is shared by
the tile, so a tile of fewer than 256 points loses points only when its
row bursts together need more than 96 stall cycles. A burst of 60 points
needs 28 or 29 stall cycles by its alignment to the groups, so a 60 x 60
pixel square needs 56 or 58 (its top and bottom edges). A burst of 100
points needs 63 or 64, two such bursts lose 22 to 24 points, and one burst
of 200 points loses 47 or 48.

Edge-bin loader
---------------

An edge set is the design edges of one tile, sorted by the rasterizer into
the 256 bins of 32 x 32 pixels. Each record goes into the next free slot
(0 to 3) of its bin's 256-bit word, slot ``i`` at bits ``[64i+63 : 64i]``.
Per-bin counts are held in registers, one set for each edge bank, and are
cleared when an edge set starts, so no clearing pass over the memory is
needed and slots beyond the count are never read. The loader writes by
read-modify-write, one record every two cycles. A fifth record for one bin
is dropped and counted. A beat whose record has the valid bit clear carries
no edge. ``n_edge_last`` ends the set, with or without an edge.

The port is registered at the pins. ``n_edge_valid``, ``n_edge_last`` and
``n_edge_data`` load flip-flops beside the pins in every cycle, and
``n_edge_ready`` is loaded into a register of its own. A record that
transfers in one cycle is taken in the next, when the registered valid and
ready are both set, and the set's fill state is updated there. The loader
lowers ``n_edge_ready`` in the cycle after a transfer and in the cycle
before a write of the bank, as it did when it took the record in the
transfer cycle, so the port behaves cycle for cycle as before and no input
reaches anything but its own flip-flop.

The rasterizer must list an edge in every bin that holds a point which can
lie within the capture range of that edge, after the largest offset that
is expected. The pairing unit reads only the bin of a point's measured
position, so an edge that is listed only in the bin that contains it is
missed by every point measured across the bin border.

Edge record
~~~~~~~~~~~

=========  =======  ==============================================
Bits       Field    Format
=========  =======  ==============================================
12:0       sx       start x, unsigned 9.4 pixels
25:13      sy       start y, unsigned 9.4 pixels
37:26      nx       unit normal x, signed Q1.10
49:38      ny       unit normal y, signed Q1.10
62:50      len      length, unsigned 9.4 pixels
63         valid    1 for an edge
=========  =======  ==============================================

The edge runs from ``s`` along the direction ``(-ny, nx)`` for ``len``.

Pairing unit
------------

A pass reads the tile's points in entry order (entries ``0`` to ``p - 1``,
then ``s`` to ``255``). For a point ``(X, Y)`` the pairing bin is
``(Y >> 9) * 16 + (X >> 9)``, from the stored position, not from the offset
one. It can differ from the point's pixel bin, because a fraction of -8 at
pixel column 32 gives ``X = 504`` in bin column 0. The binning margin of the
loader's section covers this. The current offset ``o = (ox, oy)`` (signed 12 bits, 1/16 pixel) gives
the shifted point ``q = (X + ox, Y + oy)``. Each of the ``count`` valid
edges of the bin (slots ``0`` to ``count - 1``) gives::

   dx = qx - sx,  dy = qy - sy             (15 bits signed)
   d  = nx*dx + ny*dy                       (1/16384 pixel)
   a  = -ny*dx + nx*dy                      (1/16384 pixel)

The edge is a *match* when ``0 <= a <= 1024 * len`` (in segment) and
``abs(d) <= 1024 * CAPTURE`` (within the capture range, ``CAPTURE`` in
1/16 pixel, at most 256). The pair takes the match of least ``abs(d)``,
the lower slot on a tie. Its residual is::

   r = rsh(d, 6)                            (1/256 pixel, 14 bits signed)

A point with no match is unpaired and is not an inlier. In pass 1 every
paired point is an inlier. In a later pass a paired point is an inlier when
``r*r <= T``, where ``T`` is the threshold left by the previous pass.

The pass writes the pair record back over the point in the same entry:

=========  =======  ==============================================
Bits       Field    Format
=========  =======  ==============================================
12:0       X        position x, unsigned 9.4
25:13      Y        position y, unsigned 9.4
33:26      W        weight
35:34      slot     edge slot of the pair, 0 when unpaired
36         paired   1 when the point has a match
37         inlier   1 when the pair is an inlier of this pass
51:38      r        residual, signed 1/256 pixel, 0 when unpaired
63:52      zero
=========  =======  ==============================================

The next pass reads the previous inlier flag from the record.

Refit engine
------------

Accumulation
~~~~~~~~~~~~

Each inlier adds to eight exact sums, with ``w = W``::

   Sxx = sum w*nx*nx      unsigned, < 2^38
   Syy = sum w*ny*ny      unsigned, < 2^38
   Sxy = sum w*nx*ny      signed,   abs < 2^38
   Bx  = sum w*nx*r       signed,   abs < 2^39
   By  = sum w*ny*r       signed,   abs < 2^39
   Rr  = sum w*r*r        unsigned, < 2^40
   Sw  = sum w            16 bits
   N   = count            9 bits

The bounds hold for every record, whatever the length of its normal. They
follow from at most 256 inliers, ``w <= 255``, the record's field limit of
``abs(n) <= 2048`` and ``abs(r) <= 4096`` (a capture range of at most 16
pixels). ``Bx`` is at most ``255 * 2048 * 4096 * 256 = 5.476e11`` in
magnitude, under ``2^39 = 5.498e11``, and ``Rr`` at most ``255 * 4096^2 *
256 = 1.095e12``, under ``2^40 = 1.100e12``. Every sum is held in a 40-bit
accumulator and takes one add a cycle, and no sum can leave it.

Solve
~~~~~

With ``det = Sxx*Syy - Sxy*Sxy``, the pass is *singular* when ``Sw == 0`` or
``det == 0``. Otherwise::

   ux = rdiv(-64 * (Syy*Bx - Sxy*By), det)
   uy = rdiv(-64 * (Sxx*By - Sxy*Bx), det)
   delta = (clamp(ux, -4095, 4095), clamp(uy, -4095, 4095))
   o_new = (clamp(ox + delta_x, -2048, 2047), clamp(oy + delta_y, -2048, 2047))

The factor 64 converts ``A^-1 b``, with ``n`` in units of 1/1024 and ``r``
in 1/256 pixel, into 1/16 pixel. The applied step is
``(ex, ey) = o_new - o``.

Post-fit mean square
~~~~~~~~~~~~~~~~~~~~

The weighted sum of squared residuals after the applied step, in units of
(1/16384 pixel)^2, follows exactly from the same sums::

   E = 4096*Rr + 128*(ex*Bx + ey*By)
     + ex*ex*Sxx + 2*ex*ey*Sxy + ey*ey*Syy        (unsigned, < 2^65)
   F = floor(E / Sw)
   T = min((K*K*F) >> 16, 2^25 - 1)               (next pass's threshold)
   RMS = min(floor(sqrt(F >> 20)), 255)           (1/16 pixel)

``E`` is the sum of ``w*(64*r + ex*nx + ey*ny)^2`` over the inliers. With
``abs(64*r) <= 2^18``, ``abs(ex), abs(ey) <= 4095`` and ``abs(n) <= 2048``
it is at most ``65,280 * (2^18 + 2 * 4095 * 2048)^2 = 1.89e19`` for every
record, under ``2^65 = 3.69e19``, and the solver divides it as a 68-bit
value.

``K`` is the tile's copy of the rejection factor, in quarters
(``k = K / 4``). ``T`` is ``k^2`` times the mean square in the units of
``r*r``. The mean square of the residuals before the fit is not used,
because after a large first correction it lets outliers through.

Loop
~~~~

Pass 1 starts from offset (0, 0). After each pass:

* a singular pass keeps the offset and ends the loop with the singular
  status bit set;
* otherwise the solve gives the new offset, ``T`` and ``RMS``, and the loop
  ends after pass 4, or after pass 2, 3 or 4 when no point's inlier flag
  differs from the previous pass (the converged status bit).

The result carries the last offset, the inlier count ``N`` of the last
pass, the ``RMS`` of the last non-singular pass (0 if there was none), and
the number of passes run.

The loop's pipeline
~~~~~~~~~~~~~~~~~~~

The candidate bank is single-port, so a pass reads one point every two
cycles and writes a pair record back on the other cycle. The path from the
candidate read address to the accumulator update is 10 cycles, within the
11 that the block allows:

=====  ==========================================================
Cycle  Work
=====  ==========================================================
0      Candidate address to the bank
1      Point data, pairing bin straight to the edge bank address,
       q = p + o
2      Bin word (256 bits) registered at the macro pins
3      q - s for four edges
4      Products with nx and ny (16 multipliers, 15 x 12 bits)
5      Sums d and a, in-segment and capture tests
6      Nearest of four, r = rsh(d, 6)
7      Inlier test against T, w*nx, w*ny, r*r
8      Products w*nx*nx, w*nx*ny, w*ny*ny, w*nx*r, w*ny*r, w*r*r
9      40-bit accumulate, one add a cycle
=====  ==========================================================

The offset is registered once for each comparator and once in the refit
engine. In cycle 3 each of a comparator's four multipliers gets its own
copy of ``q - s`` and of the normal component that it multiplies, so that
no register drives two multipliers. The solve uses a sequential multiplier and divider after the last
pair of a pass; its cycle count is not part of the result.

Tiles, banks and flow control
-----------------------------

Tile ``N`` uses candidate bank ``N mod 2``, edge bank ``N mod 2`` and
configuration copy ``N mod 2``. The configuration (``MAG_THRESHOLD``,
``WEIGHT_SCALE``, ``CAPTURE``, ``K``) is copied when the tile's first beat is
accepted and travels with the tile. A register write that completes in the
same core cycle as that beat is not seen by the tile.

A tile ends on the beat with ``w_pix_last`` or on beat 32,767, whichever
comes first, and the next beat starts a new tile. If the two do not
coincide, the tile has a framing error: its result carries the framing
status bit, and its offset, inlier count and RMS are not specified. The
block then clears ``CTRL.ENABLE``.

While ``CTRL.ENABLE`` is 0 no new tile starts (a tile in progress runs to
its end, and ``w_pix_ready`` is 0 outside a tile), and the loader accepts
only edge sets owed to tiles that have already started (``n_edge_ready`` is
0 otherwise). A source that is restarted may withdraw a beat that has not
transferred. Setting ``CTRL.ENABLE`` from 0 to 1 discards every edge set,
complete or partial, that no started tile owns. After a framing error the
failed tile keeps its edge set, so the rasterizer first completes that set,
and both sources then restart at the next tile. After a core reset the
sources restart together at one tile. ``CTRL.ENABLE`` is then set, and
tiles and edge sets are back in step. Without this rule one extra beat
would pair every later tile with the next tile's edges.

The compactor hands its bank to the pairing unit once the last point of the
tile is written. The loader can fill edge bank ``N mod 2`` as soon as
pairing of tile ``N - 2`` has finished, so edges may run one tile ahead of
pixels. Pairing of tile ``N`` starts when both of its banks are complete.
One result beat a tile leaves in tile order and is held until
``e_res_ready``. The refit engine holds one more finished result. A stalled
result sink eventually stops the extractor, and a missing edge set
eventually stops it too, but no data is lost.

Throughput
~~~~~~~~~~

The extractor takes one beat a cycle, except in the compactor's stall
cycles. A tile whose source is always valid, whose edge set is ready and
whose sink is ready takes 32,768 cycles plus its stall cycles (at most 96),
back to back with the next, within the goal of 32,896. Every tile of the
sustained workload run (``+case=workload``) uses the whole budget and
takes 32,864 cycles. The extractor's pipeline and the two
rows of line fill run under the next tile's first beats. Pairing and refit
of tile ``N`` (up to four passes of at most 256 points) run during the
extraction of tile ``N + 1``. A pass takes about 1,250 cycles: 512 to
read and write back the 256 candidate entries, the pipeline drain and the
sequential solve. Once the tile's last beat is accepted, its edge set is
complete and the refit engine holds no earlier result, the tile's result
is therefore finished within 5,200 cycles (5,044 is the longest seen in
the testbench's cases). Release 1.5 adds no cycle between a tile's last
beat and its result: the north port's registers take the place of the
loader's read stage, and the comparators' factor copies stand in cycle 3,
so the 156 cycles between 5,044 and 5,200 are still unspent.

Resets
------

Each domain has its own active-low reset, synchronised in that domain by a
two-stage synchroniser. No flip-flop has an asynchronous reset. Control
state has a synchronous reset and datapath registers have none. The
synchronised core reset is ORed into the enable of every clock gate that
clocks reset state (section Clock gating).

Core reset alone
   ``core_rst_n`` clears all tile state, bank ownership, edge counts,
   status counters and the configuration registers (``CTRL.ENABLE`` is then
   0). ``w_pix_ready``, ``n_edge_ready`` and ``e_res_valid`` are held low
   while the synchronised reset is asserted, so a result that was offered
   and not taken is withdrawn. ``core_rst_n`` must be held low for at least
   four ``core_clk`` cycles with the clock running. The ready outputs rise
   no earlier than two cycles after it is released. Because of the
   synchroniser, beats, records and results still transfer at the first
   two ``core_clk`` edges that sample ``core_rst_n`` low (S1 and S1 + 1 in
   the Franeker-ALN interface, First access after a reset), and an access
   whose access cycle ends at either edge is performed then. The beats and
   records are lost, together with every tile in flight and any result not
   yet taken. The core half of the register port is not reset by it: an
   access whose access cycle falls later in the reset waits and is
   performed in the first cycle out of it, and an acknowledge already on
   its way is never withdrawn.

Configuration reset alone
   ``cfg_rst_n`` returns the register-port handshake to idle with
   ``s_cfg_ack`` low, in both clock domains (the core half through its own
   synchroniser of ``cfg_rst_n``). The configuration and the tile traffic
   are not affected. An access in progress is abandoned. A write in
   progress when ``cfg_rst_n`` falls is performed in its access cycle or
   not at all. Which of the two is free, so read the register back.
   ``cfg_rst_n`` must be held low for at least four ``cfg_clk`` cycles with
   both clocks running. A request still held when it is released is taken
   as a new access.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. Every
``s_cfg_`` input is registered at the pins, and ``s_cfg_ack`` and
``s_cfg_rdata`` come from ``cfg_clk`` flip-flops. The request crosses into
``core_clk`` and the acknowledge back through two-flop synchronisers. The
registered address, write data and read data are held stable while they are
qualified by those synchronisers. Register contents live in the core
domain.

Event register
--------------

Revision 1.3 adds the ``EVENTS`` register at 0x0D. The chip's firmware must
be able to tell when the defect classifier, the result sink on the east,
held the block back, and a slow sink showed before only as a lower tile
rate. ``EVENTS`` holds two sticky bits. ``SINK_WAIT`` is set in every
``core_clk`` cycle in which ``e_res_valid`` is high and ``e_res_ready``
low. ``BACKLOG`` is set in every cycle in which the refit engine holds a
finished result that the output register cannot take, because the output
register holds a result that has not transferred. Pairing of the next tile
then waits, and a longer stall of the sink stops the extractor.

Writing 1 to a bit clears it. An event in the access cycle of that write
sets the bit again in the same cycle, so the set wins and no event is
lost. The access cycle is given exactly in the Franeker-ALN interface
document (Register port). The reference model holds these rules in its
``EventRegister``, one ``core_clk`` cycle a step. A core reset clears both bits. A configuration
reset leaves them, like every other register. The bits are set whatever
``CTRL.ENABLE`` is and feed nothing but the read data.

The ``EVENTS`` flip-flops run on the ungated ``core_clk``. The refit
datapath's clock gate is enabled by the loop's busy flag, which is 0
exactly while a finished result waits, so ``BACKLOG`` would never be set on
that clock. The register file's own clock runs only in access cycles, and
``SINK_WAIT`` would be seen only in those.

Clocking and scan
-----------------

``core_clk`` (1.0 GHz) runs all tile logic. ``cfg_clk`` (250 MHz,
asynchronous to it) runs only the pin side of the register port. In the
``scan`` mode both clocks shift at 100 MHz from their ports. Every clock
gate is an ASAP7 ICG cell behind the ``aln_clock_gate`` wrapper, with
``scan_en`` on its test enable, so every gate is open while the chains
shift. Scan chains 0 to 14 hold ``core_clk`` registers and chain 15 holds
``cfg_clk`` registers. No chain crosses a clock domain or ends on a
synchroniser's first stage.

Clock gating
------------

Revision 1.4 gates the clocks of the macros and of the register banks that
load in a small share of cycles. The function is that of 1.3 exactly. A
cycle in which a gate is closed is a cycle in which nothing behind it would
have changed, because each gate's enable is the condition under which its
macro or bank samples or loads.

Each candidate and edge-bin macro is clocked through a gate in its SRAM
wrapper that is enabled by the macro's chip enable (``ce``). Each
line-buffer register file has one gate on its read clock, enabled by the
read enable, and one on its write clock, enabled by the write enable.
The macros have no reset, so no reset enters these gates.

The register banks are gated where one load enable covers enough
flip-flops to pay for a gate:

- Each of the 32 point-queue entries (31 bits) has its own gate, enabled by
  the entry's write mask bit, which is a register output.
- The eight queue slots (248 bits) are clocked only on a step that carries
  a point, because a slot is read only by a queue write in the next cycle.
- The compactor's output entry (31 bits), its class and record (35 bits)
  and the candidate write address and data (72 bits) are clocked only when
  they are loaded with a value that is used: on a queue take, on a point
  leaving the queue, and on a candidate write.
- The region flags (256 bits) are clocked on a point, on the end of a
  tile's classification and on the core reset.
- Each of the two configuration copies (35 bits) is clocked on the first
  beat of a tile of its parity and on the core reset.
- The result register (64 bits) is clocked only on a hand-off.

The four gates of earlier releases stay as they were: the extractor
pipeline (enabled while a group is in flight and the compactor does not
stall), the edge-bin loader (on a record read or merge), the pairing and
refit datapath (while the loop is busy) and the register file (on a
performed access).

A gate in front of reset state has that state's own reset ORed into its
enable. Every such bank is reset by the core reset. The core half of the
register-port handshake, which ``cfg_rst_n`` resets through its
synchroniser, runs on the ungated ``core_clk``. The read-data hold behind
the register file's gate keeps its load enable (a performed access), so a
core reset, which opens that gate, never reloads a read value that is on
its way to ``cfg_clk``.

A gate's enable must settle before the clock edge at the gate, which
arrives earlier than at the registers or the macro behind it. Every enable
above is a register output or a few gates from one. The match-refit loop
keeps its 11-cycle path from candidate read address to accumulator
update, because the candidate gate is enabled by the same chip enable
that the macro samples.

The table below gives every gate with the flip-flops behind it, the
reference enable (the condition under which its macro or bank needs an
edge) and its expected duty, the share of ``core_clk`` cycles of the
workload run (``+case=workload``) in which the reference enable is high.
A gate must give no more edges than its reference enable's high cycles, no
edge in a cycle in which that enable is low, and a duty no higher than the
expected one by more than 0.5 percentage points or a tenth of it, whichever
is larger. ``make gate-duty`` checks this on the workload run. The
flip-flop counts are those of the synthesized netlist. Where the levels
differ, the cell gives a count for each (the grade keeps two low product
bits of one lane's subpixel stage that the 1.0 GHz synthesis drops, and
``aln_wide`` has the counts of ``aln``), and ``make gate-duty LEVEL=NAME``
compares the level's own netlist.

.. csv-table:: Clock gates and their duty on the workload run
   :file: clock_gates.csv
   :header-rows: 1

Sizing
------

``LANES`` is 8. Synthesis at the SS corner with the 1.0 ns clock gave
59,464 standard cells at 8 lanes (14,081 registers) in release 1.2, and
gives 58,811 in release 1.4, with 60 clock gates and the ``EVENTS``
logic. Release 1.5 gives 59,305 cells with 14,299 registers for ``aln``
and 63,585 with 14,301 registers for the grade, mapped for 833 ps; the
comparators' factor copies add 216 registers. ``aln_wide`` is synthesized
as ``aln`` and gives the same netlist. The point compactor
takes 5,968 of them, 4,356 more than the one-point-a-group compactor that it
replaced, which gave 54,541 cells in all (46,354 at 4 lanes). Placement,
scan, the port buffers, taps and the clock tree bring the block to 64,000
cells, and hold repair adds 3,080 buffers and delay cells (13,516 in
release 1.0). With the 969 spare cells of release 1.2 the block holds
68,337 placed cells at 60.8% utilization after placement and 61.9% in the
final layout, inside the frozen outline. Release 1.4 holds 67,758 placed
cells, 3,162 of them hold buffers and delay cells. Four lanes would save about 8,000
cells and come nearer the planned 50,000, but a beat would then take two
cycles and a tile 65,536 cycles, twice the required throughput of one tile
per 32,768 cycles plus line fill. At four lanes the block holds
``w_pix_ready`` low in the cycle after each accepted beat as well as in the
stall cycles, so a tile takes 65,536 cycles plus its stall cycles (65,632
for a workload tile). The throughput is the
requirement, so the block keeps 8 lanes, well inside the ceiling of
100,000 cells.

Floorplan
---------

The block is placed flat, with the data flowing from west to east. The six
line-buffer macros stand in a column at the west core edge with their pins
facing east, and the lanes lie beside their 48-bit slices of the word. The
edge banks face each other across the pairing channel (EB0 mirrored, pins
east, EB1 pins west), and the candidate banks hang under EB0 with their
pins east toward the refit datapath. The core height is set by the two
macro columns (168 um of macros with gaps and halos) at 178.2 um, and the
width by 53% starting utilization of cells and macros at 175.1 um, so the
core is 175.1 x 178.2 um and the die 179.4 x 182.5 um. The derivation and
the flow's steps are in the Franeker-ALN floorplan document (Floorplan and
placement). ``aln_1g2`` has the same floorplan.

The derivative ``aln_wide`` must fit a die at most 160.0 um tall and at
most 1.30 times as wide as it is tall, with a core area of 31,040 to
31,360 um2 (the base's within 0.5%, so 53% starting utilization). Its core
is 573 rows of 3,734 sites, 201.636 x 154.710 um (31,195 um2), and its die
205.956 x 159.030 um (1.295:1). The base's columns do not fit that height,
so the line buffer stands in two facing columns of three, split at bit 192
between lanes 3 and 4. The second column is mirrored in y (MX, pins west),
so that its bits run southward and the lanes lie between the columns in
order around a ring, 0 to 3 northward and 4 to 7 southward. The edge banks
face each other across a 40 um pairing channel in the north-east, CAND0
stands under EB0 and CAND1 under EB1 across the refit channel, and the
compactor east of the line buffer has its output side placed west of
CAND0. The pixel pins span the first column, the edge-record pins the
pairing channel, and the result pins the east edge under EB1. The
derivation is in the Franeker-ALN floorplan document (Floorplan of
aln_wide).

Spare cells
-----------

The block carries 57 groups of spare cells (969 cells, 122 um2) in its base
layers, so that a functional fix after the masks are made can change metal
and vias only. Each group holds two RVT scan flip-flops and 13 LVT gates
(inverters, buffers, NAND, NOR, AND-OR and OR-AND inverting gates and an
XOR) with a tie-low and a tie-high cell of its own. A grid puts a complete
group within 30 um of every standard-cell site, and the control logic has
more groups.

The spares are outside the function. Every input, the flip-flops' clock,
data, scan input and scan enable included, is tied low by the group's own
tie cell, and no output is connected, so no function, timing path or power
figure depends on them beyond their leakage. The spare flip-flops are also
outside the scan chains. Their clock is tied, so they would never shift,
and a chain through them would hold a stage that the test cannot load. A
fix that uses a spare flip-flop connects its clock to a clock leaf and
puts it into a chain in the same metal change, and the chain list and the
test patterns are written again. The plan is derived in the Franeker-ALN
floorplan document (Spare cells).

Port budgets
------------

Every interface's budget counts from the mean arrival of its clock at the
registers, in both directions. The pixel stream has 400 ps outside the
block, so 600 ps remain inside for the path from the pin to the first
register, less 30 ps of uncertainty and the 5% derate. The edge records
have 550 ps outside and the results 450 ps. The register port's pins are
registered in ``cfg_clk`` flip-flops, so its 40% budget (1.6 ns of 4 ns)
covers only one flip-flop and a buffer on each side, and every crossing
into ``core_clk`` starts at a register and is bounded at 1.0 ns.

Clock insertion
---------------

``core_clk`` insertion must stay at or under 350 ps at SS and its skew
within 80 ps, because the deskew block and the classifier are balanced to
that latency at their interface flip-flops. The same limits hold for every
level. The budget and the tree are derived in the Franeker-ALN clock tree
document, which gives the tree of ``aln_wide`` as well.

Verification
------------

The testbench ``tb/aln_tb.sv`` drives the block at its ports alone and
checks every result against the reference model's, with the cases in
``tests/cases/``. Its list of twelve runs stands in ``design.json``, and the
sign-off command runs it on the RTL, the synthesized netlist and the final
netlist at a ``core_clk`` period of 1.0 ns (``+period_ns``).

``cfg_clk`` runs at 250 MHz plus an offset of ``+cfg_ppm=N`` parts per
million, from an odd start of 1.37 ns. The workload run keeps the nominal
4.0 ns. The other eleven runs, each of which uses the register port, run at
offsets between -460 and +450 ppm, so ``cfg_clk``'s edges drift against
``core_clk`` by 0.9 to 1.8 ps a cycle and sweep every phase of its period
within each run (at +280 ppm, the port-reset run's, one sweep takes 893
``cfg_clk`` cycles, and the run lasts about 88 sweeps). Each toggle of
either clock is scheduled from the clock's start, so the rounding of a
delay to 1 ps never adds up (at 0.833 ns each half period is 416 or
417 ps). ``make bench-periods`` builds the bench once and
runs the whole list at 0.9, 0.833 and 0.8 ns as well, each run with its
offset. In a zero-delay simulation only the order of the two clocks' edges
counts. At 1.0 and 0.8 ns, which divide 4.0 ns, the offset changes that
order only where edges come within its drift of each other; 0.9 and
0.833 ns change it from one ``cfg_clk`` cycle to the next.

Where the bench aims at an exact ``core_clk`` cycle, it computes it from
the edges that it has seen: the mean period of each clock since the run
began and the times of the last edges give the time of ``cfg_clk`` edge 1
and the count of ``core_clk`` rising edges after it, as the Franeker-ALN
interface document defines the access cycle (Register port). It aims only
from an edge 1 at least 100 ps from every ``core_clk`` rising edge, and
waits a ``cfg_clk`` cycle at a time for one. The timed clears of
``EVENTS`` (section Event register) and the accesses aimed at the end of a
core reset are planned this way, and each checks that edge 1 fell in the
planned cycle.

The port-reset run applies a core reset at 14 phases of a read and of a
write. In each of those rounds it aims three more reads and writes at a
core reset of its own, with ``CTRL.ENABLE`` set before it: the access cycle
falls in the last cycle of the reset, in the first cycle out of it (with
eight pixel beats and three edge records taken before the reset) or in the
one after. The rounds aim at ``MAG_THRESHOLD``, ``CTRL``, ``TILES``,
``STATUS`` and ``EVENTS`` in turn, and the bench reads the register before
the reset to show a value that the reset must clear. ``TILES`` and
``EVENTS.SINK_WAIT`` get theirs from a short tile, which ``w_pix_last``
ends at its eighth beat, so that its result, flagged as a framing error,
comes within 50 cycles. The bench checks that ``s_cfg_ack``
rises at the third ``cfg_clk`` edge after the cycle in which the access is
performed, which it also keeps clear of ``cfg_clk`` edges. In the first
cycle out of reset it offers a pixel beat and an edge record, which must be
refused, with ``e_res_ready`` high, and it then sets ``CTRL.ENABLE`` to
show that no tile starts from the refused beat. Last, it holds the result
of a short tile over one more core reset and checks that the result is not
offered again. Every case run applies configuration resets halfway through
its first tile, with a write and a read of ``MAG_THRESHOLD``, a read and a
write of ``STATUS`` and a read of ``CTRL`` for a request held through the
reset, one first sampled at the edge that ends the first cycle out of it
and one a cycle later. From the end of the first tile it repeats
configuration resets, each with a read of ``ID``, until a result transfers
during one. The events run reads and writes every kind of register at the
three starts after a configuration reset, with both ``EVENTS`` bits set,
clears a set ``EVENTS`` bit at the first two starts and writes 1 to the
clear bit at the third, which must leave the other set. The outcomes are in the
interface document's table (First access after a reset).

The ``restart`` case, which runs with ``r2``, clears and sets
``CTRL.ENABLE`` while the edge-bin loader holds a partly loaded edge set,
in both banks: with records of a set that no started tile owns, sent ahead
of the pixels before the sources are restarted at a later tile, and with
the set of a tile in progress, whose first records alone have transferred.
The first must be discarded and the second kept (section Tiles, banks and
flow control). The bench checks from the transfers and acknowledges that
the loader is in the planned state when ``ENABLE`` rises. The model applies
the rule on its own, and the generator stops if keeping or dropping the
wrong set would leave a result unchanged.

``make bench-periods-broken`` shows the bench failing on a copy of the RTL
whose acknowledge to ``cfg_clk`` is a pulse of four ``core_clk`` cycles.
The whole list passes on it at the nominal relation, and runs at the
shorter periods fail on an acknowledge that no ``cfg_clk`` edge sampled.

The placed and final layouts of every level are held to their floorplan
by the floorplan check (``make check`` and ``make check-final``), whose
rules are listed in the Franeker-ALN floorplan document (Floorplan check).
Beside the rule that every slice register lies within one row of its site
and in bit order, it holds the lane order of the line buffer. Along each
line-buffer column, in the direction of its bits, the lanes of
``lb_rdata_q`` and ``lb_wdata_q`` must come in rising order, each in one
piece at each bank. This rule fails a second column of ``aln_wide``
turned R0, in which every register still sits at its pin. ``make
check-floorplan-broken`` runs the check on broken copies of the placed
design and passes only when each copy fails with its own lines and no
others:

=====================  ============  ==========================================
Copy                   Levels        Change
=====================  ============  ==========================================
``second-column-r0``   ``aln_wide``  LB3 to LB5 turned R0, their slices placed
                                     again at the turned pins
``slice-moved``        all           one bit of ``cand_rdata_q`` moved three
                                     rows
``bits-swapped``       all           two bits of lane 5's ``lb_rdata_q``
                                     swapped
``lane-split``         all           a register of lane 5 moved into lane 6 at
                                     LB4
=====================  ============  ==========================================

RTL freeze
----------

The RTL is frozen after the first whole sign-off run, at the commit that
the README names, and the outline above is fixed with it. Any later RTL
change needs a reason from a report, a review finding or a failing test.

Release
-------

Release 1.6 of the block adds a third level, ``aln_wide``, for a processor
floorplan in which the rows of blocks stand at a pitch of 170 um, 160 um
for the blocks and a 10 um routing channel between rows. It is the 1.0 GHz
block from the same RTL, with the testbench and cases of release 1.5.1,
the design file of ``aln`` and the same constraints, pins by edge and their
order, port budgets and targets. Its limits differ from those of ``aln``
only in the outline goals (section Floorplan). The outline, the macros,
the slice sites, the pins, the power grid, the spare groups and the clock
tree are laid out anew by the same scripts. It is built in
``build/aln_wide`` and signed off by ``signoff/aln_wide.toml``. ``aln`` and
``aln_1g2`` keep the outline and floorplan of release 1.5.1.

Release 1.5 of the block adds a 1.2 GHz grade, ``aln_1g2``, laid out
from the same RTL as the 1.0 GHz block ``aln``. The two levels share the
function, the pins, the outline, the floorplan, the power grid, the
spare-cell plan, ``cfg_clk`` (250 MHz), scan shift (100 MHz) and the port
budgets, which are absolute times. They differ in the ``core_clk`` period
(1,000 and 833 ps) and in the bound on every crossing, which equals that
period, and each is set by one variable of both modes' constraints. Each
level is built in ``build/LEVEL`` and signed off by ``signoff/LEVEL.toml``
against its own limits, and the grade's configuration names
``design_aln_1g2.json``, whose ``core_clk`` period is 0.833 ns, so that
the testbench runs at the grade's period. The testbench and the cases are
those of release 1.4.1.

Two RTL changes came from the timing of the 1.4 layout at 833 ps (the
1.5 run record). The edge-bin loader registers the north port at its pins
(section Edge-bin loader), and each pairing multiplier has its own copy of
its factors (section The loop's pipeline). Neither moves a cycle at a port
or in the loop, and the result latency is unchanged.

Release 1.4.1 of the block is the layout of release 1.4 with a new
testbench (section Verification). The RTL, the cases, the constraints and
the flow are those of 1.4, and the final DEF has 1.4's SHA-256. The bench
drives ``cfg_clk`` with a frequency offset in eleven of its twelve runs,
aims at exact cycles from the edges that it sees, and applies an access in
the first cycle out of each reset, and its list passes at ``core_clk``
periods of 1.0, 0.9, 0.833 and 0.8 ns.

Release 1.4 of the block is an all-layer revision of release 1.3 that
gates the clocks of the macros and of rarely loaded register banks
(section Clock gating). Its function is that of 1.3 exactly. The
``EVENTS`` logic is ordinary RTL, and the testbench is the 1.3 bench, which
is the 1.2 bench with its ``EVENTS`` checks. The cases, the outline, the
floorplan, the pins, the spare-cell plan, the modes, the clocks and the
port budgets are those of 1.3. The metal-fix flow of 1.3 is no longer in
the working tree, and releases 1.3 and 1.3.1 are rebuilt from their own
commits. The README names the release commit and gives its figures.

Release 1.3 of the block is a metal-only revision of release 1.2 that adds
the ``EVENTS`` register (section Event register). The RTL, the testbench,
the cases, the constraints and the flow of 1.2 were kept as they were and
rebuilt the 1.2 layout exactly. The RTL of 1.3 was that of 1.2 with
``eco/rtl.patch`` applied, and its testbench was 1.2's with
``eco/tb.patch``, which only added checks. Both were applied by ``make`` to
copies under ``build/aln_eco/`` (commit eaa1a89). The logic is built from 34 spare cells of
the 1.2 layout, in V1 and M2 to M4 alone, by a script on the base's routed
database (the Franeker-ALN floorplan document, Metal fix of release 1.3),
and ``signoff/aln_eco.toml`` signed it off with the same limits.

Release 1.3.1 (commit cedc778) is the layout of release 1.3, signed off
as a whole, in the whole sign-off run and in the release run. Its
layout, RTL, patches, bench, cases, limits and flow are those of 1.3, and
its final DEF has the same SHA-256. Only the fix's sign-off configuration
and the documents change. In 1.3 the ``[frozen]`` table listed M1 among
the layers that must stay unchanged in the database, which no metal fix on
this kit can meet: the sign-off command counts a via on both metals that
it joins, and every new connection to a cell lands a V1 via on the cell's
M1 pin. The table now names V4 and M5 to M9, and the M1 mask is held by
the project's mask comparison (the Franeker-ALN floorplan document, Metal
fix of release 1.3), which is shown failing on broken copies of the GDS.

Release 1.2 of the block is commit 18d7455. It keeps the RTL, the
testbench and the cases of release 1.0 and the layout method of release
1.1, and adds the spare cells above and a spare list to the hand-off
views. It gave SIGNOFF PASS in the whole sign-off run and in the release
run, both from a clean checkout of that commit, and its figures are those
of the README's targets table. Release 1.1 (commit 4d16787) ordered the
scan chains along the clock tree, repaired hold only where an end missed
its margin and put the input buffers at their pins. Release 1.0 is commit
ed65642. Both were signed off in the same way, and both still build as
they were.
