Release 1.6: the derivative aln_wide
====================================

Release 1.6 adds ``aln_wide``, the 1.0 GHz block from the unchanged RTL in
an outline at most 160 um tall and at most 1.3:1, beside ``aln`` and
``aln_1g2``. This record gives the runs that decided its floorplan, failed
ones too. Slack figures of the flow are its own report at the end of the
stage (setup at SS, hold at FF, functional mode), on OpenROAD's extraction
after routing. Group tables come from ``scripts/setup_groups.tcl`` and the
named paths from ``scripts/named_paths.tcl``; at placement and on the
global-route database both estimate wires from the placement.
``scripts/placement_map.py`` gives the area by unit in each region of the
ring arrangement and the density in 10 um bins.

=====  =======  ==================================================================
Run    Commit   Change
=====  =======  ==================================================================
w0     15b857e  outline of 573 rows of 3,734 sites, ring arrangement, 40 um
                pairing channel, 48 um lane channel
w1     85a81c0  the MX line buffers moved onto the M4 tracks
w2     0b77c99  the compactor's output side placed west of CAND0 (its DEF equals
                that of 09e70d4, whose slice list has the check's eight fields)
=====  =======  ==================================================================

First placement (w0)
--------------------

The first placement met the clock by 29.2 ps with ideal clocks, against
21.8 ps for ``aln`` in its own outline. The placer's density target of
0.50 spread the cells evenly: no region of the ring arrangement is fuller
than 54%, and no 10 um bin fuller than 63%. The part under and between
the edge banks, which the plan feared at more than 100% with a 30 um
channel, holds the loader, the pairing unit and the refit engine at 47% to
52%::

   region                      free um2 cells um2  density  largest units
   lane channel                    3826      2058    53.8%  u_extractor 1901, top 56, u_tile_control 24
   north of the columns            2963      1408    47.5%  u_extractor 690, u_compactor 653, top 29
   south of the columns             621       303    48.8%  u_extractor 166, u_match_refit.u_refit 117, spares 9
   compactor, beside EB0           1431       676    47.2%  u_compactor 330, u_extractor 195, u_match_refit.u_refit 75
   compactor, beside CAND0         1869       909    48.6%  u_match_refit.u_refit 820, u_extractor 25, top 22
   pairing channel                 3099      1599    51.6%  u_edge_loader 1103, u_match_refit.u_pair_unit 238, top 220
   refit channel                   1569       806    51.4%  u_match_refit.u_pair_unit 467, u_edge_loader 91, u_match_refit 70
   behind CAND1                     633       295    46.7%  u_match_refit.u_pair_unit 235, u_match_refit 14, top 11
   south strip, west               2343      1125    48.0%  u_match_refit.u_refit 460, u_extractor 402, u_regs 151
   south strip, east               2732      1325    48.5%  u_match_refit.u_pair_unit 1001, u_match_refit.u_refit 204, u_match_refit 45

The placed cells take 10,502 um2: the extractor 3,460, the pairing unit
1,950, the refit engine 1,617, the loader 1,199 and the compactor 1,047.
The east logic (loader, pairing unit, refit engine and loop, 4,898 um2)
is a fifth more than the plan's 4,000 um2, and the placer moved 820 um2 of
the refit engine west of CAND0 and 1,001 um2 of the pairing unit into the
south strip, which the plan allows for the solver. The density map of w0,
north at the top, in tenths, with ``M`` for a bank::

   2444543441MMM2450MMMM
   4454455442MMM5554MMMM
   4444445443MMM4653MMMM
   3455444442MMM4643MMMM
   M545552452MMM5643MMMM
   M654443543MMM4543MMMM
   0545532441MMM5543MMMM
   M544453431MMM5543MMMM
   M644443442MM04653MMMM
   06455325543005553M133
   M5445625444MM5653M242
   M6544424454MM4553M254
   16554335544MM4543M254
   555554454443345443355
   444444545555444455444
   444554445444444444443

No region or bin called for a wider pairing channel, so it stays at 40 um
(40.028 um as built, between EB0 at x 130.504 um and EB1 at 170.532 um).
The base's channel of 30 um would have taken 10 um from the pairing
channel, whose 51.6% was the highest of the east regions.

The route of w0 stopped in detailed routing on the line buffers of the
second column::

   [ERROR DRT-0073] No access point for u_lb_ram5.u_macro/rdata_out[0] (fakeregfile_64x64).
   620 pins have none (fakeregfile_64x64/raddr_in[0] FS: 3, ...

A bank mirrored in y (MX, written FS) has its pins at the macro's height
less their offset from its south edge. The height, 28.000 um, is 0.016 um
past a multiple of the 0.048 um M4 pitch, so the pins of the three MX banks
lay 8 nm off the tracks. The macro script now measures the first M4 pin's
distance from a track and moves such a bank up onto the next one. Moved
down instead, LB3 ended 1 nm inside a core M6 strap, whose sliver got no
via to the line-buffer straps (``PDN-0110``), which the grid script stops
on. The floorplan check, which counts pins off the tracks, fails the w0
floorplan on the same banks.

Full runs (w1, w2)
------------------

Run w1 took the track fix through the whole flow. Its placement is that
of w0 within a few um2 a region. The first global route left 63 gcell
edges above the capacity reserved by the layer adjustments (``GRT-9010``,
all with free tracks, so no overflow), and 53 after repair. Of the 45
edges in the congestion report, 41 lie between x 140 and 160 um and
y 70 and 100 um, where the pairing channel meets the refit channel
between the edge banks' south edges and the candidate banks' north edges.
The refit engine sat west of CAND0 and much of the pairing unit in the
south strip, so the loop's wires between them and the banks crossed that
mouth. The ECO ended at +40.7 ps setup at SS and +19.0 ps hold at FF.
A repeat of w1 at 4 threads gave the same placement slack, global-route
slack and congestion counts. The congestion report's edges of w1 by
10 um bin (lower left corner of the bin, in um), against w2's::

   bin (x, y)    w1 edges   w2 edges
   140, 80         14          -
   140, 90          4          -
   140, 130         1          -
   150, 70          4          -
   150, 80         15          -
   150, 90          3          1
   150, 100         4          1

Run w2 places the compactor's output side by script, as the plan's W4
asks: the queue head (``out_entry_q``, 31 registers) and the classified
record (``class_record_q``, 34) stand in rows just west of CAND0's
keep-out, at the height of the candidate write data, filled westward in
bit order. The placer then took the whole compactor south to them, beside
CAND0 and into the south strip, where w0 had the refit engine, and moved
the pairing unit into the pairing channel and the loader north of the
line-buffer columns::

   region                      free um2 cells um2  density  largest units
   lane channel                    3826      2039    53.3%  u_extractor 1856, top 53, u_tile_control 29
   north of the columns            2963      1412    47.6%  u_edge_loader 843, u_extractor 235, top 185
   compactor, beside CAND0         1869       929    49.7%  u_compactor 520, u_regs 150, u_extractor 59
   pairing channel                 3099      1609    51.9%  u_match_refit.u_pair_unit 1280, u_edge_loader 225, top 62
   refit channel                   1569       794    50.6%  u_match_refit.u_pair_unit 538, u_match_refit.u_refit 130, u_match_refit 41
   south strip, west               2343      1109    47.3%  u_extractor 616, u_compactor 441, top 30
   south strip, east               2732      1335    48.9%  u_match_refit.u_refit 1273, top 39, taps 10

Its global route left 2 gcell edges above the reserved capacity (2 after
repair), as few as ``aln`` (3 and 2), and the ECO ended at +30.4 ps setup
and +19.1 ps hold.

==========================  ================  ================  ================  ===========
Figure                      aln (1.5.1)       w1                w2                Source
==========================  ================  ================  ================  ===========
Placement, setup (ideal)    +21.8 ps          +24.0 ps          +20.9 ps          3_place.log
Global route, setup / hold  +35.6 / +20.0 ps  +32.8 / +20.0 ps  +30.8 / +20.0 ps  5_route.log
Edges above reserve         3, 2              63, 53            2, 2              5_route.log
ECO, setup SS               +41.7 ps          +40.7 ps          +30.4 ps          7_eco.log
ECO, hold FF                +19.3 ps          +19.0 ps          +19.1 ps          7_eco.log
Placed cells                63,901            64,199            64,115            3_place.log
==========================  ================  ================  ================  ===========

The worst setup path of w2 after the ECO is the pairing multiplier of
comparator 3, the path that limits ``aln`` too, here with its capture
flop's clock 44 ps earlier than the launch::

   u_match_refit.u_pair_unit.g_compare[3].u_compare.normal_x_for_dy_q[1] -> ...nx_dy_q[21]   +30.4 ps

Paths that the distances lengthen
---------------------------------

The plan names three paths that the new outline lengthens: the compactor's
queue head to the candidate write data (W4), the pixel beat to the far
lanes, and the bin word to the comparators. ``scripts/named_paths.tcl``
gives the worst path of each group:

======================================  ========  ========  ========  ========  ========
Group (setup at SS)                     aln,      w1,       w1,       w2,       w2,
                                        place     place     global    place     global
                                                            route               route
======================================  ========  ========  ========  ========  ========
Queue head to classified record         118.8     87.9      153.5     146.9     137.5
Classified record to candidate write    204.0     259.2     249.5     176.9     170.2
Candidate write to the banks            597.4     662.2     513.8     602.7     523.7
Pixel beat to the extractor             787.8     782.2     678.3     754.6     712.4
Extractor pixels to lanes 0 to 3        802.6     768.0     761.3     805.9     747.5
Extractor pixels to lanes 4 to 7        803.6     770.9     744.9     776.3     756.0
Bin word to the comparators             159.5     146.0     106.9     136.5     128.5
======================================  ========  ========  ========  ========  ========

Slack in ps. No group comes within 100 ps of the clock, so none called
for a floorplan change, and the RTL is unchanged. The compactor-to-candidate
paths are the queue head ``out_entry_q[30]`` to ``class_primary_q``
(through the region flags), ``class_primary_q`` to ``cand_addr_q[7]``, and
``cand_wdata_q``, ``cand_addr_q`` and ``cand_we_q`` of the loop into the
banks. The pixel beat reaches the extractor's ``read_pixels_q`` and from
there the lanes, none of them near the clock. The setup endpoints by unit
of w2 at placement::

   group                             worst_ps  endpoints under 0 / 42 / 83 / 167 ps
   ports                                 64.4  0 / 0 / 1 / 3   n_edge_ready
   u_compactor                          123.6  0 / 0 / 0 / 9   u_compactor.stall_q$_SDFF_PP0_/D
   u_edge_loader                        108.6  0 / 0 / 0 / 960   u_edge_loader.count_q[0][521]$_SDFFE_PP0P_/D
   u_extractor                          151.5  0 / 0 / 0 / 1   u_extractor.right_diff_q[9]$_DFF_P_/D
   u_extractor.g_lane                    42.6  0 / 0 / 27 / 154   u_extractor.g_lane[2].u_lane.weight_product_q[12]$_DFF_P_/D
   u_match_refit.u_pair_unit             20.9  0 / 17 / 94 / 381   u_match_refit.u_pair_unit.g_compare[1].u_compare.match_q$_DFF_P_/D
   u_match_refit.u_refit                 43.9  0 / 0 / 25 / 205   u_match_refit.u_refit.wxx8_q[30]$_DFF_P_/D
   u_match_refit.u_refit.u_solver        32.0  0 / 4 / 9 / 155   u_match_refit.u_refit.u_solver.move_product_q[20]$_DFFE_PP_/D
   u_regs                                88.6  0 / 0 / 0 / 69   u_regs.points_dropped_count_q[7]$_SDFF_PP0_/D
   u_tile_control                       141.2  0 / 0 / 0 / 37   u_tile_control.tiles_in_block_q[2]$_SDFFE_PP0P_/D
