Franeker-ALN interface
======================

This is what you see at the ports and registers of ``aln``. The function
behind them is in the Franeker-ALN specification.

Ports
-----

================  ===  =====  ========  =====================================
Port              Dir  Width  Clock     Function
================  ===  =====  ========  =====================================
core_clk          in   1                Tile clock, 1.0 GHz
cfg_clk           in   1                Register-port clock, 250 MHz
core_rst_n        in   1      core_clk  Core reset, active low
cfg_rst_n         in   1      cfg_clk   Register-port reset, active low
w_pix_valid       in   1      core_clk  Pixel beat offered
w_pix_ready       out  1      core_clk  Pixel beat accepted when both high
w_pix_data        in   80     core_clk  Eight 10-bit pixels, pixel j at [10j+9:10j]
w_pix_last        in   1      core_clk  Last beat of a tile (beat 32,767)
n_edge_valid      in   1      core_clk  Edge beat offered
n_edge_ready      out  1      core_clk  Edge beat accepted when both high
n_edge_data       in   72     core_clk  Bin index [71:64], edge record [63:0]
n_edge_last       in   1      core_clk  Last beat of an edge set
e_res_valid       out  1      core_clk  Result beat offered
e_res_ready       in   1      core_clk  Result beat taken when both high
e_res_data        out  64     core_clk  Result beat
s_cfg_req         in   1      cfg_clk   Access request, four-phase
s_cfg_write       in   1      cfg_clk   1 for a write
s_cfg_addr        in   8      cfg_clk   Register address
s_cfg_wdata       in   32     cfg_clk   Write data
s_cfg_ack         out  1      cfg_clk   Access done
s_cfg_rdata       out  32     cfg_clk   Read data, valid while s_cfg_ack is high
scan_en           in   1      both      Scan shift enable
scan_in           in   16     both      Scan chain inputs (chain 15 on cfg_clk)
scan_out          out  16     both      Scan chain outputs
================  ===  =====  ========  =====================================

The three streams are valid/ready: a beat transfers on a rising
``core_clk`` edge at which both are high. A source may raise valid without
waiting for ready, and must hold the beat until it transfers, except across
a restart of the source after a framing error or a reset. A core reset
withdraws a result beat that has not transferred. ``w_pix_ready``
and ``n_edge_ready`` do not depend on the valid inputs in the same cycle.

Within a tile, with ``CTRL.ENABLE`` set and the result sink keeping up,
``w_pix_ready`` is low only in the compactor's stall cycles, at most 96 a
tile. They fall in the tile's rows 4 to 511, or in the first beats of the
next tile for the stalls of its last row. Their number depends on the pixel
data alone (the specification's section Point compactor gives the rule):
each is a cycle in which the point queue writes out an entry because a full
step would not fit. A stall cycle is taken whether or not a beat is
offered, so with an always-valid source a tile takes 32,768 cycles plus its
stall cycles. After a tile's last beat the block finishes the tile without
further beats, so a source may stop between tiles.

Register port
-------------

The requester drives ``s_cfg_write``, ``s_cfg_addr`` and (for a write)
``s_cfg_wdata``, raises ``s_cfg_req`` and holds all of them until
``s_cfg_ack`` rises. It then drops ``s_cfg_req``, and ``s_cfg_ack`` falls
some cycles later. A new request may start once ``s_cfg_ack`` is low.
``s_cfg_rdata`` is valid while ``s_cfg_ack`` is high, and is 0 for a write.
It holds that value until the next acknowledge, and a configuration reset
clears it to 0.
An access takes about 3 ``cfg_clk`` cycles and 6 ``core_clk`` cycles each
way; no access is faster than one round trip through both synchronisers.

The core performs an access in one ``core_clk`` cycle, its access cycle.
Call the ``cfg_clk`` rising edge that first samples ``s_cfg_req`` high edge
0. The request passes to the core at the next ``cfg_clk`` rising edge,
edge 1. Counting the ``core_clk`` rising edges after edge 1 from 1, the
access cycle is the cycle that ends at ``core_clk`` edge 4. A write takes
effect at that edge, so the register holds the new value from edge 4 on,
and a read returns the value that the register holds in the access cycle.
This holds for an access that starts with ``s_cfg_ack`` low, with
``cfg_clk`` at 250 MHz and ``core_clk`` at any period from 0.8 to 1.0 ns
(in function; ``aln`` is laid out for 1.0 ns and ``aln_1g2`` for 0.833 ns), at any phase between the two
clocks, while the core is out of reset.
Counting the ``cfg_clk`` rising edges after the ``core_clk`` edge that
ends the cycle in which the core performs the access from 1, ``s_cfg_ack``
rises at edge 3, with the read data. Edges count at their times at the
flip-flops. The request reaches the first ``core_clk`` synchroniser stage
from a ``cfg_clk`` flip-flop through that flip-flop's clock-to-output delay
and the wire, and the acknowledge reaches the first ``cfg_clk`` stage the
same way from a ``core_clk`` flip-flop. A count can therefore move by one
edge wherever edge 1 (or, for the acknowledge, the ``core_clk`` edge that
ends the access cycle) lies within a window around a rising edge of the
other clock: from that crossing path's delay plus the setup time before
the edge to the hold time after it. The constraints bound each crossing
path's delay at the ``core_clk`` period. Both counts are exact wherever
the edges lie outside that window, as in a simulation without delays. A
testbench computes them from the times of the two clocks' edges, and aims
at an access cycle only where edge 1 lies clear of every ``core_clk``
rising edge; the Franeker-ALN testbench keeps 100 ps (the specification's
section Verification). During a core reset the access
waits, as the specification's section on resets says.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset pin passes through a two-stage synchroniser in its domain. Call
the first rising edge of the domain's clock that samples the pin high R1.
The synchronised reset ends at the next edge, R2, and the first cycle out
of reset is the cycle that ends at R3. For the core reset these are
``core_clk`` edges and for the configuration reset ``cfg_clk`` edges. At
the start of a core reset, call the first ``core_clk`` rising edge that
samples ``core_rst_n`` low S1. The synchronised reset starts at the next
edge, S1 + 1, so the first cycle of reset is the cycle that ends at
S1 + 2.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Reset
     - Port
     - What an access or beat gets
   * - Core, cycles that end at S1 and S1 + 1
     - Register port
     - An access whose access cycle is one of them is performed in it: a
       read returns the value held before the reset, and a write takes
       effect at its edge and is then cleared by the reset at S1 + 2.
       ``s_cfg_ack`` rises at its usual edge.
   * - Core, cycles that end at S1 and S1 + 1
     - ``w_pix``, ``n_edge``, ``e_res``
     - Beats, records and results still transfer. The beats and records
       are lost with every tile in flight.
   * - Core, from the cycle that ends at S1 + 2 to the last cycle of reset
     - Register port
     - An access whose access cycle falls there waits for the first cycle
       out of reset (row below).
   * - Core, from the cycle that ends at S1 + 2 to the last cycle of reset
     - ``w_pix``, ``n_edge``, ``e_res``
     - ``w_pix_ready``, ``n_edge_ready`` and ``e_res_valid`` are low.
   * - Core, first cycle out of reset
     - Register port
     - An access whose access cycle is that cycle is performed in it: a read
       returns the reset value, and a write holds its value from R3 on. An
       access whose access cycle falls in the last cycle of reset waits and
       is performed in the same first cycle; one a cycle later is performed
       a cycle later. ``s_cfg_ack`` rises at the third ``cfg_clk`` edge after
       the cycle in which the access is performed. A read of ``CTRL``,
       ``STATUS`` or a counter performed in that cycle returns 0, whatever
       the register held before the reset (``STATUS.BUSY`` included, since
       the reset leaves no tile in the block). A write to a read-only
       register does nothing, as in any other cycle.
   * - Core, first cycle out of reset
     - ``EVENTS``
     - A read returns 0, because the reset clears both bits and no event
       can occur in that cycle or the one after (``e_res_valid`` is low and
       the refit engine holds no result). A write of 1 clears nothing, and
       both bits read 0 after it until the next event.
   * - Core, first cycle out of reset
     - ``w_pix``
     - A beat offered in that cycle is refused, even where ``CTRL.ENABLE``
       was set and a tile was in progress when the reset started: the reset
       clears both. The block keeps nothing of the beat, so no tile starts
       when ``ENABLE`` is set later without a new beat. The beat is refused
       also where a write of 1 to ``CTRL.ENABLE`` is performed in that
       cycle, because ``ENABLE`` is 1 only from R3 on.
   * - Core, first cycle out of reset
     - ``n_edge``
     - A record offered in that cycle is refused, even where an edge set was
       being loaded when the reset started, as no started tile owns an edge
       set.
   * - Core, first cycle out of reset
     - ``e_res``
     - ``e_res_valid`` is low, with ``e_res_ready`` high or low. A result
       that was offered and held when the reset started is withdrawn and is
       not offered again.
   * - Configuration, first cycle out of reset
     - Register port
     - A request first sampled at R3 (raised in the first cycle out of
       reset) starts a new access, performed as usual: a read returns the
       value that the configuration reset left, and a write takes effect. A
       request held through the reset is also first sampled at R3 and taken
       the same way; one raised a cycle later is taken a cycle later. The
       reset leaves every register as it was, so a read of ``CTRL``,
       ``STATUS`` or a counter returns the value before the reset, and a
       write to a read-only register does nothing.
   * - Configuration, first cycle out of reset
     - ``EVENTS``
     - A read returns both bits as they were before the reset. A write of
       1 clears its bit and leaves the other, and an event in its access
       cycle wins, as in any other cycle (Event against a clear of
       ``EVENTS``).
   * - Configuration, any cycle
     - ``w_pix``, ``n_edge``, ``e_res``
     - Not affected: beats, records and results go on through the reset and
       its first cycle.

The testbench applies each row. Its port-reset run aims, in each of its
14 phase rounds, a read and a write at the last cycle of a core reset, the
first cycle out of it (with a tile and an edge set in flight) and the one
after. The rounds take ``MAG_THRESHOLD``, ``CTRL``, ``TILES``, ``STATUS``
and ``EVENTS`` in turn, and the register holds a value other than its reset
value when the reset starts:

=================  =========================================================
Register           Value before the core reset
=================  =========================================================
``MAG_THRESHOLD``  0x0AAA
``CTRL``           ``ENABLE`` set, as in every round
``TILES``          1, from the result of a short tile
``STATUS``         ``BUSY`` set, with a tile in flight at each of the three aims
``EVENTS``         ``SINK_WAIT`` set, with the result of a short tile held
=================  =========================================================

A short tile is one that ``w_pix_last`` ends at its eighth beat, with an
edge set of one record, so its result comes within 50 cycles.
The run also holds such a result over one more core reset. Every case run
applies configuration resets halfway through its first tile, with a write
and a read of ``MAG_THRESHOLD``, a read and a write of ``STATUS`` and a read
of ``CTRL`` for a request held through the reset, one first sampled at R3
and one a cycle later. It then applies one after another from the end of
the first tile until a result transfers while one is in progress, each
with a read. The events run reads and writes ``CTRL``, ``TILES``,
``STATUS``, ``EVENTS`` and ``MAG_THRESHOLD`` at each of the three starts
after a configuration reset, with both ``EVENTS`` bits set and a tile in
flight. At the first two starts it clears an ``EVENTS`` bit that is set,
and at the third it writes 1 to the bit that is clear, which must leave the
other set.

Registers
~~~~~~~~~

Addresses are register numbers. A read of an unlisted address returns 0
and a write to it does nothing. Writes to read-only registers do nothing.
All registers are in the ``core_clk`` domain and are reset by a core reset.

=======  ==============  ====  ==========  =======================================
Address  Name            Bits  Reset       Function
=======  ==============  ====  ==========  =======================================
0x00     CTRL            0     0           ENABLE: tiles may start; cleared by the
                                           block on a framing error
0x01     MAG_THRESHOLD   12:0  256         Least magnitude of an edge point, exclusive
0x02     WEIGHT_SCALE    7:0   16          Weight = min(255, (magnitude * scale) >> 8)
0x03     CAPTURE         8:0   128         Capture range, 1/16 pixel; above 256 acts as 256
0x04     K               4:0   12          Rejection factor k, in quarters (12 is k = 3)
0x08     STATUS          0     0           FRAMING_HALT: set by every framing error
                                           (read only; cleared when ENABLE is set)
                         1     0           BUSY: a tile is in the block, from its first
                                           beat to its result's transfer (read only)
0x09     TILES           31:0  0           Result beats transferred (read only, wraps)
0x0A     POINTS_DROPPED  31:0  0           Points dropped by the compactor, queue and
                                           bank drops together (read only, saturates)
0x0B     EDGES_DROPPED   31:0  0           Fifth and later records of a bin (read only,
                                           saturates)
0x0C     FRAMING_ERRORS  31:0  0           Tiles with a framing error (read only, saturates)
0x0D     EVENTS          0     0           SINK_WAIT: in some ``core_clk`` cycle since the
                                           bit was last cleared, ``e_res_valid`` was high
                                           and ``e_res_ready`` low (write 1 to clear)
                         1     0           BACKLOG: in some cycle since the bit was last
                                           cleared, the refit engine held a finished
                                           result that the output register could not
                                           take, because it held one that had not
                                           transferred (write 1 to clear)
0x0F     ID              31:0  0x414C4E01  Block identity (read only)
=======  ==============  ====  ==========  =======================================

``TILES`` counts a result beat at the ``core_clk`` edge that ends the
cycle in which it transfers, so a read whose access cycle is that cycle
returns the count without it, and a read whose access cycle is any later
cycle returns it. The other registers change at these edges, and a read
whose access cycle ends at one returns the value before it:

* ``FRAMING_ERRORS``, ``STATUS.FRAMING_HALT`` and the clear of
  ``CTRL.ENABLE`` take effect at the ``core_clk`` edge that ends the cycle
  in which the tile's last beat (``w_pix_last`` or beat 32,767) transfers.
  Every framing error sets ``FRAMING_HALT``, also when ``ENABLE`` was
  already 0. A write of ``CTRL`` whose access cycle is that cycle is
  overridden, so ``ENABLE`` is 0 and ``FRAMING_HALT`` is 1 after it, and a
  write of 1 there discards no edge set.
* ``STATUS.BUSY`` is 1 from the edge that ends the cycle of a tile's first
  beat to the edge that ends the cycle in which its result transfers.
* ``EDGES_DROPPED`` counts a fifth record at the edge that ends the cycle
  after the record's transfer.
* ``POINTS_DROPPED`` holds every drop of a tile by the cycle in which that
  tile's result is first offered. The cycle of each single drop is free.

Unused bits read as 0. ``MAG_THRESHOLD``, ``WEIGHT_SCALE``, ``CAPTURE`` and
``K`` are copied for each tile at its first beat.

A write of 1 to an ``EVENTS`` bit clears it and a write of 0 leaves it.
An event in the access cycle of a clear wins, so the bit reads 1 after a
clear whose access cycle saw the event, and no event is lost. A core reset
clears both bits, and a configuration reset leaves them. The bits are set
whatever ``CTRL.ENABLE`` is, and they change no result, stream or other
register. ``EVENTS`` was added in revision 1.3 (the specification's section
Event register gives the reason).

Result beat
-----------

=========  ================  ==================================================
Bits       Field             Function
=========  ================  ==================================================
15:0       OFFSET_X          Offset x, signed 1/16 pixel (-2048 to 2047)
31:16      OFFSET_Y          Offset y, signed 1/16 pixel
40:32      INLIERS           Inliers of the last pass, 0 to 256
48:41      RMS               Post-fit weighted RMS, 1/16 pixel, saturates at 255
51:49      PASSES            Passes run, 1 to 4
52         CONVERGED         The last pass was not singular, and its inlier set
                             equals the previous one
53         SINGULAR          The last pass was singular (offset kept)
54         POINTS_DROPPED    The compactor dropped a point of this tile, in the
                             queue or at the bank
55         EDGES_DROPPED     The tile's edge set had a fifth record for some bin
56         FRAMING_ERROR     The tile's end and w_pix_last did not coincide
63:57      TILE              Tile number modulo 128, counted from 0 after reset
=========  ================  ==================================================

The offset is the amount to add to measured positions to reach the design.
For a tile with ``FRAMING_ERROR`` set, only ``FRAMING_ERROR``, ``TILE`` and
``EDGES_DROPPED`` are specified. ``TILE`` counts tiles that started since the
last core reset. It is not reset when ``CTRL.ENABLE`` is set again.

Ordering where requests meet
----------------------------

Register write against the tile-start copy
   A write that completes in the same ``core_clk`` cycle as a tile's first
   beat, or later, is seen by the next tile, not by this one.

Edge set against its pixel tile
   Edge set ``N`` belongs to tile ``N``, whichever arrives first. Edge set
   ``N + 1`` can be loaded while tile ``N`` is extracted, but not edge set
   ``N + 2``.

Line-buffer read and write in one cycle
   The extractor reads a group's word when the next group arrives (or one
   cycle after the last group of a row) and writes it back a fixed number
   of cycles later, in group order, with the new rows. The first row of a
   tile reads nothing. A read and a write of one cycle never address the
   same word, and the order of the two is therefore free.

Loader read-modify-write of one bin
   Records are taken one at a time, each with a read and a write of its bin
   word, so two records for one bin land in consecutive slots in arrival
   order.

Result held against the next tile
   A result waits in the output register until it transfers. The refit
   engine holds one more finished result, and pairing of the tile after that
   waits. Results leave in tile order. ``EVENTS.BACKLOG`` records the cycles
   in which that finished result waits.

Event against a clear of EVENTS
   An event in the access cycle of a write that clears its bit leaves the
   bit set. An event in the cycle before is cleared, and one in the cycle
   after sets the bit again.

CTRL.ENABLE against a tile in progress
   Clearing ``ENABLE`` stops tiles from starting, never one already started.
   Setting it while 0 discards edge sets that no started tile owns. Edge set
   ``N`` is owned from the acceptance of tile ``N``'s first beat until the
   tile's pairing ends. The loader holds at most two sets, and a record of a
   set that no started tile owns is refused while ``ENABLE`` is 0. The rise
   of ``ENABLE`` (its write's access cycle) has this outcome for each state
   of the loader:

   ========================  ==================================================
   Loader holds              Outcome of setting ``ENABLE`` from 0 to 1
   ========================  ==================================================
   No set                    Nothing is discarded. The next record starts the
                             set of the first tile without one.
   Partial set, owned        Kept. The records that follow complete it, and
                             its tile is paired with the whole set.
   Partial set, not owned    Discarded with all its records. The next record
                             starts the set of the first tile without one.
   Complete set, owned       Kept, and paired with its tile.
   Complete set, not owned   Discarded, as a partial set that no tile owns.
   ========================  ==================================================

   The testbench's ``restart`` case sets up the first four rows, each
   partial row in both banks. No directed trial sets up the last row.

Reset against traffic
   See the specification's section on resets. In short, a core reset loses
   every tile in flight and the beats and records that transfer at S1 and
   S1 + 1 (First access after a reset); a configuration reset loses only an
   access in progress.
