Franeker-ALN integration notes
==============================

Franeker-ALN (level ``aln``) measures how far each 512 x 512 inspection tile
lies from the design and returns the offset in 1/16 pixel with an inlier
count, an RMS and status. It is hardened flat on ASAP7 at 1.0 GHz and
contains ten SRAM macros. The image processor holds 16 copies, one for each
beamlet group. Each copy abuts the image deskew block on its west side and
the defect classifier on its east side. Edge records come from the
rasterizer across the die to the north edge, and the register port and the
clocks enter on the south edge.

The ports, registers and result beat are defined in the Franeker-ALN
interface. The function, the reset behaviour and the flow of tiles are
defined in the Franeker-ALN specification. These notes give what you need
to place the block in the chip top and connect it.

Placement and pins
------------------

The data flows from west to east through the block, and every interface has
its pins on one side.

==================  ========  ========  ================================================
Interface           Side      Clock     Ports
==================  ========  ========  ================================================
Pixel stream        west      core_clk  ``w_pix_valid``, ``w_pix_ready``,
                                        ``w_pix_data[79:0]``, ``w_pix_last``
Edge records        north     core_clk  ``n_edge_valid``, ``n_edge_ready``,
                                        ``n_edge_data[71:0]``, ``n_edge_last``
Results             east      core_clk  ``e_res_valid``, ``e_res_ready``,
                                        ``e_res_data[63:0]``
Register port       south     cfg_clk   ``s_cfg_req``, ``s_cfg_write``,
                                        ``s_cfg_addr[7:0]``, ``s_cfg_wdata[31:0]``,
                                        ``s_cfg_ack``, ``s_cfg_rdata[31:0]``
Clocks and resets   south               ``core_clk``, ``cfg_clk``, ``core_rst_n``,
                    centre              ``cfg_rst_n``
Scan                south     both      ``scan_en``, ``scan_in[15:0]``,
                                        ``scan_out[15:0]``
==================  ========  ========  ================================================

Place the block unmirrored in x, so that its west and east sides face the
deskew block and the classifier. The outline is fixed at RTL freeze and is
given in the LEF abstract, with its size in the README's results table.
Signals inside the block use M1 to M7 and its power grid uses M8 and M9, so
top-level routes can cross the block only where the LEF abstract leaves a
layer open.

Clocks
------

``core_clk`` runs at 1.0 GHz and drives all tile logic. ``cfg_clk`` runs at
250 MHz and drives only the pin side of the register port. The two clocks
are asynchronous. Every crossing between them lies inside the block behind
two-flop synchronisers and is bounded there. Declare the two clocks
asynchronous in the chip-top constraints, because the top needs no timing
between them. Setup uncertainty is 30 ps and hold uncertainty 10 ps on both
clocks.

The core_clk tree starts at the south-centre pin and is built for an
insertion delay of at most 350 ps with a skew within 80 ps. The interface
flops of the deskew block and the classifier must be balanced to that
latency, because the port budgets below assume it. The insertion delay that
the tree reached is carried in the timing models and listed in the README's
results table.

In scan shift both clocks are driven at 100 MHz from their own ports.
Chains 0 to 14 hold core_clk registers and chain 15 holds cfg_clk
registers, and no chain crosses between the clocks. ``scan_en`` drives the
test enable of every clock gate, so the tester needs no other control to
shift.

Port budgets
------------

Each budget is counted from the mean arrival of the clock at the block's
registers. The input delay is the time by which your side must have settled
the pin after the clock edge. The output delay is the time that your side
may take from the pin to its capturing flop, setup included. A budget
applies to both directions of its interface, so a ready signal has the
budget of the valid and data that it answers. Minimum delays are 0 ps, so
your side must hold each input until the clock edge has arrived at the
block. Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF.

==============  ===========  ============  =====================  ======
Ports           Input delay  Output delay  Input driver           Load
==============  ===========  ============  =====================  ======
``w_pix_*``     400 ps       400 ps        ``BUFx4_ASAP7_75t_R``  4 fF
``n_edge_*``    550 ps       550 ps        ``BUFx4_ASAP7_75t_R``  10 fF
``e_res_*``     450 ps       450 ps        ``BUFx4_ASAP7_75t_R``  4 fF
``s_cfg_*``     1.6 ns       1.6 ns        ``BUFx4_ASAP7_75t_R``  10 fF
==============  ===========  ============  =====================  ======

The register-port budget is 40% of the cfg_clk period. Every ``s_cfg_``
input is registered at the pins on cfg_clk, and ``s_cfg_ack`` and
``s_cfg_rdata`` come from cfg_clk flip-flops, so this budget covers
cfg_clk paths only. The north budget is larger because the edge records are
routed across the die from the rasterizer. In scan shift every port has
3.0 ns of input and output delay against the 10 ns period. The block is
timed with the listed cell driving each input and the listed load on each
output.

Resets
------

Each clock domain has its own active-low reset, and you can assert either
one alone. Each reset passes through a two-stage synchroniser in its own
domain, and every flip-flop behind it is reset synchronously. Keep the
clock of a domain running while its reset is low, because without clock
edges the reset does not reach the logic.

==============  ==================================  ===================================
Reset           Clears                              Lost
==============  ==================================  ===================================
``core_rst_n``  Tiles in flight, bank ownership,    Beats accepted in the two cycles
                edge counts, status counters and    after ``core_rst_n`` falls, every
                all registers (``CTRL.ENABLE``      tile in flight and any result not
                becomes 0)                          yet taken
``cfg_rst_n``   The register-port handshake in      An access in progress
                both domains (``s_cfg_ack`` low)
==============  ==================================  ===================================

While the synchronised core reset is asserted, ``w_pix_ready``,
``n_edge_ready`` and ``e_res_valid`` are held low. Note that this withdraws
a result beat that the classifier has not yet taken. A core reset does not
reset the core half of the register port, so a request pending when the
reset starts is performed after it ends, and an acknowledge already on its
way still arrives. A configuration reset leaves the registers and the tile
traffic alone. You cannot tell whether an abandoned write reached the core,
so repeat any access that was in progress.

Bring-up
--------

After reset ``CTRL.ENABLE`` is 0 and no tile starts. Write
``MAG_THRESHOLD``, ``WEIGHT_SCALE``, ``CAPTURE`` and ``K`` if the reset
values do not suit, then set ``CTRL.ENABLE`` and start both sources at the
same tile. Reading ``ID`` (0x414C4E01) confirms the connection, and it reads
the same in all 16 copies.

The configuration is copied when a tile's first beat is accepted and
travels with the tile. A write that completes in the same core_clk cycle
as that beat, or later, takes effect from the next tile. You can therefore
change settings at any time without disturbing a tile in progress.

In steady state, with the source always valid, the edge set ready and the
sink ready, a tile takes 32,768 cycles and follows the previous one without
a gap. The first tile after reset adds two rows of line fill. A stalled
result sink or a missing edge set eventually stalls the pixel stream, and
no data is lost.

Edge binning
------------

The rasterizer sorts the design edges of each tile into the 256 bins of 32 x
32 pixels (bin ``(y >> 5) * 16 + (x >> 5)`` in pixels) and sends them as
72-bit beats, with the bin index in bits [71:64] and the edge record of the
Franeker-ALN specification, section Edge record, below it. The block pairs
each point only with the edges listed in the bin of its measured position.
You must therefore list an edge in every bin that meets the region within
the capture range plus the largest expected offset of the segment, and not
only in the bin that contains it. For example, with ``CAPTURE`` at its reset
value of 8 px and offsets of up to 8 px, an edge at x = 31 px must also go
into the bins of column 1, because its points can be measured as far out as
x = 47 px.

A bin holds at most four edges. A fifth record for the same bin is
dropped, counted in ``EDGES_DROPPED`` and flagged in the tile's result, so
allow for the extra listings of the margin when you thin a dense tile.
Records of one bin land in slots in arrival order, and when two edges are
equally near a point the earlier one is taken. The loader takes at most one
record every two cycles. ``n_edge_last`` ends a set, and a beat whose
record has the valid bit clear carries no edge, so a tile with no edges is
sent as one such beat.

Edge set N belongs to tile N, whichever arrives first. The rasterizer may
run one tile ahead of the pixel stream, so edge set N + 1 can be loaded
while tile N is extracted, and ``n_edge_ready`` stays low for edge set
N + 2 until a bank is free.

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

1. Stop the deskew block and the rasterizer, and restart both at the same
   tile.
2. After a core reset, write the configuration again.
3. Set ``CTRL.ENABLE``. This discards every edge set, complete or partial,
   that no started tile owns, and clears ``STATUS.FRAMING_HALT``.

Tiles and edge sets are then back in step. The ``TILE`` field continues
counting from its value before the error, because only a core reset
clears it. Without this restart, one extra pixel beat would pair every
later tile with the edges of the next tile.

Power
-----

The supply pins of the block are on M9. The block's grid has M1 and M2
rails, M5 and M6 straps, and M7, M8 and M9 straps, and you connect the chip
grid to it on M9. Static IR drop must be at most 3% on each rail. The drop
in the top grid and the drop inside the block add, so the 3% is shared
between them. The block's own drop is 1.30% (9.1 mV) at 85.4 mW of typical
workload power, fed over its 16 M9 pin shapes for each rail, so the top grid
may take 1.70%. The block's analysis assumes 2 mW for each of the ten
macros, and the figure is an estimate for that reason.

Hand-off views
--------------

==============  ===========================================================
View            Contents
==============  ===========================================================
GDS             Layout of the block, the macros left as black boxes
LEF abstract    Outline, pins and obstructions for the chip-top floorplan
Liberty         Timing models at SS and FF, with the reported core_clk
                insertion delay
Netlist         Gate-level netlist of the routed block
SPEF            Extracted parasitics of the block, one file for both
                corners, because the kit has one set of extraction rules
SDC             Block constraints for the functional and scan-shift modes
==============  ===========================================================

``make views`` builds every view from a checkout into ``build/aln/views/``.
The SDC of each mode is written from the final database with every port
budget already resolved to its reference register, so it reads in a plain
timer session without the sign-off command's helper. It carries no driving
cells, because the ones that the block's constraints set name the slow
library. Each Liberty view is written from the functional SDC in a session
that holds only its own corner, so the fast view carries the fast
clock-to-output and the clock port's driver is not counted into every arc.
The SRAM macros have only a typical timing view, which the block's timing
derates by 10%. Figures that rest on that view, including the macro paths
in the Liberty models, are estimates.

The models hold underated delays. Apply your own 5% on-chip variation
derate to the ``aln`` instance as to any other cell, as the check below
does. The core_clk insertion is carried as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the ``core_clk`` pin, which the timer
reports as internal clock latency and does not derate. The insertion that
you balance the neighbours' interface flops to is therefore the latency at
the pin plus the ``max_clock_tree_path`` value times 1.05.

Checking the views
~~~~~~~~~~~~~~~~~~

``make views`` ends with ``scripts/check_views.py``, which fails on any
mismatch. It compares the LEF abstract with the DEF and the GDS (die size,
pin names, layers and shapes, and the GDS labels), each model's pins with
the netlist's ports, and the insertion that each model carries with the
project's clock report of the final stage. Each mode's SDC must read in a
plain timer session without a warning.

It then times the block at SS and at FF in a top that holds one ``aln``
instance, once through the corner's model and once flat from the routed
netlist with its SPEF. Both runs use the same constraints, taken from the
sign-off limits: every input driven by ``BUFx4_ASAP7_75t_R``, the load of
each interface on its outputs, the port budgets on top of the neighbours'
clock latency (the midpoint of what the model carries), and the block's
derates and clock uncertainties. The worst setup and hold slack through
each port must agree within the following tolerance.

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
hold uncertainty, which every hold check at the top carries. The record of
the check (runs/views-check.rst) gives the worst disagreement at each
corner.
