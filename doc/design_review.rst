Franeker-ALN design review
==========================

The plan of Franeker-ALN was reviewed before design work began, against the
requirements alone. Each read hunted one kind of failure: ordinary
operation, limits together with errors and mode changes, and the budgets.
A finding was kept only when it came with a case that fails, worked through
the plan step by step, and the plan was corrected for every finding below.
A second read of the corrected plan found four more cases (S1 to S4). These
were found by reading, and nothing was run for them. S4's fix still dropped
points from sparse tiles, so the compactor was changed to queue every point,
and one more read of the changed plan found C1 to C4.

The last column names the check that you repeat after a change. Bench runs
are ``+case=NAME`` runs of the top-level testbench, and flow runs are the
trial floorplan and placement run and the early sign-off run. Positions and
residuals in the cases are in pixels unless a unit is given.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 36 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A tile whose row 40 holds one full-width horizontal edge gives 508
       points in that row. Keeping the first 256 points in raster order
       keeps only these, so the x sums are zero and every pass is singular,
       although vertical edges lie below. The burst of eight points a beat
       against one write a cycle also stalls the stream for about 190
       cycles.
     - Serious
     - Points are kept by 32 x 32 bin rather than in raster order, and the
       first point of each bin is always kept. One group is taken a cycle,
       so at most one point is written a cycle and the compactor needs no
       FIFO and never stalls the stream. S4 refines the rule.
     - Bench run ``case=r1`` (offset solved in x and y, bit-exact, with
       191 of the row's 508 points kept). The ``tile_cycles`` figure of
       ``case=workload`` (32,864 cycles, within 32,896). C1 to C4 replace
       the fix.
   * - R2
     - With 112 points at +2, 16 defect points at +5, 128 horizontal points
       at +1 and k = 2, a threshold taken from the mean square before the
       fit lets the defects through pass 2. The inlier set does not change
       and the loop stops at x = -38/16 instead of -32/16.
     - Serious
     - After each solve the weighted mean square after the fit is computed
       exactly from the accumulated sums. It sets the next threshold and
       the RMS field.
     - Bench run ``case=r2``, bit-exact against the model. Its tile keeps
       all of its 230 points, of which pass 1 pairs 64 at +1, 90 at +2
       and 30 defect points at +5, and solves x = -44/16. Pass 2 rejects
       the defects and gives x = -32/16. A unit test of the model shows
       that a threshold from the mean square before the fit keeps them
       and stops at -44/16.
   * - R3
     - The capture range is written from 16 to 4 px during tile N. Whether
       tile N is paired with the old or the new value depends on the gap
       before tile N + 1 (0, 1,000 or 3,000 cycles), so one data set gives
       three results. One set of per-bin edge counts shared by both banks
       fails in the same way.
     - Serious
     - The configuration is copied at a tile's first beat into copy N mod
       2, which travels with the tile. Each edge bank has its own per-bin
       counts.
     - Bench run ``r3`` (capture range and k written during a tile, gaps of
       0, 1,000 and 3,000 cycles, bit-exact).
   * - R4
     - Tile 7 has no ``w_pix_last``. The old rule ended it at beat 32,767
       and then discarded good tile 8 up to its ``w_pix_last`` while edge
       set 8 was still taken. Each later tile was paired with the wrong
       edges and one result was missing. An early ``w_pix_last`` did the
       same.
     - Serious
     - A tile ends on ``w_pix_last`` or on beat 32,767, whichever comes
       first, and no beat is discarded. Each tile takes one edge set and
       gives one result, which is flagged when the two ends differ. S1 adds
       the halt that keeps later tiles in step.
     - Bench run ``r4`` (missing, early and late ``w_pix_last``, each
       followed by good tiles that match the model).
   * - R5
     - A core reset arrives after a read has been acknowledged and the
       first cfg_clk synchroniser flop has seen the acknowledge. The reset
       clears the acknowledge and the read data, ``s_cfg_ack`` rises with
       data 0, and the request still pending is performed again after the
       reset. Its second acknowledge answers the next access.
     - Serious
     - The core half of the handshake is reset by ``cfg_rst_n``
       synchronised into core_clk, not by ``core_rst_n``. A core reset can
       then only delay the answer to a new request.
     - Bench run ``test=port_reset`` (core reset at 14 phases of a read
       and a write; in each round, accesses aimed at the last cycle in a
       core reset, the first cycle out of it and the one after; a read
       raised as each of 10 configuration resets ends) and the
       configuration resets of every case run. Four-state simulation after
       reset.
   * - R6
     - ``s_cfg_addr``, ``s_cfg_wdata`` and ``s_cfg_write`` went straight to
       core_clk registers. An input delay of 1.6 ns (40% of 4 ns) against
       the 1.0 ns crossing bound leaves about -0.65 ns on 42 endpoints, and
       ``s_cfg_rdata`` from a core register fails in the same way.
     - Serious
     - Every ``s_cfg_`` input is registered at the pins in cfg_clk
       flip-flops, and ``s_cfg_ack`` and ``s_cfg_rdata`` come from cfg_clk
       flip-flops. The port budget then covers cfg_clk paths only, and the
       crossing bound starts at those registers.
     - Early sign-off run and the placed timing report (port paths on
       cfg_clk, every crossing bounded).
   * - R7
     - Behind the two-stage synchroniser, ``w_pix_ready`` stays high for
       two edges after ``core_rst_n`` falls. A gated register file with no
       access pending gets no clock edge in reset and keeps a written
       capture range. Unknown gate enables at power-up give unknown clocks.
     - Moderate
     - The synchronised reset holds ``w_pix_ready``, ``n_edge_ready`` and
       ``e_res_valid`` low and is ORed into every clock-gate enable. The
       specification states the two-cycle latency and the beats that can
       be lost in it.
     - Bench run ``reset`` (beats offered in every cycle). Four-state
       simulation after reset.
   * - R8
     - ASAP7 has no flip-flop with a reset, so a synchronous reset on each
       of about 7,200 datapath registers costs one gate each (about 14% of
       the planned cells) and a reset net of 10,000 loads at 1 GHz.
     - Moderate
     - No flip-flop has an asynchronous reset, and only control state has a
       synchronous one.
     - Cell count at first synthesis. Four-state simulation after reset.
   * - R9
     - A 14-bit q - s wraps at 513 px, so a point near the far end of a
       full-width edge with an 8 px offset loses its pair. A 9-bit residual
       wraps from +256 to -256 at a 16 px capture range and flips the sign
       of its products.
     - Moderate
     - q - s is 15 bits signed. The residual was widened, and after S2 it
       is 14 bits signed in 1/256 pixel.
     - Bench run ``r9``, bit-exact, for the residual (+4096) and for the
       q - s width. Its last tile pairs a point at pixel (509, 99) with a
       record of full length tilted about 1.8 degrees (start (7, 1380),
       normal (32, -1023)), at dx = 8192 and 2.5 px from the edge, and
       keeps it as an inlier with ``K_FACTOR = 31``. A unit test of the
       model shows that with q - s cut to 14 bits the pair is lost and
       the result word differs (233 inliers after 4 passes, against 234
       after 3).
   * - R10
     - The line-buffer column and the EB0, CAND0 and CAND1 stack are each
       168 um tall. A square core of 170 um (53% with 7,000 um2 of cells)
       leaves 2.4 um for halos and the south row.
     - Moderate
     - The core height is taken from the macro columns (about 178 um) and
       the width from the area, within the 1.3:1 limit.
     - Trial floorplan and placement run.
   * - S1
     - One extra pixel beat, or a core reset, puts every later tile out of
       step with its edge set, while each result still looks valid.
     - Serious
     - A framing error clears ``CTRL.ENABLE``, and no tile starts until
       software restarts both sources at the same tile and sets ``ENABLE``.
       Setting ``ENABLE`` discards the edge sets that no started tile owns.
       A core reset also clears ``ENABLE``.
     - Bench runs ``r4`` (framing errors, a late ``w_pix_last`` included)
       and ``reset``.
   * - S2
     - With residuals rounded to 1/16 pixel, a noise-free 45-degree tile
       has distances of 3.54 and -0.71 (1/16 pixel) that round to 4 and -1.
       The threshold after pass 1 is 0.46, so pass 2 rejects every pair,
       because each has r\ :sup:`2` = 1.
     - Serious
     - The residual is carried in 1/256 pixel (14 bits signed), and every
       sum still fits in 40 bits with w r\ :sup:`2` unsigned. A singular
       pass ends the loop, so no threshold is divided by a zero weight sum.
     - Bench run ``r9``. Unit test of the model.
   * - S3
     - The pairing unit reads only the bin of a point's measured position.
       With edges at x = 31, 63, 95 and so on and the image shifted by
       +2 px, points across a bin border from their edge find no edge.
     - Moderate
     - None in the block, which reads one bin word for each point.
       Instead the edge-port contract requires an edge in every
       bin where a point within the capture range plus the largest expected
       offset can lie (Franeker-ALN specification, section Edge-bin loader,
       and Franeker-ALN integration notes, section Edge binning).
     - Bench run ``corner`` (tile on a bin border, edges binned with the
       margin).
   * - S4
     - With only the first point of each bin kept, a tile whose one feature
       lies in a single bin keeps 1 of its 80 points and is singular.
     - Serious
     - The compactor keeps one candidate per 8-pixel group. The first of
       each bin is primary and the rest are surplus, and they fill the 256
       entries from opposite ends. When the bank is full, a primary
       overwrites the newest surplus, so no bin loses its first point and
       a sparse tile keeps up to one point of each group. Further points of
       a group are still dropped and counted, which is a stated limit of a
       compactor that writes once a cycle. A tile whose edges are all
       horizontal runs within a few groups keeps fewer points than it has.
     - Bench runs ``corner`` (sparse tile) and ``r1``. Replaced by the
       queued compactor (C1 to C4), which keeps every point of a sparse
       tile.
   * - C1
     - Vertical bars at a 64 px pitch, each edge jogging 4 px sideways
       halfway down every bin. Every bin has points, so 256 primaries
       fill the bank, and the first point of each bin lies on its top
       row, where only the vertical edge crosses. All kept pairs have
       n = (±1024, 0) and the tile is singular.
     - Serious
     - Primaries are chosen per dominant axis in 128 regions of
       64 x 32 px (256 flags), so the tile keeps 128 jog points beside
       128 edge points.
     - Bench run ``case=sq20,sq60,burst,dense,stop,flush``, case
       ``dense`` (8,640 points, 256 primaries, solved in x and y,
       bit-exact).
   * - C2
     - A 60 x 60 px square gives 60 points in eight steps of its top
       edge. With one bank write a step a 32-entry queue drops 21 of
       them and 21 more of the bottom edge, so a tile of about 236
       points keeps 194.
     - Serious
     - When a full step would not fit, the compactor holds
       ``w_pix_ready`` low and writes one queued point a cycle, up to 96
       stall cycles a tile. The queue moves only on steps and its own
       stalls, so the kept points depend on pixel data alone. A burst of
       up to 146 points in one row is kept whole.
     - Bench run ``case=sq20,sq60,burst,dense,stop,flush``: ``sq20`` and
       ``sq60`` keep every point (76, 236 and 237, with 56 and 57 stall
       cycles), ``burst`` drops exactly 46 and 21 points in the queue,
       and the stall cycles are counted at the port against the model.
       ``case=workload`` gives ``tile_cycles`` 32,864.
   * - C3
     - The tile of C1 with a full bank. Tile N + 1's first beat clears
       the region flags, and tile N's last point (row 509) then reaches
       the bank as a second primary of its region, or is dropped as
       surplus with a later tile start. The result depends on handshake
       timing, and a late drop is charged to tile N + 1.
     - Serious
     - Tile N's flags, pointers, bank select and drop count are kept
       until its last point is written. Tile N + 1 gives no point before
       its beat 256, so one set of flags is enough.
     - Bench run ``case=b2b`` with 70% valid and 60% ready: bar tiles
       ending with 32 points queued and 30 bank drops after the last
       step, each followed by a tile with no drop, bit-exact. The
       generator checks that a late primary would change the result.
       Cases ``stop`` (the source stops after a tile) and ``flush`` (a
       core reset and an early ``w_pix_last`` with points queued).
   * - C4
     - A 32 x 34-bit queue with an eight-way select in front of every
       entry bit costs about 7,000 cells, on a design of 54,541
       synthesized cells, which the cell estimate would answer by halving
       ``LANES`` and missing throughput.
     - Moderate
     - Each step's points are rotated to the tail, so every entry has one
       fixed source, and entries hold 31 bits. ``LANES`` stays 8 and the
       planned size is about 58,000 synthesized cells.
     - First synthesis after the change (commit a61d3ea): 59,464 cells,
       of which the compactor takes 5,968 (4,356 more than before, 7.3%
       of the block).

Revision 1.3
------------

The plan for release 1.3 (``EVENTS`` at 0x0D, two sticky bits cleared by
writing 1, built from the 1.2 spares in metal alone, with the RTL and bench
changes as patches and a sign-off configuration of its own) was read once
against the requirements and the released design. The read hunted across
ordinary operation, limits, resets and mode changes, and the budgets, and
found E1 to E5. The plan was corrected for each. E6 was found at the
release run of 1.3 and corrected in release 1.3.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 36 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The ``BACKLOG`` flip-flop joins the nearest leaf inside the refit
       engine, whose clock gate is enabled by the loop's busy flag or
       reset. While a finished result waits behind a full output register
       the busy flag is 0, so that clock is stopped in exactly the cycles
       of the event, and the bit reads 0. On the register file's gated
       clock ``SINK_WAIT`` would be seen only in access cycles.
     - Serious
     - The ``EVENTS`` flip-flops run on the ungated ``core_clk`` in the
       RTL and in the layout. A leaf behind a clock gate is barred, and
       the spare check fails a used flip-flop on one.
     - Bench run ``test=port_reset,events`` (``BACKLOG`` set behind a held
       result) on the patched RTL, and the sign-off bench and gate-level
       runs. The equivalence proof of the fix's netlist (clock source and
       edge). ``make check-eco``, and its broken copy with a flip-flop on
       a gated leaf in ``make check-eco-spares-broken``.
   * - E2
     - The GDS merge writes the time of writing into its library and
       structure records, so a clean rebuild of 1.2 gives another
       checksum, and a fix that stops on a changed base stops on every
       build, the release run included.
     - Serious
     - The fix stops on the final DEF's SHA-256, which rebuilds of 1.2
       reproduce, and compares the GDS by a hash with its time stamps
       cleared. The frozen merge script is not changed.
     - ``make eco-base`` in the release run from a clean checkout, with
       its lines in the 1.3 run record.
   * - E3
     - The plan's timing targets were release 1.0's (setup at SS +19.7
       ps, hold at FF +17.8 ps), under 1.2's +30.8 and +19.1 ps. A new
       scan link at 18.0 ps of hold (the join trial measured 16.1 to 18.2
       ps without a buffer) would pass while falling under the 19 ps ECO
       scan margin and under 1.2.
     - Serious
     - The targets are 1.2's, in both modes, and every new path and scan
       link keeps at least 19 ps of hold at FF, listed with its slack.
     - The release run of ``signoff/aln_eco.toml`` and ``make
       eco-timing``, which lists the new and rewired path ends.
   * - E4
     - A clear written while the event persists reads 1 whether the set
       or the clear wins, because the event is present again in the next
       cycle and the read comes several cycles later. An RTL in which the
       clear wins passes, and so does one that clears ``EVENTS`` on a
       configuration reset, which no planned case applies. The control
       mutant bar stands at 15 of 20 against 14, so one more survivor in
       the new logic fails it.
     - Serious
     - The interface document gives the exact ``core_clk`` cycle of an
       access. The bench places one-cycle events one cycle before, in and
       after the access cycle of a clear (0, 1 and 1 expected), and applies
       a configuration reset with both bits set (both kept), then an
       access in its first cycle.
     - Bench run ``test=port_reset,events``. ``make eco-mutants``: ten
       mutants of the new logic, the clear winning and a configuration
       reset that clears among them, each caught.
   * - E5
     - The lock now holds ``signoff/aln_eco.limits.toml``, which the 1.0
       to 1.2 commits predate, so their sign-off beside today's lock fails
       the lock item on that file alone.
     - Moderate
     - The old releases stay buildable in the sense that ``make all``
       gives their final DEF again. The run record says that their
       sign-off now misses only that file.
     - Clean builds of ed65642, 4d16787 and 18d7455, recorded in the 1.3
       run record.
   * - E6
     - Release 1.3 listed M1 in the ``[frozen]`` layers. The sign-off
       command keys every via to both metals that it joins (its frozen
       report lists a VIA12 under M1 and M2) and counts the wires, vias
       and fill on a listed layer, as its help describes. Every cell pin
       of the kit is on M1, so every new connection lands a V1 via with
       its enclosure on M1, and ``layer/M1`` failed on 60 new VIA12s.
       ``aln_eco`` stood OPEN under a pending row that blamed the command,
       and the release run failed. No metal fix on this kit can meet that
       table and SIGNOFF PASS at once; the fault was the plan's.
     - Serious
     - The ``[frozen]`` layers name what the fix leaves alone in the
       database, V4 and M5 to M9. M1 is held at the mask level by the
       project's mask comparison, which merges the cells' shapes with the
       wiring and finds no M1 polygon changed; it is shown failing on two
       broken copies of the fix's GDS (an M1 shape added beside a used
       spare, an M5 wire moved). The pending row is removed.
     - The frozen check with M1 left out (15 of 15 items on the 1.3
       build), ``make eco-masks`` and ``make eco-masks-broken``, and the
       release runs of 1.3.1, recorded in its run record.

Revision 1.4
------------

The plan for release 1.4 (an all-layer revision of 1.3 with a clock gate
on each candidate and edge-bin macro, on the line-buffer read and write
clocks and on rarely loaded register banks) was read once against the
requirements and the released design, across ordinary operation, limits
and mode changes, and the budgets. It found no failing case in the
function of the macro gates, whose enable is the macro's own chip enable,
and found P1 to P3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 36 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Gating the four 256-word macros at 3.1% to 3.5% duty removes about
       10.4 mW and the line-buffer gaps about 2.1 mW, all of it the
       1.345 pJ that the macro views charge on a deselected clock edge.
       The register banks are worth about 1 mW. The report would show
       about 74 mW against 87.5 mW, while a compiled SRAM that charges a
       tenth of that on a deselected edge would save about 2.3 mW in
       all. The 87.5 mW also holds the 20 mW IR allowance, which no gate
       changes.
     - Serious
     - The saving is reported in two parts. The registers, clock tree
       and other logic do not depend on the macro views and have their
       own target (at most 22.5 mW). The macro part is an upper bound
       that rests on the views, because a compiled SRAM's deselected
       energy is not known here. The IR allowance is shown apart from
       the modelled draw.
     - The release run's power report split by class, before and after
       (``make power-classes``), in the 1.4 run record and the
       integration notes.
   * - P2
     - A candidate gate enabled by bank ownership instead of the access
       keeps the bank's clock running far more often than the access
       needs. The bench passes, a mutant doing the same is set aside as a
       change to a RAM's pins while idle, equivalence compares against
       the same RTL and timing is unchanged. Power rises and nothing
       fails.
     - Moderate
     - The specification gives each gate's reference enable and
       expected duty on the workload (section Clock gating). A project
       script counts each gated clock's edges on the workload run and
       fails on any edge above or outside its reference enable's high
       cycles, or on a duty above the expected one.
     - ``make gate-duty`` in CI and in ``make signoff``, and ``make
       gate-duty-broken``, which fails it on a copy with both candidate
       gates enabled by ``loop_owns`` as well (9,499 edges against 4,406
       chip-enable cycles on ``u_cand_ram0``).
   * - P3
     - The core-side read-data hold of the register port loads once a
       read and is reset from ``cfg_rst_n`` through its synchroniser.
       Gated with the core reset ORed in, a core reset that starts just
       after a read opens the gate every cycle, the hold reloads before
       the acknowledge reaches ``cfg_clk``, and ``s_cfg_rdata`` returns
       the register's reset value.
     - Moderate
     - Each gate gets the reset that its own registers use, and every
       gated bank with reset state is reset by the core reset. The
       handshake half runs on the ungated clock. The read-data hold
       behind the register file's gate keeps its load enable (a
       performed access), so the core reset that opens the gate does not
       reload it.
     - The bench run ``test=port_reset,events`` (core reset at 14
       phases of a read and a write, configuration reset at 10 phases
       with a read in its first cycle after) on the RTL, and on the
       synthesized and final netlists in the sign-off command's gate
       runs.

One risk was noted without a fault. The core_clk insertion delay of an LVT
tree of this size, with the clock gates and the derate, is expected close to
the 350 ps limit. The first clock tree run reports it, and SLVT clock
buffers and a wider trunk are the planned remedies.

Revision 1.5
------------

The plan for release 1.5 (a second level, ``aln_1g2``, with ``core_clk``
at 833 ps, laid out from the same RTL as ``aln``, with the RTL's long paths
restructured for it) was read once against the requirements, the released
design and its 1.4 timing reports, across the budgets, the limits and the
mode and reset changes. It found G1 to G5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 36 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A comparator stage added before the pair record moves
       ``record_valid`` from read+9 to read+10, an even offset from the
       read, where the single-port candidate bank takes its next read.
       The write-back and the read collide, the read is lost, and each
       pass pairs only its first points.
     - Serious
     - A stage before the record must add one register on the
       write-back path, which is not on the 11-cycle path. In 1.5 no
       stage was added to the loop: each multiplier's own copies of its
       factors are registers of cycle 3, and the loop keeps its 10
       cycles.
     - The loop's assertions in the RTL (no read in the cycle of a
       write-back, every accumulator update within 11 cycles of its
       read) in every bench run, and the workload and corner cases
       bit-exact on the RTL and on both levels' synthesized and final
       netlists (sign-off gate runs).
   * - G2
     - ``n_edge_ready`` as a bare flop computed a cycle ahead is loaded
       in the cycle before the synchronised reset reaches the logic, so
       it is high in the first cycle of reset.
     - Serious
     - A ready flop's output must be ANDed with the synchronised reset.
       In 1.5 ``n_edge_ready`` is still formed from registered state and
       the synchronised reset, as in 1.4. The north port's data and bin
       registers load in every cycle instead, so that ``n_edge_valid``
       reaches only the fill state, and no ready flop was added.
     - The bench's check of ``n_edge_ready`` in every reset cycle, and
       ``+test=port_reset``, on the RTL and on both levels' netlists.
   * - G3
     - The scan SDC and the reset lines bounded their crossings at a
       literal 1000 ps, while the sign-off command holds the longest
       ``set_max_delay`` of each mode to 0.833 ns in the grade.
     - Serious
     - Both modes' SDCs take the core_clk period and the crossing bound
       from one variable each, which the level's configuration sets,
       and every ``set_max_delay`` uses the bound.
     - The ``sdc`` check of ``aln_1g2`` in both modes, and
       ``tests/unit/test_levels.py``, which fails on a literal bound.
   * - G4
     - The command adds the first clock's ``period_ns`` of the design
       file to every bench run, so a grade that reused ``design.json``
       was simulated at 1.0 ns only.
     - Serious
     - ``aln_1g2`` names ``design_aln_1g2.json``, whose core_clk period
       is 0.833 ns. The bench of release 1.4.1 aims every exact cycle
       from the edges that it sees.
     - The bench and gate runs of the ``aln_1g2`` sign-off run at
       0.833 ns, ``make bench-periods``, and
       ``tests/unit/test_levels.py``, which holds the two design files
       equal but for the period.
   * - G5
     - Scaling the 1.4 total of 78.0 mW by 1.2 gives 93.6 mW, which
       multiplies the fixed allowance of 2 mW a macro as well.
     - Moderate
     - The grade's power target keeps 1.4's energy a cycle: 20.0 +
       58.0 x 1.2 = 89.6 mW in all, and 22.5 x 1.2 = 27.0 mW for the
       registers, clock tree and other logic.
     - ``make power-classes LEVEL=aln_1g2`` on the grade's release run,
       at 1.2 GHz.

Revision 1.6
------------

The plan for release 1.6 (a third level, ``aln_wide``, the 1.0 GHz block
from the same RTL in an outline at most 160 um tall and at most 1.3:1) was
read once against the requirements and the whole plan, across the outline
and area budgets, the macro arrangement and its pins, the loop, the clock
and grid, and the abutment at the chip top. It found W1 to W4, and the
plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 36 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - The outline goals need a die at least 158.35 um tall (571 rows), so
       rows of blocks at a 160 um pitch leave at most 1.51 um between
       them. In the 1.24 um that 572 rows leave, M2, M4 and M6 give about
       78 horizontal tracks, while the gap must carry one row's 75 north
       wires and the next row's 112 south wires, 187 in all. The blocks'
       own M1 to M9 close every other way, so the chip top cannot connect
       the block.
     - Serious
     - The rows of the derivative's floorplan stand at a pitch of 170 um,
       160 um for the blocks and a 10 um routing channel between rows for
       the north and south wires. The block stays at most 160 um tall and
       at most 1.3:1 (159.03 um and 1.295 as built).
     - ``scripts/channel_tracks.py`` (``make LEVEL=aln_wide
       channel-tracks``) on the LEF abstract of ``aln_wide``, with the pin
       counts and the tracks that they need in the channel given in the
       integration notes.
   * - W2
     - With a 30 um pairing channel and 572 rows, the macros and halos of
       the east part leave about 7,030 um2, 2,260 um2 of it in the south
       strip. The pairing channel (2,288 um2), the refit channel
       (1,131 um2) and the two pockets behind the candidate banks (719 and
       632 um2) hold the loader, the pairing unit, the refit engine and
       the solver, about 4,000 um2 of cells. That is 117% of the two
       channels and 84% with the pockets, against 43% in the base.
     - Moderate
     - The channel is 40 um (EB0 and CAND0 10 um further west), which
       gives the east logic about 6,100 um2 (66%) and leaves the west part
       about 10,200 um2 for its 5,800 um2 (57%). The solver may take the
       strip under the refit channel. The first placement's density map
       sets the final width, and it kept 40 um (runs w0 and w2, every
       region at 46.7% to 53.8% and no 10 um bin at 80%).
     - The first placement's area by unit, density map and global-route
       overflow (``scripts/placement_map.py``), in the run record of the
       derivative (``runs/derivative.rst``).
   * - W3
     - R0 and MY keep a bank's bits rising northward, so both line-buffer
       columns would too. With LB3 at the north of the second column, lane
       5's bits lie at the top of LB3 (240 to 255) and at the bottom of
       LB4 (256 to 287), with lane 4 between them, and lane 6 is split in
       the same way. Each register still sits at its pin, so the slice
       check passes and nothing flags it. The plan also gave each column
       as 88.6 um, where it is 2 x 29.52 + 28 = 87.04 um.
     - Moderate
     - The second column is turned MX (pins west, bits running southward),
       which the LEF's symmetry allows, so lanes 4 to 7 follow each other
       southward. The floorplan check finds each lane's slice in lane
       order along its column and fails on a broken copy with that column
       in R0. In that copy the bit-order rule also fails lanes 5 and 6,
       whose bits run south from one bank to the next, so the finding's
       "nothing flags it" holds for lanes 4 and 7, which only the
       lane-order rule catches.
     - The floorplan check of ``aln_wide`` with its lane-order rule
       (``make LEVEL=aln_wide check``), and its broken copy
       ``second-column-r0`` (``make LEVEL=aln_wide
       check-floorplan-broken``).
   * - W4
     - The plan let "the queue's write network" take a second stage for
       the longer write to CAND1. That network lies upstream of the queue,
       from the extractor step into it. The path that grows is the queue
       head to the candidate write data, about 52 um from the compactor to
       the middle of the refit channel, and a stage there is an RTL
       change, which the revision excludes, so a miss there had no remedy
       within the plan.
     - Moderate
     - The sentence is removed. The compactor's output side (the queue
       head ``out_entry_q`` and the classified record ``class_record_q``)
       is placed by the slice step west of CAND0 at the height of the
       candidate write data, and the path is timed at the first placement.
       A floorplan change comes first. An RTL change needs a report that
       shows the path, keeps every exact cycle at the ports and the loop's
       11 cycles, and gets its own review.
     - ``scripts/named_paths.tcl`` at placement and at global route, with
       the compactor-to-candidate paths named in the run record of the
       derivative (``runs/derivative.rst``).
