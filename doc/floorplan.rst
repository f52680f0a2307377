Floorplan and placement
=======================

The block is laid out flat on ASAP7, with the data flowing from west to
east. The six line-buffer macros stand in a column at the west core edge,
the extractor lanes lie beside them, and the edge banks face each other
across the pairing channel in the north-east. The candidate banks hang
under EB0 and face the refit datapath. The register port, the
synchronisers and the clock entry take the strip along the south edge.
This is the ``column`` arrangement of ``aln`` and ``aln_1g2``. The
derivative ``aln_wide`` stands the line buffer in two facing columns
(section Floorplan of aln_wide).

::

   north: n_edge_* over the pairing channel
   +-----+-----------------+-----------+---------+-----------+
   | LB5 |                 | EB0 (MY)  | pairing | EB1 (R0)  |
   | LB4 | extractor lanes | pins east | channel | pins west |
   | LB3 | and compactor   +--+--------+---------+-----------+
   | LB2 |                 |  | CAND0 (MY) refit datapath    |-> e_res_*
   | LB1 |                 |  | CAND1 (MY)                   |
   | LB0 |                 |  |                              |
   +-----+-----------------+--+------------------------------+
   | register port, synchronisers, clock entry               |
   +---------------------------------------------------------+
   west: w_pix_*    south: s_cfg_*, core_clk, cfg_clk, resets, scan_*

Running the flow
----------------

The layout scripts are in ``flow/``, one for each step, and their settings
are in ``flow/settings.tcl``, grouped by stage. The Makefile runs them
through the router named in ``tools/``. ``LEVEL`` picks one of three
levels, and each level is built in a folder of its own, ``build/LEVEL/``:

============  ========  ===================  ===================  ==========
Level         core_clk  Core, rows x sites   Die (um)             Macros
============  ========  ===================  ===================  ==========
``aln``       1.0 GHz   660 x 3,242          179.388 x 182.520    ``column``
``aln_1g2``   1.2 GHz   660 x 3,242          179.388 x 182.520    ``column``
``aln_wide``  1.0 GHz   573 x 3,734          205.956 x 159.030    ``ring``
============  ========  ===================  ===================  ==========

``aln`` is the default. The 1.2 GHz grade ``aln_1g2`` shares the base's
outline and floorplan, and ``aln_wide`` is the 1.0 GHz block in an outline
at most 160 um tall (section Floorplan of aln_wide). The levels share every
script and every setting but the few that ``flow/settings.tcl`` chooses by
level at their stage: the outline, the macro arrangement
(``macro_arrangement``) with its channel widths, and the compactor
registers that the slice step places on ``aln_wide`` alone. The Makefile gives each level its ``core_clk`` period. The
targets are these:

==========================  ====================================================
Target                      Result in ``build/LEVEL/``
==========================  ====================================================
``floorplan``               ``2_floorplan.odb`` and ``.def``: outline, macros,
                            pins, taps, power grid, scan flip-flops
``place``                   ``3_place.odb``, ``.def`` and ``.v``: slices, scan
                            chains, global and detailed placement, repair
``check``                   the floorplan check on the placed design, spare
                            groups included
``check-spares-broken``     broken copies of the placed spare groups, each of
                            which the check must fail
``check-floorplan-broken``  broken copies of the placed macros and slices, each
                            of which the check must fail
``endpoints-broken``        the endpoint check on a flip-flop clocked by a spare
                            tie, which it must stop on
``picture``                 ``place.png``, drawn from ``3_place.def``
``early``                   the early sign-off run on ``3_place.def``
``ci``                      ``check``, the three demonstrations above and
                            ``early``
``cts``                     ``4_cts.odb``: clock trees, setup and hold repair
``route``                   ``5_route.odb``: global route, repair, detailed route
``finish``                  ``6_final.odb`` and ``.spef``: extracted timing
``eco``                     ``7_eco.odb``: timing repair on the extracted design,
                            and the final views in ``final/``
``gds``                     ``final/aln.gds``, merged with the cell layouts
``final-picture``           ``final.png`` and ``final_small.png``
``spare-join``              ``spare_join.log``: a spare flip-flop of five groups
                            joined to a leaf and a chain in memory, and timed
``spare-picture``           ``spares.png``: the spare groups over the core
``signoff``                 the sign-off run on ``final/``, then the own checks
==========================  ====================================================

``make`` alone builds the hand-off views of all three levels, and ``make
signoff`` signs off all three, ``aln`` and ``aln_1g2`` one after the other
beside ``aln_wide``. A target for one level takes ``LEVEL``, as in
``make LEVEL=aln_wide place``. The sign-off
reads ``final/aln.def``, ``final/aln.gds`` and the synthesized netlist,
and ``final/`` also holds the routed netlist, its SDC and its SPEF.

A stage runs again only when the content of one of its inputs changed.
Each stage writes the SHA-256 of its inputs, of the stage before it and of
the level's period to ``STAGE.sha256``, so an edit to ``flow/pins.tcl`` reruns the floorplan and
everything after it, while a second ``make place`` does nothing. Every
stage takes its thread count from ``THREADS`` (8 by default).

Outline
-------

The core height is set by the two macro columns. Each line-buffer macro
(``fakeregfile_64x64``) is 28.000 um tall. The six are stacked at a pitch of
29.520 um, which leaves a gap of 1.52 um between neighbours and starts each
one on the 48 nm M4 track grid, so the column is 175.60 um tall. The EB0,
CAND0 and CAND1 stack is 84 + 42 + 42 = 168.00 um, with gaps of 1.536 um,
or 171.07 um. Both columns stand flush with the north core edge. The core is
660 rows of 0.270 um, or 178.20 um tall. Under the candidate banks this
leaves a 2 um keep-out and a strip of about 19 rows for the register port
and the clock entry.

The width follows from a starting utilization of 53% of the cells and the
macros, with the cell area of the synthesized netlist (55,964 cells):

=====================================  ============
Item                                   Area (um2)
=====================================  ============
6 x ``fakeregfile_64x64`` (8.36 x 28)  1,404.5
2 x ``fakeram_256x64`` (16.72 x 42)    1,404.5
2 x ``fakeram7_256x256`` (33.25 x 84)  5,586.0
Macros                                 8,395.0
Standard cells, as synthesized         8,135.8
Core at 53%                            31,190
=====================================  ============

31,190 / 178.20 gives 175.03 um, which is rounded up to 3,242 sites of
0.054 um, or 175.07 um. The aspect ratio is 1.02, inside the limit of 1.3.
The swap to scan flip-flops adds about 930 um2 (12,784 flip-flops, each
0.07 um2 larger), and the taps and repair add more, so the placed
utilization is about 57%. If the cell area ``A`` of the netlist changes
before RTL freeze, set ``core_width`` in ``flow/settings.tcl`` to
``(8395 + A) / 0.53 / 178.2``, rounded up to a whole site. The outline is
fixed at RTL freeze.

The die adds a margin of 2.16 um (8 rows, 40 sites) on each side, so it is
179.39 x 182.52 um. The margin leaves room for the west pins to drop from
M4 to M5 in front of the line-buffer column, which blocks M1 to M4.

Macros
------

``flow/macros.tcl`` finds the macros by master and by the number in their
instance name (``u_lb_ram0`` to ``u_lb_ram5``, ``u_cand_ram0`` and
``u_cand_ram1``, ``u_bin_ram0`` and ``u_bin_ram1``, each with its macro at
``u_macro``). Every macro has all its pins on the west edge of its LEF, on
M4, so R0 puts the pins west and MY puts them east. Each macro is placed
with its x on the site grid and its y on a multiple of 48 nm, which puts
every pin of an R0 or MY bank on an M4 track (a bank mirrored in y moves
up by 8 nm, section Floorplan of aln_wide). The macros are placed FIRM.

=============  ==================  ========  ========  ======
Instance       Master              x (um)    y (um)    Orient
=============  ==================  ========  ========  ======
u_lb_ram5      fakeregfile_64x64   2.160     152.352   MY
u_lb_ram0      fakeregfile_64x64   2.160     4.752     MY
u_bin_ram0     fakeram7_256x256    80.676    96.336    MY
u_bin_ram1     fakeram7_256x256    143.964   96.336    R0
u_cand_ram0    fakeram_256x64      97.200    52.800    MY
u_cand_ram1    fakeram_256x64      97.200    9.264     MY
=============  ==================  ========  ========  ======

The line buffers between LB0 and LB5 step by 29.520 um. Stacked macros
never abut. Their M4 obstructions would then break the spacing rule, and a
pin next to the shared edge would have no legal access for the router.
Every stack therefore keeps a gap of at least ``macro_gap`` (1.5 um), and
the tap step leaves the gap free of cells. EB1 stands flush
with the east core edge, and EB0 is placed one pairing channel (30 um) west
of it. The channel holds the 252 ``bin_word_q`` and 256 ``bin_wdata_q``
registers in two columns of 1.35 um scan flip-flops, the four edge
comparators and the loader.
CAND0 and CAND1 share the east edge of EB0, so all the pins of that stack
lie on one line that faces the refit datapath.

Every macro has a keep-out of 2 um on each side (``macro_halo``). The tap
step cuts the rows there, so no standard cell is placed within it.

Pins
----

``flow/pins.tcl`` puts each interface on its own edge. Pins on the west and
east edges are on M4 and those on the north and south edges on M5. The
minimum spacing is two tracks.

=======================================  ======  ==========================
Ports                                    Edge    Span
=======================================  ======  ==========================
``w_pix_*``                              west    beside the line buffers
``n_edge_*``                             north   from EB0 to EB1
``e_res_*``                              east    under EB1
``s_cfg_*``                              south   west of the clocks
``core_rst_n``, ``core_clk``,            south   centre, 1.008 um apart
``cfg_clk``, ``cfg_rst_n``
``scan_en``, ``scan_in``, ``scan_out``   south   east of the clocks
``VDD``, ``VSS``                         M9      every M9 strap
=======================================  ======  ==========================

Power grid
----------

``flow/pdn.tcl`` builds one grid for the core and one for each macro:

=====  ===================  ==========  ========  =========================
Layer  Use                  Width (um)  Pitch     Note
=====  ===================  ==========  ========  =========================
M1,M2  rails                0.018       row       on the cell rails
M5     straps               0.120       5.4 um    also cross the macros
M6     straps               0.288       5.4 um
M7     straps               0.544       10.8 um   cut pitch 0.078 to M6
M8     straps               1.600       10.8 um
M9     straps, block pins   1.600       10.8 um   cut pitch 0.114 to M8
=====  ===================  ==========  ========  =========================

The via arrays between M6 and M7 and between M8 and M9 are given a cut
pitch, because the default arrays break the spacing rules of the ASAP7
deck. The macro grid joins each macro's M4 supply pins to the M5 straps
that cross it. The line buffers are only 8.36 um wide, so they get M5
straps of their own at a pitch of 1.08 um, joined to the M6 straps of the
core. Their grid has no halo, because a halo edge that cuts a core M6 strap
leaves slivers without vias. The floorplan stage stops when the grid
generator reports any via that it could not place.

The supply enters over the M9 pins, which run the full height of the core
on every M9 strap, sixteen for each rail, so the feed is spread over the
whole block. The static drop must be at most 3% on each rail, with 2 mW
added for each macro. The platform gives
M8 and M9 no resistance, so a drop analysis in the flow needs
``set_layer_rc`` on them (8.4e-3 and 8.9e-3 ohm a square).

Taps are placed every 25 um in each row (``TAPCELL_ASAP7_75t_L``, also as
the end cap), which keeps every cell well within 30 um of a tap. The rows
beside the macros are at least 16 um long, so each gets its taps.

Routing layers
--------------

Signals are routed on M2 to M7 and clocks on M4 to M7, inside the M1 to M7
that the specification allows. M1 carries only the cells' pins, which are
reached through V1, because router wires on M1 widen a pin over its V0 cut
and break the deck's V0.M1.AUX.3 rule. M8 and M9 carry only the supply.

Scan
----

After the floorplan, ``flow/scan_swap.tcl`` replaces every ``DFFHQNx*``
flip-flop by the ``SDFHx*`` of the same drive and threshold voltage, under
the same name, with SE on ``scan_en``. The chains are stitched twice.

After the first global placement, ``flow/scan_stitch.tcl`` traces each
flip-flop's clock pin back through buffers, inverters and clock gates to its
port and stitches by location, so that the placer sees short scan nets. The
15 core chains split the ``core_clk`` flip-flops into vertical strips of
equal count, each running north through the west half of its strip and back
south through the east half, and chain 15 holds the ``cfg_clk`` flip-flops.
This order is written to ``build/aln/3_place_chains.txt``, which the
floorplan check reads on the placed design.

Once the clock tree is built, ``flow/scan_order.tcl`` restitches every chain
along the tree, so that a link's capture clock does not arrive after its
launch clock:

* The flip-flops of each clock are grouped by clock gate (the ungated tree
  counts as one) and by leaf, the net on their clock pins.
* The gates are taken from the latest mean clock arrival at FF to the
  earliest, and the leaves of a gate follow a Hilbert curve over their
  middle flip-flop.
* The sequence is cut into 15 ``core_clk`` chains of equal length (949 or
  950 flip-flops in the delivered netlists) and one ``cfg_clk`` chain of 61.
* Within a chain the leaves run from the latest mean arrival to the
  earliest, and within a leaf the flip-flops run from the latest arrival to
  the earliest in steps of 0.5 ps (``scan_arrival_step``), nearest first
  within a step.
* Each core chain takes the pair of scan ports nearest its two ends, and
  the port buffers and any repeaters that repair put there stay.

Of the 14,065 links in release 1.2, 13,470 lie inside one leaf, 563 join
two leaves of one gate and 32 cross between gates. A chain never ends on the first stage of a
synchroniser, which is the ``first_q`` of an ``aln_sync`` instance, or a
flip-flop under a ``u_sync`` instance whose D does not come from the same
synchroniser. ``scan_in[i]`` drives the first SI, each QN drives the next
SI, and the last QN drives ``scan_out[i]`` through a buffer. The script
reports the links' length, the distance from each flip-flop to the next
(33.5 mm in the placement stitch, 40.3 mm after the new order).

The final chains are listed in ``build/aln/scan_chains.txt``, which the
scan shift test and the floorplan check of the final layout read, one
flip-flop a line, in shift order from ``scan_in``:

========  ===================================================
Column    Meaning
========  ===================================================
chain     0 to 15
position  0 next to ``scan_in``
clock     ``core_clk`` or ``cfg_clk``
instance  the flip-flop's name, escape characters included
========  ===================================================

Note that the SDFH has only a QN output, so every stage inverts the shifted
value. Repair can add buffers or inverter pairs between stages, which
never change that.

Bit slices
----------

Before global placement, ``flow/slices.tcl`` places the registers that face
the macro pins as bit-ordered columns beside the pins that they read or
write, and locks them. It finds them by name, and each register of each
unit is a slice of its own (a lane's ``lb_rdata_q``, for example):

=================  ===========  ============================================
Register           Side         Site
=================  ===========  ============================================
``lb_rdata_q``     D            east of its line buffer
``lb_wdata_q``     QN           east of its line buffer
``bin_word_q``     D            middle of the pairing channel
``bin_wdata_q``    QN           middle of the pairing channel
``cand_rdata_q``   D            east of the candidate banks
``cand_wdata_q``   QN           east of the candidate banks
=================  ===========  ============================================

The name pattern is ``^(UNIT[./])?REG(_reg)?\[N\]`` on a flip-flop,
where ``UNIT`` is the hierarchy above the register and ``N`` its bit. The macro
pins of each bit are found by tracing its D back, or its QN forward,
through at most three gates and never through another register. This
follows the wiring of the RTL: lane ``j`` of the extractor reaches bits
``48j`` to ``48j + 47`` of the line-buffer word, and the four 63-bit slots
of ``bin_word_q`` reach ``rd_out`` bits ``64i`` to ``64i + 62``. A bit that
reaches both banks of a pair is placed at the mean height of its two pins.
Each bit goes on the row of its pin, 2.5 um from the macro edge (clear of
the keep-out), and bits that share a row fill it outward in bit order. The
sites are written to ``build/LEVEL/slices.txt``, one line a register:

===================  ==========================================================
Field                Content
===================  ==========================================================
``slice``            unit and register, as ``u_extractor.g_lane[5].u_lane.lb_rdata_q``
``bit``              bit of the register
``instance``         the flip-flop
``site_x``,          the site, in um
``site_y``
``fill_direction``   1 when the row fills eastward from the pins, -1 westward
``bit_direction``    1 when the bits of the banks rise northward (R0 or MY),
                     -1 when they run southward (MX or R180), 0 when the banks
                     disagree or stand on their side
``banks``            the macros that the bit reads or writes, separated by
                     commas
===================  ==========================================================

Placement
---------

``flow/place.tcl`` places in two passes. The first, for wire length, orders
the scan chains, and the spare groups are then placed and fixed (see Spare
cells). The second is timing- and routability-driven at a target
density of 0.50 and starts from the first. The cells need 0.42 of the free
area. At 0.62 and at 0.55 the comparators packed around the ``bin_word_q``
and ``bin_wdata_q`` columns in the middle of the pairing channel, where the
router then found more wires than tracks and left shorts and end-of-line
markers on M4 to M6 in some runs. Every port then gets a buffer
(``port_buffer``, an LVT ``BUFx2``), so that no port meets logic directly,
except the clocks, whose tree starts at the port. Each input's buffer is moved to its
pin, because a neighbour's budget for the input ends at the pin, and
``scan_en``, which ``buffer_ports`` skips under case analysis, gets a buffer
at its pin by ``insert_buffer``. Each ``scan_out`` is driven by the
buffer that the stitch put at the end of its chain. Those buffers are
``dont_touch``, because a setup repair once removed 15 of them as redundant
beside the port buffers and the chain order after the tree joins each
chain to its own, so ``buffer_ports`` leaves the scan outputs to them and
they move to their pins too. The line buffers stand against the west
edge, so the pixel inputs' buffers are legalized just east of them, 13 to
17 um from their pins. Then ``repair_design`` fixes
slew, load and fanout (including the ``scan_en`` tree), detailed placement
legalizes the result, the input buffers are held there (FIRM), and setup is
repaired at the slow corner. The
functional constraints hold ``scan_en`` at 0, so its net has no slew and
would get no buffers. Its case analysis is therefore lifted for one round of
``repair_design``. Hold is repaired after the clock tree is built. Both corners are loaded: slow (SS,
0.63 V, 100 C) and fast (FF). The placed timing is reported at the slow
corner with the functional constraints, where the worst setup slack should
be at or above -0.05 ns.

The placement stage stops with an error, before any placement work is
saved, when one of these is found:

* a constraint that matches nothing (a warning while the SDC is read),
* a macro that is not fixed, lies outside the core or off the
  manufacturing grid, or overlaps another macro,
* a supply shape or pin that is not joined to the rest of its net
  (``check_power_grid`` on VDD and VSS, faults in ``3_place_NET.rpt``),
* after the second global placement, an endpoint that no clocked check or
  path bound reaches, an unclocked register or a combinational loop, the
  spare flip-flops' pins aside.

The reset synchronisers' first stages are listed by ``check_setup``
because only a ``set_max_delay`` from their ports reaches them, so an
endpoint counts as open only when ``report_checks`` finds no path to it.

Timing closure
--------------

Hold is repaired after the clock tree, at global routing and in the ECO,
each time in two passes: every endpoint except the scan inputs first
(``hold_margin``, 25 ps, and ``eco_hold_margin``, 20 ps), then the scan
inputs (``scan_hold_margin``, 20 ps, and ``eco_scan_hold_margin``, 19 ps).
Each pass repairs only the ends under its margin. A link inside one leaf
holds about 23 ps at FF (median) without a buffer when its launch flop is RVT, so
most links need none. Before the hold repair at the tree, every LVT or SLVT
flip-flop whose QN, D and SI keep over 60 ps of setup slack at SS
(``flop_vt_slack``) takes the RVT cell, because an LVT flop's clock-to-QN
is about 7 ps shorter at FF. The hold repair may use the ``HB*xp67`` delay
cells, which the platform bars with the other xp cells, so that a macro pin
that needs 30 to 50 ps gets one or two cells.

The routed design is extracted with OpenROAD's engine and the platform's via
resistance (``flow/extract.tcl``), as sign-off does, because the router's
own extraction read hold at macro pins up to 7 ps better. The ``eco`` stage
repairs setup (5 ps, ``eco_setup_margin``) and hold on those parasitics,
legalizes the new cells with every other cell locked, routes the touched
nets again and stops when the router leaves any violation. The ECO's layout
is extracted once more in the same way for the hand-off SPEF.

Spare cells
-----------

The block carries spare gates and scan flip-flops in its base layers, so
that a functional fix found after the masks are made changes only metal and
vias. They are grouped, and a group holds what a typical fix of a few gates
and a register needs, beside a tie cell of its own:

==========  ==================  =====  ====================================
Role        Cell                Count  Use in a fix
==========  ==================  =====  ====================================
``flop``    ``SDFHx1`` RVT      2      a new or corrected register, with
                                       scan
``inv``     ``INVx2`` LVT       2      polarity, and XNOR from XOR
``buf``     ``BUFx2`` LVT       1      a delay on a short path, or fanout
``buf4``    ``BUFx4`` LVT       1      a longer fix wire or several loads
``nand``    ``NAND2x1`` LVT     2      any small function
``nor``     ``NOR2x1`` LVT      2      any small function
``aoi21``   ``AOI21x1`` LVT     1      a gated set or clear
``oai21``   ``OAI21x1`` LVT     1      a gated set or clear
``aoi22``   ``AOI22x1`` LVT     1      a 2:1 multiplexer with an inverter
``oai22``   ``OAI22x1`` LVT     1      a 2:1 multiplexer with an inverter
``xor``     ``XOR2x2`` LVT      1      a compare, a parity or a
                                       conditional inversion
``tielo``   ``TIELOx1`` LVT     1      holds every input of the group low
``tiehi``   ``TIEHIx1`` LVT     1      the constant 1 that a fix may need
==========  ==================  =====  ====================================

A group is 17 cells and 2.14 um2. The mix follows the design's own logic.
``SDFHx1`` is the flip-flop of every register, and it carries scan, so a
spare flip-flop can join a chain (no ASAP7 scan flip-flop has a reset, so
a register with reset takes a NAND or NOR on D, as the design's registers
do). The x1 gates are the smallest that the flow allows, because its cell
list bars the xp cells. ``XOR2x2`` is taken because it is smaller
than ``XOR2x1`` in this library (0.594 um against 0.648 um). No barred cell
is used. Clock gates stay out, because a gated branch needs a tree that a
metal fix cannot rebalance.

The gates are LVT. A fix cannot change the threshold voltage, which is set
in the base layers, and it reaches a spare over up to 30 um of wire, so
the gates take the faster of the two flavours that the flow uses widely
(SLVT is held for critical paths). The flip-flops are RVT, as are 98% of
the design's flip-flops in the final layout. Joined to a leaf and a chain in
the trial below, on a layout of 49c3c90 with LVT spares, a spare flip-flop
launched about 10 ps earlier than the RVT flip-flops around it and left its
new scan link 9.9 to 11.3 ps of hold at FF. As RVT it leaves 16.1 to
18.2 ps on the release layout.

Count
~~~~~

The spares must be between 1% and 2% of the placed cells. The 30 um reach
below needs about 48 groups over the standard-cell area. The control units
(tile control, compactor, solver, result formatting, register file and
register port) hold about 12,600 of the 64,500 placed cells, and a late fix
is most likely in their state machines and counters, so they get 9 more.
The result is 57 groups and 969 cells, 1.42% of the 68,337 cells of the
final layout and 1.13% of the cell area (122.2 um2). The middle of the
range is taken because the groups are where the fixes are, and a spare
beyond what the reach needs only costs area and leakage.

Spread
~~~~~~

``flow/spares.tcl`` places the groups after the first global placement,
which has ordered the scan chains, so that the placement for timing places
the logic around them. It finds the rows, the macros' keep-outs (the 2 um
halo, where tapcell has cut the rows) and the fixed cells (taps and slice
registers) by query, and places the groups in three steps:

#. A grid of 7 x 7 squares of 25.0 x 25.5 um covers the core. A group goes
   at the centre of each square. Where a macro covers the centre, the group
   moves to the nearest point that keeps 3 um from the keep-out and the
   core edge (``spare_clearance``), or is dropped when that point is more
   than 15 um away. This gives 45 groups.
#. At each inner corner of the grid, a second group goes where the square
   around the corner holds at least 200 cells of the control units
   (``spare_control_cells``), which gives 8 groups among the compactor,
   the solver, the register file and the tile control. Each control unit
   also gets a group at the inner corner nearest its cells, which adds one
   for result formatting (65 cells). Among the control logic the groups
   then stand about 18 um apart instead of 25.
#. A group goes at the sample farthest from any group centre until every
   sample of the standard-cell area (every 1 um along every fourth row) is
   within 25 um of one (``spare_reach``). This adds 3 groups, at the
   south edge beside the candidate banks, at the north edge just west of
   EB0, and in the middle of the west half.

Each group fills two neighbouring rows, about 4 um wide, and moves up or
down by a row or along it until it clears the fixed cells. A group is
never placed in a keep-out, where there are no rows, nor on a slice site.
The groups are FIRM, so no later legalisation moves them.
``build/aln/spares.txt`` lists every spare cell (instance, cell, group,
kind, location and orientation), and the floorplan check holds the layout
to it.

Ties and outputs
~~~~~~~~~~~~~~~~

Every input of a group, the flip-flops' CLK, D, SI and SE included, is on
the group's ``TIELO`` net (``spare_gNN_lo``). The inputs never float, the
gates leak in a known state, and the flip-flops' clock is held low, so
they never toggle. Every output, the ``TIEHI`` output included, is left
without a net. A fix cuts one branch of the tie net in metal and connects
the freed input to its new driver. The names are ``spare_gNN_ROLE_I``
(``spare_g07_nand_1``), ``spare_gNN_tielo`` and ``spare_gNN_tiehi``.

Keeping the spares
~~~~~~~~~~~~~~~~~~

The gates, the tie cells and the tie nets are ``dont_touch`` from the
moment they are created, so no repair resizes, removes or buffers them.
The flip-flops are not, until the clock tree is built, because the tree
builder stops on a ``dont_touch`` flip-flop. Until then nothing acts on
them: their clock is tied, so no repair sees a path through them, they
are FIRM, and the two steps that handle flip-flops by cell rather than by
path skip them by name (the Vt swap after the tree and the chain order).
``flow/cts.tcl`` makes them ``dont_touch`` once the tree is built.

The spare flip-flops are outside the function and the chains, so they
have no clock and are not clock sinks. The placement stage's check for
unclocked registers and unconstrained endpoints (``flow/endpoints.tcl``)
excludes their pins by name, and only theirs. ``make endpoints-broken``
shows the check stopping on a functional flip-flop whose clock pin was
moved onto a spare tie net.

What a metal-only fix does
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix may change V1 and M2 to M7 with their vias. The cells' own M1, V0
and everything below it stay, and so do the supply layers M8 and M9. The
cells' pins are on M1 and every signal reaches them through V1, so a tie
is cut and a spare input or output is joined without touching M1.

A spare flip-flop joins a ``core_clk`` leaf by moving its CLK from the tie
to the nearest leaf net. It joins a chain by taking the place of one link
of that leaf: the link's launch flip-flop now drives the spare's SI, the
spare's QN drives the link's capture SI, and SE goes on the ``scan_en``
net of the capture flip-flop. The chain gains one flip-flop and one
inversion, so ``scan_chains.txt`` and the test patterns must be written
again. ``make spare-join`` makes such a join in memory for five groups
(four control groups and one grid group) on the final layout and times it
on placement estimates before and after:

=============================  ==========================================
Figure                         Worst of the five trials
=============================  ==========================================
Leaf arrival change            +0.58 ps at SS, +0.40 ps at FF
Clock skew                     unchanged (20.89 ps at SS on estimates)
Hold at FF, new link into      21.0 ps
the spare
Hold at FF, new link out of    16.1 ps (the old links held 21.8 to
the spare                      46.6 ps)
Setup at SS, new links         775.3 ps
Longest new wire               2.4 um
=============================  ==========================================

The added clock pin slows its leaf buffer by under 1 ps, so the tree needs
no change. The link out of the spare keeps positive hold, but under the
ECO's 19 ps scan margin, because the spare stands next to the capture
flip-flop. A fix that joins a chain should therefore take the group's
``BUFx2`` into that link, or accept the lower margin after timing the
patched layout on a new extraction. The trial does not route the new
wires and uses no extraction for them, so the figures are estimates.

Floorplan of aln_wide
---------------------

The derivative ``aln_wide`` is the 1.0 GHz block for a processor floorplan
in which the rows of blocks stand at a pitch of 170 um, 160 um for the
blocks and a 10 um routing channel between rows for their north and south
wires. It has the RTL, the pins by edge and their order, and the port
budgets of ``aln``. Its outline, macros, slice sites, pins, power grid,
spare groups and clock tree are laid out anew by the same scripts, which
``flow/settings.tcl`` sets to the ``ring`` arrangement:

::

   north: n_edge_* over the pairing channel
   +-----+--------+--------+-----+-----------+-----------+---------+-----------+
   | LB2 | lane 3 | lane 4 | LB3 |           | EB0 (MY)  | pairing | EB1 (R0)  |
   | LB1 | lane 2 | lane 5 | LB4 | compactor | pins east | channel | pins west |
   | LB0 | lane 1 | lane 6 | LB5 |           +-----+-----+---------+-----+-----+
   | MY  | lane 0 | lane 7 | MX  |    output |     |CAND0| refit   |CAND1|     |-> e_res_*
   |     |        |        |     |    side   |     |(MY) | channel |(R0) |     |
   +-----+--------+--------+-----+-----------+-----+-----+---------+-----+-----+
   | register port, synchronisers, clock entry, refit engine                   |
   +---------------------------------------------------------------------------+
   west: w_pix_*    south: s_cfg_*, core_clk, cfg_clk, resets, scan_*

The figures below come from the flow's own logs and reports of three runs
of ``aln_wide``. Run w0 (commit 15b857e) is the first placement, with the
MX banks' pins off the M4 tracks. Run w1 (commit 85a81c0) has the pins on
the tracks, and run w2 (commits 0b77c99 and 09e70d4) adds the placement of
the compactor's output side. The floorplans of w1 and w2 are the same.

Outline of aln_wide
~~~~~~~~~~~~~~~~~~~

The outline must meet three goals, which ``signoff/aln_wide.limits.toml``
holds:

* the die is at most 160.0 um tall,
* the die's width over its height is at most 1.30,
* the core area is 31,040 to 31,360 um2, the base's 31,197 um2 within
  0.5%, so that the starting utilization stays at 53%.

The die keeps the base's margin of 2.16 um on every side, and the core is
a whole number of rows of 0.270 um and sites of 0.054 um. With ``R`` rows
and ``S`` sites the die is ``0.270 R + 4.32`` um tall and
``0.054 S + 4.32`` um wide. The height goal allows at most 576 rows. The
area and the aspect ratio together need at least 571, because a core of
31,040 um2 that is 154.02 um tall or less gives a die more than 1.30
times as wide as it is tall. Every count from 571 to 576 has a range of
sites that meets all three goals:

=====  ===========  ==========  ==============  ================================
Rows   Core height  Die height  Sites           Sites nearest the base's area
       (um)         (um)                        (core area, die aspect)
=====  ===========  ==========  ==============  ================================
571    154.170      158.490     3,729 to 3,735  3,735 (31,095 um2, 1.2998)
572    154.440      158.760     3,722 to 3,742  3,741 (31,199 um2, 1.2997)
573    154.710      159.030     3,716 to 3,748  3,734 (31,195 um2, 1.2951)
574    154.980      159.300     3,709 to 3,747  3,728 (31,199 um2, 1.2908)
575    155.250      159.570     3,703 to 3,740  3,721 (31,195 um2, 1.2863)
576    155.520      159.840     3,697 to 3,734  3,715 (31,199 um2, 1.2821)
=====  ===========  ==========  ==============  ================================

The block takes 573 rows of 3,734 sites (``core_rows`` and ``core_sites``).
The core is 201.636 x 154.710 um (31,195 um2, 2 um2 under the base) and the
die 205.956 x 159.030 um, with an aspect ratio of 1.295. 571 rows cannot
hold the base's area. 572 rows hold it at 3,741 sites, but the die then
stands at 1.2997, and one more site would put it exactly on the limit. 573
is the fewest rows that keep the base's area with room on the aspect
ratio. More rows also meet the goals, but bring the die nearer to
160 um. Note that the goal applies to the die. The core alone is 1.303
times as wide as it is tall, and the floorplan check takes the die's
ratio, as the goals do.

Macro arrangement
~~~~~~~~~~~~~~~~~

The base's two stacks are too tall for a core of 154.710 um, since the
line-buffer column is 175.60 um and EB0 over the two candidate banks is
171.07 um. The ``ring`` arrangement of ``flow/macros.tcl`` places the banks
as follows in runs w1 and w2 (``2_floorplan.log``). The position is the
lower-left corner of the bank, and each instance has its macro at
``u_macro``:

=====  ===============  ========  =======  ======  ====  =========
Bank   Instance         x (um)    y (um)   Orient  Pins  Bits
=====  ===============  ========  =======  ======  ====  =========
LB0    ``u_lb_ram0``    2.160     36.000   MY      east  northward
LB1    ``u_lb_ram1``    2.160     65.520   MY      east  northward
LB2    ``u_lb_ram2``    2.160     95.040   MY      east  northward
LB3    ``u_lb_ram3``    58.482    95.048   MX      west  southward
LB4    ``u_lb_ram4``    58.482    65.528   MX      west  southward
LB5    ``u_lb_ram5``    58.482    36.008   MX      west  southward
EB0    ``u_bin_ram0``   97.254    72.864   MY      east  northward
EB1    ``u_bin_ram1``   170.532   72.864   R0      west  northward
CAND0  ``u_cand_ram0``  113.778   29.328   MY      east  northward
CAND1  ``u_cand_ram1``  170.532   29.328   R0      west  northward
=====  ===============  ========  =======  ======  ====  =========

The arrangement follows the data from the pixel pins in the west to the
result pins in the east:

* The line buffer stands in two columns of three, split at bit 192 of the
  384-bit word. Lane ``j`` reads bits ``48j`` to ``48j + 47`` and bank
  ``m`` holds bits ``64m`` to ``64m + 63``, so bit 192 is also the boundary
  between lanes 3 and 4. LB0 to LB2 stand flush with the west core edge,
  LB0 at the south, with their pins east and their bits rising northward.
* LB3 to LB5 face them across the lane channel, LB3 at the north, with
  their pins west. They are turned MX, so that their bits run southward
  and lanes 4 to 7 follow each other southward. The lanes then lie between
  the columns in order around a ring, 0 to 3 northward and 4 to 7
  southward. Lanes 3 and 4 meet at the north, and lanes 7 and 0, which
  exchange the previous and next group through registers, meet at the
  south. In R0 the second column would keep its bits rising northward and
  split lanes 5 and 6 across two banks each, with other lanes between
  their halves, although every register would still sit at its pin (the
  design review's W3). The floorplan check fails that layout (section
  Floorplan check).
* Each column is 2 x 29.520 + 28.000 = 87.040 um tall and is centred on the
  core, from 36.000 to 123.040 um. The lane channel between the columns is
  48 um wide (``lane_channel``), 47.962 um as built, because the second
  column's x is rounded down to the site grid. Beside the two columns the
  west part is 78.4 um wide, and the compactor keeps the 30.4 um between
  the second column and EB0.
* EB0 and EB1 face each other across the pairing channel at the north
  edge, and EB1 stands flush with the east core edge. The channel is 40 um
  wide (``pairing_channel``), 40.028 um as built. That is 10 um more than
  in the base, because the part under the edge banks is 70.7 um tall here
  against 94.2 um there. With 30 um the loader, the pairing unit, the
  refit engine and the solver, about 4,000 um2 of cells, would need 117%
  of the pairing and refit channels (the design review's W2).
* CAND0 stands under EB0 with its east edge on EB0's and its pins east,
  and CAND1 under EB1 with its west edge on EB1's and its pins west, both
  1.536 um under their edge banks. The pairing channel thus continues south
  as the refit channel (40.034 um), and each candidate bank stands on the
  pin line of its edge bank, so the loop's candidate read is as short as
  in the base. The slice step puts ``cand_rdata_q`` and ``cand_wdata_q``,
  which reach both candidate banks, in the middle of the refit channel at
  the height of their pins, as it puts ``bin_word_q`` in the pairing
  channel.
* The south strip under the candidate banks is 27.17 um tall, 25.17 um of
  it clear of the keep-out. It holds the register port, the synchronisers
  and the clock entry. The refit engine, which is not on the loop's
  11-cycle path, may take its east part.

The compactor lies east of the second column, and its points cross that
column on M5 to M7. Its write to the candidate banks runs east over CAND0
to the write data in the middle of the refit channel, a path that the
base does not have (the design review's W4). ``flow/slices.tcl`` therefore
places the compactor's output side after the slices: the queue head
``u_compactor.out_entry_q`` (31 bits) and the classified record
``u_compactor.class_record_q`` (34 bits), which ``output_side_registers``
lists for ``aln_wide`` alone. The 65 registers fill a block of nine rows,
eight to a row, westward in bit order from 2.5 um west of CAND0, and the
middle row of the block lies at the mean height of the compactor's
candidate write data ``u_compactor.cand_wdata_q`` (57.4 um). In run w2
they stand at x 100.39 to 109.89 um and y 56.16 to 58.32 um, about 40 um
west of that write data. They are listed in ``slices.txt`` with CAND0 as
their bank, and the floorplan check holds them to their sites like every
slice. At placement the compactor's worst setup slack was 74.2 ps in run
w0, with 60 endpoints under 167 ps, and 123.6 ps in run w2, with 9
(``setup_groups_3_place.txt``).

Macros mirrored in y
~~~~~~~~~~~~~~~~~~~~

A bank that stands on a multiple of 48 nm in R0 or MY has its pins on the
M4 tracks. Mirrored in y, its pins are measured from its north edge, and
its height of 28.000 um is 16 nm short of a whole number of 0.048 um
pitches, so the pins come 8 nm under the tracks. ``flow/macros.tcl``
measures the offset of the first signal pin after placing each bank and
moves a bank that has one up to the next track. LB3 to LB5 therefore stand
8 nm higher than LB0 to LB2. Moved 40 nm down instead, LB3 would end 1 nm
into a core M6 strap (94.713 to 95.001 um), and the grid gets no via on
that sliver. In run w0 the pins of the three MX banks were off the tracks,
and the router found no access to 620 of them and stopped.

Pins of aln_wide
~~~~~~~~~~~~~~~~

``flow/pins.tcl`` keeps the base's edges, layers and spacing, and takes
the spans from the banks of the ring arrangement. A span is measured along
its edge from the die's south-west corner, and the placed pins are those of
runs w1 and w2 (``2_floorplan.def``):

=======================  ======  ===================  ================  ==============================
Ports                    Edge    Span (um)            Placed (um)       Reason
=======================  ======  ===================  ================  ==============================
``w_pix_*`` (83)         west    36.00 to 123.04      36.06 to 114.49   the first column, which lanes
                                                                        0 to 3 face
``n_edge_*`` (75)        north   130.50 to 170.53     130.52 to 160.86  the pairing channel between
                                                                        EB0 and EB1, with the loader's
                                                                        write data
``e_res_*`` (66)         east    2.16 to 70.86        18.88 to 70.81    under EB1, beside the back of
                                                                        CAND1
``s_cfg_*`` (75)         south   2.16 to 98.98        2.17 to 98.94     west of the clocks
clocks and resets (4)    south   centre               101.48 to 104.51  ``core_clk`` at 102.49
``scan_*`` (33)          south   106.98 to 203.80     107.00 to 203.77  east of the clocks
=======================  ======  ===================  ================  ==============================

The north pins stand over the pairing channel alone, not over both edge
banks as in the base. The chip top reaches them, and the south pins of the
row above, through the 10 um channel between the rows of blocks, and the
integration notes give the tracks that they need there.

Power grid and spare cells of aln_wide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/pdn.tcl`` has no setting by level, so the grid keeps the base's
layers, widths and pitches over the new outline. Its M9 straps give 19
block pins on each rail (16 in the base), each running the full height of
the core. The line-buffer grid is defined by master, so both columns get
M5 straps of their own at a pitch of 1.08 um, joined to the M6 straps of
the core. In runs w1 and w2 the floorplan stage placed every via of the
grid, and the placement stage found every supply shape joined to its net.
The static IR drop of ``aln_wide`` is measured only by its sign-off run,
and this document gives no figure for it.

``flow/spares.tcl`` places the spare groups by the steps of section Spare
cells. Over the derivative's core the grid has 8 x 6 squares of 25.2 x
25.8 um, and 42 of them get a group. Seven more go among the control units
and six are added for reach, which gives 55 groups of 935 cells
(117.88 um2), every sample within 25.00 um of a group centre, in run w2
(``3_place.log``). The spares are 1.46% of the 64,115 cells placed there.

First placement of aln_wide
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/placement_map.py`` reads a placed DEF and gives the area of each
unit, the cell area in each region of the ring arrangement, cut at the
banks' keep-outs, and the density in bins of 10 um. The width of the
pairing channel was left to this map. Runs w0 and w2 give
(``placement_map.txt``):

========================  ========  ==============  ==============  ===============================
Region                    Free um2  w0 cells um2    w2 cells um2    Largest units in w2 (um2)
========================  ========  ==============  ==============  ===============================
lane channel              3,826     2,058 (53.8%)   2,039 (53.3%)   extractor 1,856
north of the columns      2,963     1,408 (47.5%)   1,412 (47.6%)   loader 843, extractor 235
south of the columns      621       303 (48.8%)     303 (48.9%)     extractor 170, compactor 114
compactor, beside EB0     1,431     676 (47.2%)     675 (47.2%)     extractor 464, loader 80
compactor, beside CAND0   1,869     909 (48.6%)     929 (49.7%)     compactor 520, register file 150
pairing channel           3,099     1,599 (51.6%)   1,609 (51.9%)   pairing unit 1,280, loader 225
refit channel             1,569     806 (51.4%)     794 (50.6%)     pairing unit 538, refit 130
behind CAND1              633       295 (46.7%)     296 (46.7%)     refit 182
south strip, west         2,343     1,125 (48.0%)   1,109 (47.3%)   extractor 616, compactor 441
south strip, east         2,732     1,325 (48.5%)   1,335 (48.9%)   refit 1,273
========================  ========  ==============  ==============  ===============================

Every region lies between 46.7% and 53.8%, near the placer's target
density of 0.50, so no region needed more room than the target gives. No
bin of 10 um reaches 80% (the highest is 63% in w0 and 64% in w2). In both
runs the busiest bins lie at the line-buffer pins and in the middle of the
pairing and refit channels, where the slice registers stand. The pairing
channel stays at 40 um for that reason. Between the runs the units moved. In w0 the
edge-bin loader filled the pairing channel (1,103 um2) and the refit
engine the region beside CAND0 (820 um2). In w2 the compactor takes that
region around its output side, the pairing unit fills the pairing channel
and the refit engine the east part of the south strip.

The area by unit in run w2, against the estimate that the arrangement was
planned with:

==============================================  =========  ===========
Unit                                            Estimated  Placed, w2
==============================================  =========  ===========
Extractor                                       4,900      3,462
Point compactor                                 900        1,044
Edge-bin loader and pairing unit                2,200      3,143
Refit engine, solver and loop control           1,800      1,747
Register file, tile control, port, result       600        329
Port and repair buffers, bank wrappers                     537
Taps and spares                                            243
All placed cells                                10,800     10,503
==============================================  =========  ===========

Metal fix of release 1.3
------------------------

This section describes releases 1.3 and 1.3.1. From release 1.4 on, the
``EVENTS`` logic is ordinary RTL and the metal-fix flow is no longer in the
working tree. You rebuild 1.3 and 1.3.1 from their own commits (eaa1a89
and cedc778), where ``make`` gives the final DEFs of 1.3.1 again.

Release 1.3 builds the ``EVENTS`` register (the specification's section
Event register) from the spares of release 1.2, in V1 and M2 to M4 alone.
The 1.2 flow stays as it is and rebuilds the base, and ``make eco-layout``
works on the base's routed database in ``build/aln_eco/``:

#. ``eco-base`` stops unless the rebuilt base is release 1.2. The final
   DEF must have the SHA-256 of 1.2's release build, and the GDS the hash
   that ``eco/gds_hash.py`` takes with its time stamps cleared, because the
   GDS merge writes the time of writing into the file. Both are in
   ``eco/base.sha256``.
#. ``eco/metal_fix.tcl`` maps the new logic onto spare cells, joins the two
   flip-flops to clock leaves and scan links, and takes the wires off the
   nets that lose a pin. It writes the map (``events_map.txt``), the used
   spares with the pins that they join (``spares_used.txt``), the changed
   nets (``changed_nets.txt``) and the new chain list.
#. ``eco/route.tcl`` reads the edited DEF in a scratch session, turns
   every net that the fix leaves alone into special wiring, which the
   router never touches, and routes the changed nets on M2 to M4.
#. ``eco/splice.py`` puts the changed nets' wiring into the edited DEF. It
   fails unless every cell and every other net is exactly as in the base,
   and unless each net that only gained a pin keeps its wiring above M4.
#. ``eco/finish.tcl`` writes the final database and netlist, and the
   parasitics are extracted as for the base.

The logic is split into four blocks, one to a group, and each block takes
the complete group nearest its registers. Every existing net is found by
query: the address, write, write-data, result and output-register nets
as the QN nets of the registers of those names, the core reset and
``e_res_ready`` as the nearest copy through their buffer trees, and the
register file's clock enable as the ``ENA`` net of its clock gate. The
router keeps a net's wiring only on the layers it may use, so a source
must run on M4 or lower. Every copy of ``e_res_ready`` runs on M6, so the
sink block takes its complement and inverts it again, and the pending
flag's only net runs on M5, so the clock enable (reset or perform) stands
in for it. In a reset the ``EVENTS`` flip-flops load 0 whatever the
enable is.

=====================  ====================  =====  ======================================  ===============================
Signal                 Spare cell            Group  Function                                Existing nets joined
=====================  ====================  =====  ======================================  ===============================
``addr_76_any``        ``nand_0`` NAND2      02     addr[7] or addr[6]                      ``command_addr_q[7:6]`` QN
``addr_54_any``        ``nand_1`` NAND2      02     addr[5] or addr[4]                      ``command_addr_q[5:4]`` QN
``addr_high_zero``     ``nor_0`` NOR2        02     addr[7:4] is 0
``addr_32_set``        ``nor_1`` NOR2        02     addr[3] and addr[2]                     ``command_addr_q[3:2]`` QN
``addr_0``             ``inv_0`` INV         02     addr[0]                                 ``command_addr_q[0]`` QN
``addr_10_miss``       ``aoi21_0`` AOI21     02     NAND of not addr[1] and addr[0]         ``command_addr_q[1]`` QN
                                                    (B on the tie)
``addr_high_miss``     ``aoi22_0`` AOI22     02     NAND of the two above (B1, B2 on
                                                    the tie)
``select``             ``oai22_0`` OAI22     02     address is 0x0D, a NOR (B1 on the
                                                    group's TIEHI, B2 on the tie)
``tie_high``           ``tiehi`` TIEHI       02     constant 1
``enable_n``           ``inv_1`` INV         03     complement of the clock enable          clock gate ``ENA``
``enable_write``       ``nor_0`` NOR2        03     enable and write                        ``command_write_q`` QN
``perform``            ``nor_1`` NOR2        03     enable and not reset                    core reset copy
``write_n``            ``nand_0`` NAND2      03     not (write strobe of ``EVENTS``)
``perform_read_n``     ``nand_1`` NAND2      03     not (perform and read)                  ``command_write_q`` QN
``perform_read``       ``inv_0`` INV         03     perform and read
``read_n``             ``aoi21_0`` AOI21     03     not (read strobe of ``EVENTS``)
``sink_wait_clear``    ``nor_0`` NOR2        46     write strobe and wdata[0]               ``command_wdata_q[0]`` QN
``ready``              ``nand_0`` NAND2      46     ``e_res_ready`` from its complement     ``e_res_ready`` complement
                                                    (B on the group's TIEHI)
``sink_wait_hold``     ``oai22_0`` OAI22     46     (valid and not ready) or (bit and not   ``valid_q`` QN
                                                    clear)
``sink_wait_hold_n``   ``inv_0`` INV         46     complement
``sink_wait_d``        ``nor_1`` NOR2        46     next state, 0 in a reset                core reset copy
``EVENTS[0]``          ``flop_0`` SDFH       46     ``SINK_WAIT``, QN is its complement     leaf, scan link, ``scan_en``
``rdata_old_n``        ``inv_1`` INV         46     old read data bit 0, complement         ``rdata_q[0]`` D net
``sink_wait_rdata``    ``oai21_0`` OAI21     46     old bit 0 or (read strobe and bit),     ``rdata_q[0]`` D pin
                                                    the new D of ``rdata_q[0]``
``sink_wait_scan``     ``buf_0`` BUF         46     scan link out of ``EVENTS[0]``          next flip-flop's SI
``backlog_clear``      ``nor_0`` NOR2        54     write strobe and wdata[1]               ``command_wdata_q[1]`` QN
``backlog_hold``       ``oai22_0`` OAI22     54     (result and valid) or (bit and not      ``res_valid_q`` and
                                                    clear)                                  ``valid_q`` QN
``backlog_hold_n``     ``inv_0`` INV         54     complement
``backlog_d``          ``nor_1`` NOR2        54     next state, 0 in a reset                core reset copy
``EVENTS[1]``          ``flop_0`` SDFH       54     ``BACKLOG``, QN is its complement       leaf, scan link, ``scan_en``
``rdata_old_n``        ``inv_1`` INV         54     old read data bit 1, complement         ``rdata_q[1]`` D net
``backlog_rdata``      ``oai21_0`` OAI21     54     old bit 1 or (read strobe and bit),     ``rdata_q[1]`` D pin
                                                    the new D of ``rdata_q[1]``
``backlog_scan``       ``buf_0`` BUF         54     scan link out of ``EVENTS[1]``          next flip-flop's SI
=====================  ====================  =====  ======================================  ===============================

New nets are named ``events_SIGNAL``. The groups are 02 and 03, 16 um from
the address and control registers, and 46 and 54, 17 and 21 um from the
result and read-data registers. The fix uses 34 of the 969 spare cells.
The two flip-flops join the nearest ungated ``core_clk`` leaves,
``clknet_leaf_64_core_clk`` and ``clknet_leaf_54_core_clk`` (25 sinks each,
whose centroids are 3.7 and 6.2 um away). A leaf behind a clock gate is
barred: the refit datapath's clock stops exactly while a finished result
waits, and the register file's runs only for an access. Each flip-flop
takes the place of the nearest link of its leaf whose nets run on M4 or
lower. ``EVENTS[0]`` sits in chain 11 after
``u_tile_control.weight_scale_q[1][1]`` and ``EVENTS[1]`` in the same chain
after ``u_port_reset_sync.first_q``. The group's ``BUFx2`` drives the link
out of each, as the join trial asked.

The fix changes 63 nets. 34 are new, 21 existing nets gained a pin and keep
their wiring, which the router extends, and 8 lost a pin and are routed
again: the four groups' tie nets, the two old scan links and the two old
read-data nets of ``rdata_q``. ``make eco-masks`` (``scripts/mask_diff.py``)
compares the base and final GDS layer by layer, merging the cells' own
shapes in a window around every difference. The fix changes V1, M2, V2,
M3, V3 and M4. M1 and every layer from V4 up are the same as in 1.2: each
new V1 via has an M1 enclosure, but it lies inside the cell's M1 pin, so
the M1 mask does not change.

The two checks share the held layers between them. The sign-off
command's ``[frozen]`` table in ``signoff/aln_eco.toml`` names V4 and M5
to M9, the layers that the fix leaves alone in the database. It keys every
via to both metals that it joins and counts the wires, vias and fill on a
listed layer, so a new V1 via is an M1 change there; every pin of the
kit's cells is on M1, so no fix that joins a cell can leave M1 unchanged
in the database. Release 1.3 listed M1 in the table and stood open on 60
new V1 vias; release 1.3.1 leaves M1 out (the specification's section
Release). The M1 mask is held by the mask comparison, which merges the
cells' shapes with the wiring. ``make eco-masks`` fails on any held layer
(M1 and V4 to M9) whose mask differs, and ``make eco-masks-broken``
(``tests/masks/broken.py``) shows it failing on two broken copies of the
fix's GDS: one with an M1 rectangle added, mostly in free space, beside
the used spare ``spare_g46_nand_0``, which it fails on M1 alone, and one
with the M5 signal wire nearest that spare moved by 0.1 um, which it
fails on M5 alone.

Floorplan check
---------------

``make check`` (``scripts/check_floorplan.tcl``) reads ``3_place.odb``,
``slices.txt`` and ``3_place_chains.txt`` and fails if any of these do not
hold. ``make check-final`` runs the same check on ``7_eco.odb`` with the
chains of ``scan_chains.txt``. Fill and decap cells do not count towards
utilization.

* the utilization of cells and macros is between 45% and 70% of the core,
  and the die's aspect ratio is at most 1.3, as in the outline goals,
* there are ten macros, fixed, inside the core, with their pins on the M4
  tracks, each in the orientation and with the pin side that the level's
  arrangement (``macro_arrangement``) gives in the table below,
* no standard cell lies within 2 um of a macro,
* every port is on its interface edge and on M7 or below, ``core_clk`` is
  within 5% of the die width of the south centre, and the supply pins are
  on M9,
* the flow's settings route signals within M1 to M7 (M2 to M7 now) and the
  supply on M8 and M9, and there are M9 straps,
* there are 16 chains, chains 0 to 14 on ``core_clk`` and chain 15 on
  ``cfg_clk`` (by tracing each clock pin), each linked from ``scan_in`` to
  ``scan_out`` through every listed flip-flop, no chain ends on a
  synchroniser's first stage, and every scan flip-flop is on a chain,
* every slice register is within one row and 2 um of its site, and every
  flip-flop that matches a slice pattern is in the list,
* each bit of a slice follows the bit below it in the direction of its
  bank's bits (northward at R0 and MY, southward at MX and R180), and
  outward from the pins within a row. The direction is taken from the banks
  in the layout, and the list's ``bit_direction`` must agree with it,
* along each line-buffer column, in the direction of its bits, the lanes of
  ``lb_rdata_q`` and of ``lb_wdata_q`` come in rising order, every lane
  faces one column, and no register of another lane lies between two
  registers of a lane at one bank,
* ``scan_en`` drives at most 64 pins directly, so it has a buffer tree,
* every group of ``spares.txt`` is in the layout with exactly its cells,
  at its listed site and orientation and FIRM, and no other spare is,
* every spare input is on its own group's ``TIELO`` net, and no pin
  outside the group is on that net,
* no spare output but the ``TIELO``'s has a load,
* no standard-cell site is farther than 30 um (``spare_reach_limit``)
  from a complete group, where the distance to a group is the largest
  Manhattan distance from the site's centre to any of the group's cell
  centres. Every row is taken and sites are sampled every 0.97 um along it,
  so the worst figure is within 0.5 um of the exact one,
* the spare cells are between 1% and 2% of the placed cells (taps, fill
  and decap aside).

The macro rules by arrangement are these:

==============  ===============================  ===============================
Bank            ``column`` (aln, aln_1g2)        ``ring`` (aln_wide)
==============  ===============================  ===============================
LB0 to LB2      MY, pins east, flush west        MY, pins east, flush west
LB3 to LB5      MY, pins east, flush west        MX, pins west
CAND0           MY, pins east, under EB0         MY, pins east, under EB0
CAND1           MY, pins east, under EB0         R0, pins west, under EB1
EB0             MY, pins east                    MY, pins east
EB1             R0, pins west, flush east        R0, pins west, flush east
==============  ===============================  ===============================

Under EB0 means below it with the east edges together, and under EB1 below
it with the west edges together. The macros are placed on the site grid, so
an edge that should meet EB1, EB0 or the east core edge may stand up to one
site (0.054 um) inside it.

Lane ``j`` reads and writes bits ``48j`` to ``48j + 47`` of the line-buffer
word, so the lane order is 0 to 7 northward in the column arrangement, and
0 to 3 northward along the first column and 4 to 7 southward along the
second in the ring. A column is the set of line buffers with the same west
edge. Within a column the registers are sorted by height in the direction
of the bits and then outward from the pins. A second column turned R0 keeps
every register at its pin and in bit order at each bank, but puts lane 4
above lane 6 and lane 5 above lane 7, which the lane order fails.

``make check-eco`` runs the same check on the fix's final layout with the
used list (``CHECK_SPARES_USED``). A used cell must be in the spare list,
every input that the list names must be off its group's tie and every
input that it does not name still on it, every output that it names must
have a load and the others none, and a used ``TIEHI`` may drive only its
own group. A used flip-flop must trace to ``core_clk`` through buffers and
inverters alone. Every other spare is held as before. The check reports
the spares left by cell and the distance from every site to a group that
the fix left wholly unused (52.2 um at worst, at the south edge below the
register file, because the fix took the two grid groups there). That
figure is reported, not held to 30 um, because the fix takes the groups
nearest its logic. ``make check-eco-spares-broken`` shows the check
failing on a used cell missing from the list, an unused cell in the list,
an unused spare with a load, a used flip-flop moved to a gated leaf, and a
share range of 2% to 3%, which the 1.42% share misses.

``make check-floorplan-broken`` (in ``make ci``) writes broken copies of
the placed design and its slice list with ``tests/floorplan/break.tcl`` into
``build/LEVEL/scratch/floorplan_broken/``, runs the check on each with
``CHECK_DB`` and ``CHECK_SLICES``, and passes only when each copy fails with
its expected lines and without the lines of the other rules:

====================  ==========  ==========================================  ==============================
Copy                  Levels      Change                                      Expected lines
====================  ==========  ==========================================  ==============================
``second-column-r0``  ring        LB3 to LB5 turned R0 on the same outline,   ``u_lb_ram3.u_macro
                                  and their slices placed again by            orientation R0, not MX``,
                                  ``flow/slices.tcl`` on a turned copy of     ``lane 4 follows lane 6`` and
                                  the floorplan, so each register is at the   ``lane 5 follows lane 7`` for
                                  row of its pin and listed with its new      both registers, ``bit 16 out
                                  site and direction                          of order after bit 15`` of
                                                                              lane 5
``slice-moved``       all         bit 17 of ``cand_rdata_q`` moved three      ``cand_rdata_q bit 17 at
                                  rows north, the list unchanged              (...), site (...)``
``bits-swapped``      all         bits 20 and 21 of lane 5's ``lb_rdata_q``   ``bit 21 out of order after
                                  swapped in the layout and in the list       bit 20``, alone
``lane-split``        all         the last bit of lane 5's ``lb_rdata_q``     ``lane 5 follows lane 6`` and
                                  moved, with its site, beside the middle     ``lane 6 at u_lb_ram4.u_macro
                                  bit of lane 6 at LB4                        is split by lane 5``, with no
                                                                              site or bit-order line
====================  ==========  ==========================================  ==============================

On the turned copy, lanes 5 and 6 each span two banks and run south from
the first to the second, so the bit order fails them at that step (bit 16
of lane 5 and bit 32 of lane 6). Lanes 4 and 7 lie within one bank and
only the lane order fails them. No slice site line and no bit order line
of another lane may appear. ``tests/floorplan/run.sh`` takes the
arrangement from ``LEVEL`` and stops on a level that it does not know.

``make check-spares-broken`` (in ``make ci``) writes five broken copies of
the placed design with ``tests/spares/break.tcl`` and passes only when the
check fails each on its own rule: a spare NAND deleted, a functional input
moved onto a spare output, another moved onto a spare tie net, a whole
group deleted, and a group deleted from the layout and the list alike
(group 24, at the core centre, whose loss leaves sites 31.3 um from the
nearest group). The groups are set in ``tests/spares/run.sh``, because
another placement may leave other groups critical for reach.
