Franeker-ALN integration notes
==============================

Franeker-ALN (level ``aln``) measures how far each 512 x 512 inspection tile
lies from the design and returns the offset in 1/16 pixel with an inlier
count, an RMS and status. It is hardened flat on ASAP7 at 1.0 GHz and
contains ten SRAM macros. The image processor holds 16 copies, one for each
beamlet group. Each copy abuts the image deskew block on its west side and
the defect classifier on its east side. Edge records come from the
rasterizer across the die to the north edge, and the register port, the
clocks and the scan ports enter on the south edge.

The ports, registers and result beat are defined in the Franeker-ALN
interface. The function, the resets and the flow of tiles are defined in
the Franeker-ALN specification. This guide gives what you need to place the
block in the chip top, connect it and time it. Figures that come from a
build name their run. Releases 1.3 (commit eaa1a89) and 1.3.1 (commit
cedc778), the same layout signed off as a whole, are described in their own section below. Release 1.2 is commit 18d7455, release 1.1 is
commit 4d16787 and release 1.0 is commit ed65642, each signed off from a
clean checkout. Releases 1.1 and 1.2 change the layout only: the ports,
pins, registers and function are those of 1.0, and 1.2 adds the spare
cells.
Run q3 is a clean build of commit fbf030c and has the same layout and
figures as release 1.0.

Speed grades
------------

Release 1.5 ships the block in two grades from one RTL, each with a
layout and views of its own. ``aln`` runs ``core_clk`` at 1.0 GHz and
``aln_1g2`` at 1.2 GHz (833 ps). Both have the top module ``aln``, the same
pins on the same edges, the same outline (179.388 x 182.520 um), the same
power pins, ``cfg_clk`` at 250 MHz, scan shift at 100 MHz and the same
port budgets, which are absolute times. Drop in the grade that your
``core_clk`` needs, with that grade's views. A grade's views are timed only
at its own period.

========================================  ====================  ====================
Figure (release runs of 1.5, 3427ce6)     ``aln``               ``aln_1g2``
========================================  ====================  ====================
``core_clk`` period                       1,000 ps              833 ps
Crossing bound inside the block           1,000 ps              833 ps
Views                                     ``build/aln/views/``  ``build/aln_1g2/views/``
Insertion carried by the SS model         288.7 ps              293.5 ps
Insertion carried by the FF model         185.6 ps              179.1 ps
Register mean arrival, SS and FF          274.3 and 169.4 ps    271.0 and 166.8 ps
Power on the workload, typical            72.1 mW               82.4 mW
Registers, clock tree and logic           20.2 mW               24.4 mW
Static IR drop, VDD and VSS               1.25% and 1.16%       1.43% and 1.33%
Placed cells                              68,039                72,137
========================================  ====================  ====================

The grade draws more because it runs 20% faster and carries more SLVT
cells and larger drivers, so plan the chip grid for its drop (1.43%) where
you place it. Its timing model carries its own insertion delay, and the
neighbours' interface flops are balanced to the latency that the views
check reports for the grade you drop in. All power, drop and macro timing
figures are estimates, because the macros have typical views only.

The derivative aln_wide
-----------------------

``aln_wide`` is the 1.0 GHz block laid out in an outline at most 160 um
tall, for a processor floorplan that stacks its rows of deskew block,
aligner and classifier at a pitch of 170 um: 160 um for the blocks and a
routing channel of 10 um between rows. Its top module, ports, pin edges,
pin layers and spacing, clocks, modes and port budgets are those of
``aln``, so the sections below apply unchanged, and so do its netlist's
function and timing views' arcs. The outline, the pin positions and the
clock latency are its own. Place it in orientation N (R0), west side to
the deskew block and east side to the classifier, as ``aln``.

========================================  ==============================  ====================
Figure                                    ``aln_wide``                    ``aln``
========================================  ==============================  ====================
Die                                       205.956 x 159.030 um (1.295:1)  179.388 x 182.520 um
Core                                      201.636 x 154.710 um            175.068 x 178.200 um
Views                                     ``build/aln_wide/views/``       ``build/aln/views/``
Insertion carried by the SS model         278.3 ps                        288.7 ps
Insertion carried by the FF model         174.6 ps                        185.6 ps
Power on the workload, typical            72.0 mW                         72.1 mW
Registers, clock tree and logic           20.1 mW                         20.2 mW
Static IR drop, VDD and VSS               1.42% and 1.25%                 1.25% and 1.16%
Supply pins on M9, each rail              19                              16
Placed cells                              67,786                          68,039
========================================  ==============================  ====================

The ``aln_wide`` figures come from its release run of 1.6 (commit
36104a9) and the views check of that build, which gave the same final DEF
and figures as the run that recorded them (commit 5ce872a).
The latency for your interface flops of each level is given under Clocks.
The highest drop lies
at the second line-buffer column (VDD at 55.7, 38.6 um beside LB5, VSS at
LB4), and the line buffers draw 31.0 of the macros' 31.9 mW. All power, drop and
macro timing figures are estimates, because the macros have typical views
only.

The table gives the pins on each edge as ``scripts/channel_tracks.py``
reads them from the LEF abstract. Positions are pin centres in um from the
die's lower left corner, along the edge. Neighbouring pins of every edge
are at least 0.096 um (two M4 or M5 tracks) apart in both levels.

=====  =====  ====  ========================  ========================
Edge   Layer  Pins  ``aln_wide``              ``aln``, release 1.5.1
=====  =====  ====  ========================  ========================
North  M5     75    x 130.524 to 160.860      x 80.700 to 133.404
South  M5     112   x 2.172 to 203.772        x 2.172 to 177.180
West   M4     83    y 36.060 to 114.492       y 19.356 to 151.644
East   M4     66    y 18.876 to 70.812        y 9.948 to 82.236
=====  =====  ====  ========================  ========================

The ``aln_wide`` column was read from ``build/aln_wide/views/aln.lef``
(SHA-256 ``47bf2a59b8d8...``), and the ``aln`` column from
``build/aln/views/aln.lef`` of release 1.5.1 (die 179.388 x 182.520 um).
The supply pins ``VDD`` and ``VSS`` are straps on M9 inside the outline
and are not counted on any edge.

Channel between rows
~~~~~~~~~~~~~~~~~~~~

Each channel carries the 75 north wires (``n_edge_*``) of the row below it
and the 112 south wires (``s_cfg_*``, ``scan_*``, ``core_clk``,
``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``) of the row above it, 187
wires in all. The blocks obstruct M1 to M9 over their whole outline, so no
wire can leave the channel through a neighbour. The count below takes one
horizontal track for every wire, as if each ran along the channel, on the
horizontal layers from M2 to M7 of the ASAP7 technology LEF.

A wire keeps one spacing from the outline of the block on each side, so
its centre line lies within the channel width less two spacings and one
wire width. The chip's track grid is not tied to the row pitch, so each
layer is given the tracks that this window holds wherever the grid falls,
which is the window divided by the pitch, rounded down.

=====  ==========  ==========  ============  ==================  ======
Layer  Pitch (um)  Width (um)  Spacing (um)  Centre window (um)  Tracks
=====  ==========  ==========  ============  ==================  ======
M2     0.036       0.018       0.018         9.946               276
M4     0.048       0.024       0.024         9.928               206
M6     0.064       0.032       0.032         9.904               154
All                                                              636
=====  ==========  ==========  ============  ==================  ======

The 187 wires take 29% of the 636 tracks of a 10 um channel, and the
10.97 um between blocks holds 699. By the same rule, 187 wires need a
channel of about 3 um. Rows at a 160 um pitch would leave 1.24 to 1.51 um
between blocks, which holds 73 to 91 tracks, so the block could not be
connected there. The LEF of ``aln`` gives the same pin counts
and the same tracks.

The count does not include any top-level power strap or blockage in the
channel on M2 to M7. It takes the even M2 pitch of 0.036 um, while the
platform's track setup puts seven M2 tracks in each 0.270 um cell row (a
first and last pitch of 0.045 um). On that grid M2 holds 257 rather than
276 tracks in 10 um, which leaves 617 in all and does not change the
result. The count does not check the vertical layers on which each wire
leaves its M5 pin and crosses the others, because every pin stands on a
track of its own.

You rerun the count on a build with ``make LEVEL=aln_wide channel-tracks``,
which reads ``build/aln_wide/views/aln.lef`` and writes
``build/aln_wide/channel_tracks.txt``. It fails when a pin lies on no edge
of the die, when an edge holds other than 75 (north), 112 (south), 83
(west) or 66 (east) pins, when the channel holds fewer tracks than the
north and south pins need, and when it cannot read a LEF file.
``CHANNEL_UM`` sets the channel width (10 um unless given).

Hand-off views
--------------

You build the views of both grades from a checkout with ``make``, or of
one with ``make LEVEL=NAME views``, which runs the whole flow to the GDS
first and writes the views into ``build/NAME/views/``. The file names are
the same in both folders. Each mode's constraints and each corner's timing
model are written in a session of their own by ``flow/views.tcl``, from the
final database after the ECO (``7_eco``).

=====================  ===========  ===================================================
File                   View         How it is made
=====================  ===========  ===================================================
``aln.gds``            GDS          The final DEF merged with the ASAP7 cell layouts by
                                    ``scripts/gds_merge.py``. The SRAM macros are left
                                    as empty cells, which you fill with their layouts
``aln.lef``            LEF          ``write_abstract_lef -bloat_occupied_layers`` in the
                                    slow-corner session
``aln_slow.lib``       Liberty, SS  ``write_timing_model`` in a session that reads only
``aln_fast.lib``       Liberty, FF  its own corner's libraries, the final database, the
                                    SPEF and the written ``aln_func.sdc``
``aln.v``              Netlist      Written by the ECO stage from the final database
``aln.spef``           SPEF         Extracted after the ECO by OpenROAD's engine, as
                                    sign-off extracts, with the kit's one set of rules
                                    and the platform's via resistance. It serves both
                                    corners
``aln_func.sdc``       SDC          The block's constraints of each mode, read with both
``aln_scan.sdc``                    corners and the SPEF and written back with each
                                    port budget resolved to its reference register. The
                                    ``set_driving_cell`` lines are removed
``aln_spares.txt``     Spare list   Every spare cell of the final database, one a line:
                                    instance, cell, group, x and y of the lower-left
                                    corner in um, and orientation. Written in the
                                    functional-mode session
=====================  ===========  ===================================================

The written SDC reads in a plain timer session without the sign-off
command's helper. It carries no driving cells, because the ones that the
block's constraints set name the slow library. A corner's session holds
only that corner, so the fast model carries the fast clock-to-output, and
the timing models are written without a driving cell on the clock port. The
netlist, the SPEF and the GDS are copies of the files in
``build/aln/final/``. The session logs (``func.log``, ``scan.log``,
``slow.log`` and ``fast.log``) stay beside the views. ``make views`` ends
with the views check, described in the last section.

The models hold underated delays. Apply your own 5% on-chip variation
derate to the ``aln`` instance as to any other cell, as the views check
does.

Placement and pins
------------------

The die is 179.388 x 182.520 um, fixed at RTL freeze. Place the block in
orientation N (R0), so that its west and east sides face the deskew block
and the classifier and its north side faces the rasterizer's route. The
LEF abstract obstructs the whole outline on M1 to M9, so no top-level
route can cross the block.

Release 1.2 holds 68,337 standard cells besides taps, fill and decap
(10,816 um2), among them 3,080 hold buffers and delay cells and 969 spare
cells, and the ten macros. Cells, macros and taps fill 61.9% of the core.
Release 1.1 held 66,931 cells (10,689 um2) and release 1.0 77,510 cells
(11,535 um2), 13,516 of them hold buffers.

Each signal pin is a 0.024 x 0.084 um shape on the edge, on the 0.048 um
track grid of its layer, and neighbouring pins are at least two tracks
(0.096 um) apart. Pins on the west and east edges are on M4 and give a y
position. Pins on the north and south edges are on M5 and give an x
position. ``flow/pins.tcl`` sets the region of each interface, and the pin
placer orders the pins inside it to shorten the wires behind them. The
bits of a bus are therefore not in order, except where noted, and the
order can change when the netlist changes. Align your pins to the
positions in the LEF of the build that you integrate. The positions below
are pin centres in um from the die's lower left corner, from the LEF of
run q3. The floorplan of release 1.1 places every pin at the same
position.

=====  =====  ===============================  ====  ===================  ====================  ==============
Edge   Layer  Ports                            Pins  Region               Placed, q3            Order
=====  =====  ===============================  ====  ===================  ====================  ==============
West   M4     ``w_pix_data[79:0]``             80    y 10.16 to 180.36    y 24.060 to 151.644   by pixel      
West   M4     ``w_pix_ready``                  1                          y 50.460
West   M4     ``w_pix_valid``                  1                          y 50.556
West   M4     ``w_pix_last``                   1                          y 53.820
North  M5     ``n_edge_last``                  1     x 80.68 to 177.21    x 86.748
North  M5     ``n_edge_ready``                 1                          x 87.516
North  M5     ``n_edge_valid``                 1                          x 87.708
North  M5     ``n_edge_data[71:0]``            72                         x 133.212 to 141.660  placer
East   M4     ``e_res_ready``                  1     y 2.16 to 94.34      y 35.100
East   M4     ``e_res_valid``                  1                          y 39.324
East   M4     ``e_res_data[63:0]``             64                         y 47.964 to 60.348    placer
South  M5     ``s_cfg_wdata[31:13]``           19    x 2.16 to 85.69      x 2.172 to 3.900      bit order
South  M5     other ``s_cfg_*``                56                         x 80.316 to 85.596    placer
South  M5     ``core_rst_n``, ``core_clk``,    4     set by script        x 88.188 to 91.212    as listed,
              ``cfg_clk``, ``cfg_rst_n``                                                        1.008 um apart
South  M5     ``scan_en``                      1     x 93.69 to 177.23    x 93.756
South  M5     ``scan_in[15:10]``, ``[3:0]``    10                         x 93.852 to 94.716    placer
South  M5     ``scan_out[15:0]``               16                         x 106.236 to 109.212  placer
South  M5     ``scan_in[9:4]``                 6                          x 176.124 to 177.180  placer
=====  =====  ===============================  ====  ===================  ====================  ==============

The pixel bus lies in pixel order from south to north, following the
extractor lanes and the line-buffer column behind it, with pixels 0 and 1
interleaved. Pixel ``j`` of a
beat (bits ``[10j+9:10j]``) has its pins in the following span, with the
bits unordered inside it:

=====  ===================
Pixel  Placed, q3
=====  ===================
0      y 26.172 to 31.932
1      y 24.060 to 33.468
2      y 33.756 to 56.796
3      y 62.652 to 81.852
4      y 84.924 to 92.796
5      y 98.556 to 118.332
6      y 119.964 to 139.932
7      y 141.852 to 151.644
=====  ===================

On the north edge the handshake pins stand about 45 um west of the data,
and the bin index (``n_edge_data[71:64]``) lies within x 138.396 to
140.412. The register port's write-data bits 31 to 13 are read by no
register, and the placer put them in bit order at the west end of the south
edge.

Clocks
------

``core_clk`` runs at 1.0 GHz and drives all tile logic. ``cfg_clk`` runs at
250 MHz and drives only the pin side of the register port. The two clocks
are asynchronous. All crossings between them lie inside the block behind
two-flop synchronisers and are bounded there, so the top needs no timing
between them. Setup uncertainty is 30 ps and hold uncertainty 10 ps on both
clocks.

The core_clk tree starts at the south-centre pin. Its insertion must be at
most 350 ps at SS and its skew at most 80 ps (Franeker-ALN specification,
section Clock insertion). The clock report of the final stage measures
all register and macro clock pins, late and derated, and each model
carries the insertion as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of its ``core_clk`` pin. The timer reports
those arcs as internal clock latency and does not derate them, so the
carried insertion is the latency at the pin plus the
``max_clock_tree_path`` value times 1.05.

The latency at the top that each level's models carry, and the latency
for your interface flops, its midpoint, are those that the views check
(``scripts/check_views.py``) reports for the delivered layouts. They come
from ``make LEVEL=NAME views`` on commit 4854011, whose final DEFs have the
SHA-256 of the release builds (release 1.5 for ``aln`` and ``aln_1g2``,
release 1.6 for ``aln_wide``).

==================================  =================  =================  =================
Latency at the top                  ``aln``            ``aln_1g2``        ``aln_wide``
==================================  =================  =================  =================
core_clk, SS, early to late         228.4 to 288.7 ps  229.5 to 293.5 ps  214.9 to 278.3 ps
core_clk for your flops, SS         258.5 ps           261.5 ps           246.6 ps
core_clk, FF, early to late         138.9 to 185.6 ps  140.3 to 179.1 ps  126.8 to 174.6 ps
core_clk for your flops, FF         162.3 ps           159.7 ps           150.7 ps
cfg_clk, SS, early to late          58.3 to 67.0 ps    56.8 to 66.0 ps    72.6 to 83.6 ps
cfg_clk for your requester, SS      62.6 ps            61.4 ps            78.1 ps
cfg_clk, FF, early to late          34.1 to 39.2 ps    33.3 to 39.0 ps    42.8 to 49.7 ps
cfg_clk for your requester, FF      36.7 ps            36.1 ps            46.2 ps
==================================  =================  =================  =================

The port budgets count from the register nearest to the mean arrival,
midway between its early and late arrival. Balance the interface flops of
the deskew block and the classifier to the latency for your flops of the
level that you drop in. The views check times the neighbours at this
latency. A flop balanced to the latest insertion instead arrives 30 to
32 ps late at SS, which your inputs to the block lose from their setup
budget and your captures of its outputs lose from their hold margin. Time
the requester of the register port the same way against ``cfg_clk``.

Keep the slew at the ``core_clk`` pin low. The SS model's
``max_clock_tree_path`` (underated) grows from 263.0 ps at an ideal edge to
300.1 ps at the pin's limit of 319 ps transition in ``aln``, from 268.3 to
305.5 ps at 319 ps in ``aln_1g2`` and from 237.5 to 270.7 ps at 303 ps in
``aln_wide``.

In scan shift both clocks are driven at 100 MHz from their own ports.
Chains 0 to 14 hold 949 or 950 core_clk registers each and chain 15 holds
the 61 cfg_clk registers, and no chain crosses between the clocks. In
``aln`` and ``aln_wide`` (14,299 registers) three chains hold 950, and in
``aln_1g2`` (14,301) five do. The
chains are ordered along the leaves of the built clock tree, so the order
can change with any rebuild. Take it from ``build/NAME/scan_chains.txt`` of
the build that you integrate (one register a line, in shift order from
``scan_in``). Each stage shifts QN into the next SI, so every stage
inverts. ``scan_en`` drives the
test enable of every clock gate, so the tester needs no other control to
shift.

Port budgets
------------

The input delay is the time by which your side must have settled the pin
after the clock edge at the reference register. The output delay is the
time that your side may take from the pin to its capturing flop, setup
included. A budget applies to both directions of its interface, so a ready
signal has the budget of the valid and data that it answers (Franeker-ALN
specification, section Port budgets). Minimum delays are 0 ps, so your
side must hold each input until the clock edge has arrived at the block.
Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF. The block is
timed with the listed cell driving each input and the listed load on each
output.

=====================  ========  ===========  ============  =====================  ======
Ports                  Clock     Input delay  Output delay  Input driver           Load
=====================  ========  ===========  ============  =====================  ======
``w_pix_*``            core_clk  400 ps       400 ps        ``BUFx4_ASAP7_75t_R``  4 fF
``n_edge_*``           core_clk  550 ps       550 ps        ``BUFx4_ASAP7_75t_R``  10 fF
``e_res_*``            core_clk  450 ps       450 ps        ``BUFx4_ASAP7_75t_R``  4 fF
``s_cfg_*``            cfg_clk   1.6 ns       1.6 ns        ``BUFx4_ASAP7_75t_R``  10 fF
``scan_*[14:0]``       core_clk  400 ps       400 ps        ``BUFx4_ASAP7_75t_R``  10 fF
``scan_*[15]``         cfg_clk   1.6 ns       1.6 ns        ``BUFx4_ASAP7_75t_R``  10 fF
``core_rst_n``,        none      max 1.0 ns                 ``BUFx4_ASAP7_75t_R``
``cfg_rst_n``
=====================  ========  ===========  ============  =====================  ======

The register-port budget is 40% of the cfg_clk period. Each ``s_cfg_``
input is registered at the pins on cfg_clk, and ``s_cfg_ack`` and
``s_cfg_rdata`` come from cfg_clk flip-flops, so this budget covers cfg_clk
paths only. The north budget is larger because the edge records are routed
across the die from the rasterizer. The chain ports carry nothing in the
functional mode and are timed there only so that no port is left untimed,
each on the clock of its chain. ``scan_en`` is held at 0 in the functional
mode and at 1 in scan shift. The resets are asynchronous to both clocks and
are bounded at 1.0 ns to their synchronisers, without a hold check. In scan
shift all ports have 3.0 ns of input and output delay against the 10 ns
period, with 10 fF on each output.

Power
-----

The block's supply pins are full-height straps on M9, 1.6 um wide, at a
pitch of 10.8 um for each net. Connect the chip grid to all of them,
because the block's drop figure assumes that each is fed.

=====  ======  ====  ===============================  ==================
Net    Layer   Pins  Strap x, first to last (q3 LEF)  y
=====  ======  ====  ===============================  ==================
VDD    M9      16    8.56 to 172.16                   2.151 to 180.369
VSS    M9      16    5.36 to 168.96                   2.151 to 180.369
=====  ======  ====  ===============================  ==================

Static IR drop must be at most 3% on each rail. The drop in the top grid
and the drop inside the block add, so the 3% is shared between them. The
block's sign-off analysis feeds each rail at its M9 pins and loads it with
the block's power at the typical corner (0.7 V). The power comes from the
sustained workload bench run (``case=workload``, four tiles of random
layouts back to back at 1.0 GHz) on the final netlist with its parasitics.

===============================  =========================  ===============
Figure                           Value                      Run
===============================  =========================  ===============
Power, typical, workload         72.2 mW                    release 1.4
Static IR drop, VDD              1.25% (8.72 mV)            release 1.4
Static IR drop, VSS              1.16% (8.15 mV)            release 1.4
Left to the chip grid            1.75% (about 12.3 mV)      release 1.4
===============================  =========================  ===============

Plan your grid for at most 1.75% of the supply up to the block's M9 pins.
All of these figures are estimates, because the macros have typical-only
views. The worst VDD drop lies at line buffer 5 and the worst VSS drop at
line buffer 2, both at the west edge of the core (x 6.34 um). The drop
hardly moved from release 1.3.1 (1.31% and 1.22% at 87.5 mW), because it
is set by the 2 mW allowance of each macro, which sits on the west edge,
and no clock gate changes that allowance.

The sign-off power report gives each instance's power on the workload.
``make power-classes`` (``scripts/power_classes.py``) sorts it by class,
with the clock-tree and register cells as the command's own clock report
names them, and fails unless the classes add up to the run's figures.
The table gives the two parts apart. The registers, the clock tree and
the other logic do not depend on the macro views. The macro part rests on
the views, and the allowance is shown on its own line.

===================================  ==========  ==========  ==========================
Class                                1.3.1       1.4         Note
===================================  ==========  ==========  ==========================
Registers                            13.7 mW     11.8 mW     extractor 9.9 in both
Clock tree                           6.1 mW      5.2 mW
Other logic                          3.3 mW      3.4 mW
Registers, clock tree and logic      23.1 mW     20.3 mW     target at most 22.5 mW
Macros, their Liberty views          44.4 mW     31.9 mW     an upper bound, see below
Macros, specification allowance      20.0 mW     20.0 mW     2 mW for each of the ten
Total                                87.5 mW     72.2 mW     target at most 78.0 mW
===================================  ==========  ==========  ==========================

The figures of 1.4 are from its release build's run of
``signoff/aln.toml``, those of 1.3.1 from the release run of the metal
fix's configuration on the same workload.

The macros' views charge their clock pins on every edge, whatever the
chip enable: 1.345 pJ on each rising and each falling edge, so 2.69 pJ a
cycle and 2.69 mW at 1.0 GHz for each clock pin that receives the clock.
In release 1.3.1 every one of the 16 clock pins ran in every cycle, and
gave 43.0 mW of the views' 44.4 mW. In release 1.4 each candidate and
edge-bin macro is clocked in 3.2% to 3.5% of the workload's cycles and
each line-buffer port in about 93.5% (the specification, section Clock
gating), so the views draw 31.9 mW, 31.0 mW of it in the line buffers.
The saving of 12.5 mW in the macro part is what the views charge for a
deselected edge. A compiled SRAM charges less on such an edge, but how
much is not known here, so treat the macro part of both columns as an
upper bound and renew it with the real views. The 20 mW allowance is on
top of the views in every figure above, the IR drop included, and no
clock gate changes it.

Resets
------

Each clock domain has its own active-low reset, and you can assert either
one alone. Each reset passes through a two-stage synchroniser in its own
domain, and the flip-flops behind it are reset synchronously. Hold
``core_rst_n`` low for at least four core_clk cycles and ``cfg_rst_n`` low
for at least four cfg_clk cycles, with the clocks running, because without
clock edges the reset does not reach the logic (Franeker-ALN
specification, section Resets).

==============  ==================================  ===================================
Reset           Clears                              Lost
==============  ==================================  ===================================
``core_rst_n``  Tiles in flight, bank ownership,    Beats and records that transfer at
                edge counts, status counters and    the first two ``core_clk`` edges
                all registers (``CTRL.ENABLE``      that sample ``core_rst_n`` low,
                becomes 0)                          every tile in flight and any
                                                    result not yet taken
``cfg_rst_n``   The register-port handshake in      An access in progress
                both domains (``s_cfg_ack`` low)
==============  ==================================  ===================================

While the synchronised core reset is asserted, ``w_pix_ready``,
``n_edge_ready`` and ``e_res_valid`` are held low, and the ready outputs
rise no earlier than two cycles after ``core_rst_n`` is released. Note that
this withdraws a result beat that the classifier has not yet taken. A core
reset does not reset the core half of the register port, so an access is
performed in its access cycle at those two edges, or waits for the first
cycle out of reset, and an acknowledge already on its way still arrives
(Franeker-ALN interface, First access after a reset). A configuration reset
leaves the registers and the tile traffic alone, and a request still held
when it is released is taken as a new access. A write that was in progress
is performed or not, and which of the two is free, so read the register
back.

Bring-up
--------

Bring the block up in this order:

1. Start ``core_clk`` and ``cfg_clk`` and hold both resets low for at
   least four cycles of their own clock.
2. Release the resets. Read ``ID``, which returns 0x414C4E01 in all 16
   copies and confirms the connection.
3. Write ``MAG_THRESHOLD``, ``WEIGHT_SCALE``, ``CAPTURE`` and ``K`` where
   the reset values do not suit.
4. Set ``CTRL.ENABLE``, then start the deskew block and the rasterizer at
   the same tile.

The configuration is copied when a tile's first beat is accepted and
travels with the tile. A write that completes in the same core_clk cycle
as that beat, or later, takes effect from the next tile, so you can change
settings at any time without disturbing a tile in progress.

With the source always valid, the edge set ready and the sink ready, a
tile takes 32,768 cycles plus the compactor's stall cycles, at most 96, and
follows the previous tile without a gap. Every tile of the sustained
workload takes 32,864 cycles. A stalled result sink or a missing edge set
eventually stalls the pixel stream, and no data is lost.

Edge binning
------------

The rasterizer sorts the design edges of each tile into the 256 bins of
32 x 32 pixels (bin ``(y >> 5) * 16 + (x >> 5)`` in pixels) and sends them
as 72-bit beats, with the bin index in bits [71:64] and the edge record of
the Franeker-ALN specification, section Edge record, below it. The block
pairs each point only with the edges listed in the bin of its measured
position. You must therefore list an edge in each bin that meets the
region within the capture range plus the largest expected offset of the
segment, and not only in the bin that contains it (Franeker-ALN
specification, section Edge-bin loader). For example, with ``CAPTURE`` at
its reset value of 8 px and offsets of up to 8 px, an edge at x = 31 px
must also go into the bins of column 1, because its points can be measured
as far out as x = 47 px.

A bin holds at most four edges. A fifth record for the same bin is
dropped, counted in ``EDGES_DROPPED`` and flagged in the tile's result, so
allow for the extra listings of the margin when you thin a dense tile.
Records of one bin land in slots in arrival order, and when two edges are
equally near a point the earlier one is taken. The loader takes at most one
record every two cycles. ``n_edge_last`` ends a set, and a beat whose
record has the valid bit clear carries no edge, so a tile with no edges is
sent as one such beat.

Each tile, complete or not, takes one edge set. Edge set N belongs
to tile N, whichever arrives first. The rasterizer may run one tile ahead
of the pixel stream, so edge set N + 1 can be loaded while tile N is
extracted, and ``n_edge_ready`` stays low for edge set N + 2 until a bank
is free.

Restart after a framing error or a core reset
---------------------------------------------

A tile ends on the beat with ``w_pix_last`` or on beat 32,767, whichever
comes first. When the two do not coincide, the tile's result carries
``FRAMING_ERROR`` and the block clears ``CTRL.ENABLE`` and sets
``STATUS.FRAMING_HALT``. Only the ``FRAMING_ERROR``, ``TILE`` and
``EDGES_DROPPED`` fields of that result are defined. Tiles that had already
started run to their end and give their results, and no new tile starts.
A core reset also leaves ``CTRL.ENABLE`` at 0, with no tile in flight.

To restart, follow these steps:

1. Stop the deskew block and the rasterizer. After a framing error the
   failed tile keeps its edge set, so the rasterizer first completes that
   set, and both sources then restart at the next tile. After a core
   reset, restart both at the same tile.
2. After a core reset, write the configuration again.
3. Set ``CTRL.ENABLE``. This discards every edge set, complete or partial,
   that no started tile owns, and clears ``STATUS.FRAMING_HALT``.

Tiles and edge sets are then back in step. The ``TILE`` field continues
counting from its value before the error, because only a core reset
clears it. Without this restart, one extra pixel beat would pair every
later tile with the edges of the next tile.

SRAM macros
-----------

The ten macros (six ``fakeregfile_64x64``, two ``fakeram_256x64`` and two
``fakeram7_256x256``) have a typical timing view only and no layout. The
following rest on that, and you must renew them when the real macros
arrive:

* Timing through the macros, which the block derates by 10% instead of
  5%, and the macro paths inside the Liberty models. These are estimates.
* Hold at the macro inputs, repaired against the 50 ps hold time of the
  typical view.
* Power and IR drop, which assume 2 mW for each macro.
* The GDS, in which each macro is an empty cell, and LVS, which took each
  macro as its LEF pins.
* The line buffer's read word must stay on the macro outputs while no read
  is issued, because the compactor's stall relies on it. The project's own
  macro model behaves so, and a real macro must too.

Release 1.5
-----------

Release 1.5 adds the grade ``aln_1g2`` (section Speed grades) and changes
the RTL of both grades in two places that no port shows: the north port's
inputs load flip-flops beside the pins in every cycle, and each pairing
multiplier has its own copy of its factors. ``n_edge_ready`` and every
other port behave cycle for cycle as in 1.4, and the result latency is
unchanged. The layout of ``aln`` is new, so replace all its views.

Release 1.4.1
-------------

Release 1.4.1 changes only the testbench and the documents. Its RTL and
layout are those of 1.4 (the final DEF has the same SHA-256), so the views
of 1.4 stand and nothing is to be replaced at the top. The interface
document now gives what an access or beat gets in the first cycle out of
each reset (First access after a reset), and states that the access cycle
holds at any ``core_clk`` period from 0.8 to 1.0 ns and any phase between
the two clocks; the bench's list passes on the RTL at 1.0, 0.9, 0.833 and
0.8 ns. That is function alone: the layout is timed and signed off at
1.0 ns.

Release 1.4
-----------

Release 1.4 is an all-layer revision of 1.3 that gates the clocks of the
macros and of rarely loaded register banks. Its function, ports,
registers, die, pin places and supply straps are those of 1.3, and the
``EVENTS`` register is ordinary logic. You replace all views, the LEF
abstract included, because every cell and wire may have moved.

Each macro's clock pin is now driven by a clock gate in its wrapper, so
the macro sees a clock edge only in a cycle with an access. A real SRAM
that replaces a fake one must accept a clock that stops between accesses,
and its chip enable must meet setup at the gate, which sits just ahead of
the macro in the tree. The line buffer's read word stays on the macro
outputs between reads, as it must (section SRAM macros).

Releases 1.3 and 1.3.1
----------------------

Release 1.3.1 is commit cedc778, the layout of release 1.3 signed off as
a whole (SIGNOFF PASS in the release run): only
its sign-off configuration and documents changed, and its final DEF, GDS
and views are those of 1.3. Take the 1.3.1 views; the 1.3 views are the
same files.

Release 1.3 is commit eaa1a89, a metal-only revision of release 1.2. It adds the
``EVENTS`` register at 0x0D and changes nothing else that you see at the
ports. The cells, their places and the fill are those of 1.2, and so are
the die, the pins, the LEF abstract and the supply grid. The revision
changes six masks: V1, M2, V2, M3, V3 and M4. M1 and every layer from V4
up are the same as in 1.2 (``make eco-masks`` compares the two GDS files
layer by layer in that commit). The logic is built from 34 spare cells of four groups
beside the register file, and the ``EVENTS`` flip-flops joined two
``core_clk`` leaves and scan chain 11, which now holds 937 flip-flops.
You build the 1.3 views in a checkout of cedc778, where ``make views``
writes them to ``build/aln_eco/views/`` after the 1.2 views. The spare list there marks the 34 used cells
with the block of the fix that uses them, and every other cell ``free``.

``EVENTS`` tells the chip's firmware whether the defect classifier held
the block back. Bit 0 (``SINK_WAIT``) is set when a result was offered on
``e_res_valid`` and ``e_res_ready`` was low in some cycle. Bit 1
(``BACKLOG``) is set when a finished result had to wait in the refit
engine because the output register still held the previous one. Pairing
of the next tile then waits, and a sink that stays slow stops the pixel
stream. Both bits stay set until the firmware writes 1 to them. To read
and clear without losing an event, read the register and write the value
read back: a bit whose event comes again in the cycle of the write stays
set. A core reset clears both bits, and a configuration reset leaves them.
The bits are set whatever ``CTRL.ENABLE`` is.

Spare cells and metal fixes
---------------------------

The block carries 57 groups of spare cells in its base layers for a fix
that changes metal and vias only. Each group has two RVT ``SDFHx1`` scan
flip-flops, two ``INVx2``, a ``BUFx2``, a ``BUFx4``, two ``NAND2x1``, two
``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an ``AOI22x1``, an ``OAI22x1``
and an ``XOR2x2`` in LVT, with its own ``TIELOx1`` and ``TIEHIx1``. Every
standard-cell site is within 30 um of a complete group. The spares are
listed in ``aln_spares.txt`` and named ``spare_gNN_ROLE_I``
(``spare_g07_nand_1``), ``spare_gNN_tielo`` and ``spare_gNN_tiehi``. Every
input is on the group's tie-low net ``spare_gNN_lo``, every output is open,
and the spare flip-flops have no clock and are on no scan chain. They carry
no function, so you need no constraint or exception for them, and the
netlist and the SPEF contain them as they are.

A metal fix is made on the block's database, never on the chip's
flattened layout, so that the block's views are written again from it:

#. Synthesize the corrected RTL and find the changed logic by comparing it
   with the released netlist.
#. Map the change onto the nearest spares. Cut each spare input that the
   fix needs from its tie net and connect it to its new driver, and connect
   each used output to its loads. Connect a spare flip-flop's CLK to the
   nearest ``core_clk`` leaf net, and put it into the chain of that leaf
   in place of one link, with SE on that flip-flop's ``scan_en`` net.
#. Route the changed nets on V1 and M2 to M7 only. The cells, M1 and
   everything under it, and the supply on M8 and M9 stay as released.
#. Extract, time at SS and FF in both modes, and prove the patched netlist
   equivalent to the corrected RTL. A spare flip-flop put into a chain
   next to its capture flip-flop leaves that link about 16 to 18 ps of hold
   at FF on placement estimates, under the block's 19 ps scan margin, so
   take the group's ``BUFx2`` into the link where the timing asks for it.
#. Write the chain list, the patterns and the views again, and compare the
   spare list of the new views with that of the release: the used spares
   are gone from it and nothing else has changed.

Joining a spare flip-flop adds one clock pin to a leaf of about 24, which
moved that leaf's arrival by at most 0.6 ps at SS in a trial on five
groups. The clock insertion and skew that the views carry are therefore
unchanged for a fix of a few flip-flops.

Checking the views
------------------

``make views`` ends by running the clock report on the final stage
(``7_eco``) and then ``scripts/check_views.py``, which fails on any
mismatch and on any step that cannot run. The check compares the LEF
abstract with the DEF and the GDS (die size, pin names, layers and shapes,
and the GDS labels), each model's pins with the netlist's ports, and the
insertion that each model carries with the clock report. Each mode's SDC
must read in a plain timer session without a warning. The spare list must
match the DEF (cell, location, orientation and fixed placement) and the
netlist (every ``spare_g`` instance listed, every group complete, every
input on its own tie net, every output open).
``make views-spares-broken`` shows the spare part failing on a list with a
line removed, a list with a moved cell and a netlist with a loaded spare
output.

It then times the block at SS and at FF twice. The model is timed in a top
that holds one ``aln`` instance. The flat reference links the routed
netlist as its own top and reads its SPEF, because under an instance path
the port nets took no parasitics, which made the models read up to 26 ps
better hold than the flat block at ``e_res_ready`` on the q2 layout. The
flat session also reports the parasitic annotation, and the check fails
when a net of the flat block that drives a load lacks parasitics. Drivers
without a load (an unused adder carry or macro output) have no wire and are
counted apart. Both runs use the same constraints, taken from the sign-off
limits: each input driven by ``BUFx4_ASAP7_75t_R``, the load of each
interface on its outputs, the port budgets on top of the neighbours' clock
latency (the midpoint of what the model carries), and the block's derates
and clock uncertainties. The worst setup and hold slack through each port
must agree within the following tolerance.

===========================  =========  ==============================
Model slack against flat     Allowed    Reason
===========================  =========  ==============================
Lower (model pessimistic)    30 ps      The core_clk setup uncertainty
Higher (model optimistic)    10 ps      The hold uncertainty
Carried insertion            5 ps       Table interpolation
===========================  =========  ==============================

A model reads worse than the flat block for two reasons. Each port has one
arc for each clock edge, the worst over all its paths, so a port with a
long and a short path keeps only the long one. The arcs also start from an
ideal edge at the clock pin, because the views are written without a
driving cell, while the top's driver slows the root of the block's tree by
a few picoseconds. Pessimism costs you margin but never a failure, and up
to the setup uncertainty it costs no more than the margin that you already
give every interface flop, so that is the bound. A model may also read
better than the flat block by a few picoseconds, where the tree's response
to the clock slew differs between the table and the extracted tree. An
optimistic error can hide a failure at the top, so it is held within the
hold uncertainty, which each hold check at the top carries.

On release 1.2 the check passed. The flat block had 1,128 drivers without
parasitics in the hand-off SPEF, all of them without a load: the 912 spare
outputs and 216 unused outputs as in release 1.1. No driver was partly
annotated. The worst gap of each interface, model slack less flat slack,
is below.

============  =====  ==============================  ==============================
Interface     Check  SS                              FF
============  =====  ==============================  ==============================
``w_pix_*``   setup  -11.8 ps (``w_pix_last``)       -11.0 ps (``w_pix_last``)
``w_pix_*``   hold   -12.1 ps (``w_pix_data[40]``)   -7.4 ps (``w_pix_data[14]``)
``n_edge_*``  setup  -7.2 ps (``n_edge_data[68]``)   -3.6 ps (``n_edge_data[63]``)
``n_edge_*``  hold   -18.0 ps (``n_edge_data[66]``)  -9.5 ps (``n_edge_data[66]``)
``e_res_*``   setup  -0.7 ps (``e_res_data[55]``)    -0.5 ps (``e_res_valid``)
``e_res_*``   hold   -6.1 ps (``e_res_ready``)       -2.9 ps (``e_res_ready``)
``s_cfg_*``   setup  -0.6 ps (``s_cfg_rdata[17]``)   -0.4 ps (``s_cfg_rdata[18]``)
``s_cfg_*``   hold   -1.0 ps (``s_cfg_addr[7]``)     -0.6 ps (``s_cfg_addr[4]``)
Insertion            +0.3 ps                         +0.2 ps
============  =====  ==============================  ==============================

The worst pessimism is 18.0 ps against the 30 ps bound (20.2 ps in
release 1.1). The largest optimistic gap, which the table does not show
because a pessimistic one of the same interface is larger, is 0.3 ps at SS
and 0.2 ps at FF (``s_cfg_rdata`` hold), against the 10 ps bound. In
release 1.0 it was 1.0 ps at ``e_res_ready``, whose input buffer now stands
at its pin. The check does
not judge the obstructions, and it only reads the scan-mode SDC, because the models are
written in the functional mode.
