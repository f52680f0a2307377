Release 1.1
===========

Release 1.1 keeps the RTL, the testbench and the locked cases of release
1.0 and changes only the layout and the scripts that build it. Release 1.0
placed 13,516 hold buffers in 77,510 cells, most of them on scan links
stitched before the clock tree existed and on macro inputs. Release 1.1
places 2,931 in 66,931 cells, with more setup slack at SS and more hold
slack at FF than 1.0. Hold at TT and SS is lower than in 1.0 and well
above zero.

The release commit is 4d16787. It was built from a clean checkout of that
commit, beside the lock folder, with an empty build folder (a link to a
folder outside the checkout), by ``make signoff THREADS=8``: synthesis, the
flow to the GDS, the hand-off views and their check, the whole sign-off
command and the project's own checks. Then ``signoff run signoff/aln.toml
--release`` ran on the same build. The figures below come from those two
runs, except where a row names another build.

Sign-off
--------

``make signoff`` took 25 minutes on 8 threads with a CI run beside it, and
ended with the whole sign-off command and the recorded figures met::

  PASS  equiv        6 of 6 items passed, 167 s
  PASS  slack        36 of 36 items passed, 287 s
  PASS  gatesim      24 of 24 items passed, 730 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3986e+05 synth_cells=59464 die_area_um2=32742 core_area_um2=29350 cell_area_um2=10689 wire_length_um=4.5912e+05 power_mw=87.284 period_ns=1 setup_slack_ns=0.025016 hold_slack_ns=0.018327 timed_endpoints=58788 exceptions=14 excepted_endpoints=236 max_delays_ns=1
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/aln.toml --release`` then took 17 minutes on the
same build and ended the same way, with nothing open::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks without anything to judge are those of release 1.0 (no
ECO configuration, no antenna rules in the kit, no committed views, a flat
block, no project-specific fault). The project's own checks then passed:
the floorplan check on the placed and on the final layout, the SLVT share,
the scan shift, the four-state reset check, the equivalence proof of the
final netlist (equivalent, register by register), the clock report, the
hold buffer classes and the port nets::

  check: ok   16 chains, 14081 flops, stitched in order
  check: all passed
  vt_share: SLVT 6.6% (limit 35%)
  scan_shift: PASS
  RESETX PASS
  clock_report: slow mean  257.2 ps, skew  26.8 ps, macros  243.5 to  256.9 ps
  clock_report: fast mean  158.2 ps, skew  22.2 ps, macros  148.9 to  165.2 ps
  hold_classes: 2931 hold buffers in 7_eco
  port_nets: 7_eco input  w_pix_data[36]           17.1 um to hold7354

Slack by mode and corner, worst over all endpoints, in ps:

=====  ==========  ==========  ==========  ==========
Mode   Setup SS    Hold SS     Hold TT     Hold FF
=====  ==========  ==========  ==========  ==========
func   +25.0       +46.8       +29.1       +18.3
scan   +767.7      +46.8       +29.1       +18.3
=====  ==========  ==========  ==========  ==========

Changes
-------

Each change has its own commit and trial row in ``runs.rst``:

* The chains are restitched once the clock tree is built, along the leaves
  of the tree (08a5773, fixed in 6308e40). 13,465 of the 14,065 links now
  lie inside one leaf, against 8,752 in 1.0.
* Every LVT or SLVT flip-flop whose pins keep over 60 ps of setup slack at
  SS takes the RVT cell (d02abd6), and hold repair may use the ``HB*xp67``
  delay cells.
* Each hold repair pass repairs only the ends under its margin (9726115),
  through the router's hook. The router otherwise pads every end that
  meets the margin narrowly.
* The input buffers stand at their pins, and ``scan_en`` gets one
  (861de67).
* The ECO and the hand-off SPEF use OpenROAD's extraction, as sign-off does
  (52719a5), and the ECO repairs the slew of its own hold cells (13869db).

The margins are those of 1.0 except on the scan inputs: 25 ps after the
tree and at global routing and 20 ps in the ECO for every other end, 20 ps
and 19 ps for the scan inputs.

Hold buffers by class
---------------------

``make hold-classes`` on the final layout. Release 1.0 is the build of
``hold-classes``, on the router's own extraction. Release 1.1 reads the
hand-off SPEF.

=============================  ===============  ===============  =======================
Class                          1.0 buffers      1.1 buffers      1.1 links, FF skew
                               (endpoints)      (endpoints)      median / 95% / max
=============================  ===============  ===============  =======================
Scan link, one leaf            4,315 (4,302)    764 (764)        13,465, 0.0 / 0.3 / 2.3
Scan link, leaves of one gate  3,085 (2,868)    39 (39)          570, 0.4 / 5.1 / 11.5
Scan link, across gates        1,384 (743)      0                30, 1.1 / 10.1 / 12.7
Scan-in port                   36 (14)          18 (10)
D pins from ports              524 (181)        306 (179)
D pins between registers       896 (790)        445 (444)
Macro pins                     3,264 (985)      1,359 (888)
Output ports                   12 (12)          0
Total                          13,516           2,931
=============================  ===============  ===============  =======================

In 1.0 there were 8,752 one-leaf links, 4,408 between leaves of one gate
and 905 across gates, with FF skew up to 2.9, 11.9 and 11.8 ps. In 1.1 a
buffer still stands on 764 one-leaf links, and each of them has one cell.
Of all the scan-input buffers, 637 follow an RVT launch flop and 166 an LVT
or SLVT one that kept its Vt for setup slack.

1.0 against 1.1
---------------

=====================================  ====================  ====================
Figure                                 1.0 (ed65642)         1.1 (4d16787)
=====================================  ====================  ====================
Setup at SS, func (sign-off)           +19.7 ps              +25.0 ps
Setup at SS, scan                      +772.3 ps             +767.7 ps
Setup at TT and FF, func               +149.7, +214.5 ps     +156.6, +222.2 ps
Hold at FF, func and scan              +17.8 ps              +18.3 ps
Hold at TT, func and scan              +33.5 ps              +29.1 ps
Hold at SS, func and scan              +48.7 ps              +46.8 ps
Hold buffers (own)                     13,516                2,931
Cells without taps, fill, decap (own)  77,510                66,931
Cell area (sign-off)                   11,535 um2            10,689 um2
Hold buffer area (own)                 1,055.7 um2           207.8 um2
Utilization after placement (own)      60.3%                 60.4%
Utilization of the final layout (own)  64.3%                 61.5%
Wire length (sign-off)                 451 mm                459 mm
Power, typical, workload (estimate)    88.4 mW               87.3 mW
IR drop VDD, VSS (estimate)            1.31%, 1.22%          1.31%, 1.31%
SLVT share (own)                       5.0% (3,841)          6.6% (4,404)
core_clk insertion SS, FF (own)        275.5, 174.3 ps       267.8, 168.5 ps
core_clk skew SS, FF (own)             30.5, 25.2 ps         26.8, 22.2 ps
Insertion carried by the models        275.8, 174.4 ps       268.0, 168.7 ps
Port register skew at SS               9.3 ps                12.1 ps
FIGURE tile_cycles                     32,864                32,864
Views check, worst gap SS, FF          -20.1, -10.5 ps       -20.2, -10.0 ps
Views check, worst optimistic gap      +1.0 ps               +0.3 ps
Longest input port net (own)           79.4 um (scan_en)     17.1 um
DRC, LVS, routing                      0, clean, 0           0, clean, 0
=====================================  ====================  ====================

The utilization of the final layout for 1.0 and the hold buffer area were
measured with the scripts of 1.1 on a rebuild of 9f31f6a, which is ed65642
with documents only and gave the same final DEF as the 1.0 release run. The worst setup path moved from the edge-record input to
``u_extractor.grp_point_q[2]`` into ``u_compactor.stall_q``, and the worst
hold path at FF is ``u_extractor.lb_waddr_q[4]`` into the write address of
line buffer 0. Power falls by 1.1 mW with the 10,585 fewer buffers and the
RVT flip-flops. The SLVT share rises from 5.0% to 6.6%, as the repairs
chose, and this record does not trace which paths took the cells.

Chains and ports
----------------

The chains are 934 or 935 flip-flops long (core_clk) and 61 (cfg_clk), as
in 1.0. Ordering by the tree lengthens the links, counted as the distance
from each flip-flop to the next, from 34.1 mm in this build's placement
stitch (the order that 1.0 kept) to 41.9 mm. 7,074 links see a capture clock later
than the launch clock at FF on the placed tree, by at most 5.9 ps.

Every input's buffer stands at its pin except where a macro occupies the
edge. The 82 pixel inputs are 10 to 17 um from their buffers or from the
delay cell that hold repair put before them, because the line buffers
stand against the west edge, and ``n_edge_valid`` and ``n_edge_last`` are
11 to 12 um away, where the top rows were full at the pins. In 1.0
``scan_en`` and ``e_res_ready`` were 79.4 and 71.2 um from their first cell.

Runs that failed on the way
---------------------------

The first whole sign-off run of the change, on a clean checkout of
52719a5, failed three checks:

* ``electrical``: three ``HB1xp67`` cells that the ECO put on bin-bank
  write-data nets, which reach both banks, had up to 354 ps of slew at SS
  against 320 ps. The ECO now repairs slew after its hold repair.
* ``equiv`` and ``gatesim``: the workload failed on the final netlist. The
  equivalence checker named ``u_solver._05207_``, an inverter whose input
  the restitch had moved onto the end of chain 14, because the placement's
  setup repair had shared the old path to the scan-out buffer with the
  solver. The restitch now joins each chain end to its scan-out buffer
  directly, and ``make own-checks`` proves the final netlist equal to the
  RTL.

Sign-off's own extraction was also found to read hold at FF worse than the
router's, by 3.8 ps at the median macro pin and 7.3 ps at the worst, which
had left hold at +15.4 ps (861de67, slack and electrical checks only).

Not run
-------

The trials were judged by the flow's own figures and the hold buffer count,
and only 861de67 and 52719a5 were timed by the sign-off command before the
release candidate. The top-level effect of the new chain order on test
time and pattern count was not estimated, and the scan chains were checked
by the shift simulation only.
