Release 1.2
===========

Release 1.2 adds spare cells to the layout of release 1.1, so that a
functional fix found after the masks are made can change metal and vias
only. It keeps the RTL, the testbench and the locked cases of release 1.0,
and the layout method of release 1.1. The spare-cell plan is derived in
the floorplan document (Spare cells).

The release commit is 18d7455. It was built from a clean checkout of that
commit, beside the lock folder, with an empty build folder (a link to a
folder outside the checkout), by ``make signoff THREADS=8``: synthesis, the
flow to the GDS, the hand-off views and their check, the whole sign-off
command and the project's own checks. Then ``signoff run signoff/aln.toml
--release`` ran on the same build. The figures below come from those two
runs, except where a row names another build. The recorded figures in
``signoff.csv`` come from a clean build of 51abe82, which differs from
18d7455 in documents and that file only and gave the same final DEF.

Sign-off
--------

``make signoff`` took 26 minutes on 8 threads with a CI run beside
it for the first ten, and ended with the whole sign-off command and the
recorded figures met::

  PASS  equiv        6 of 6 items passed, 242 s
  PASS  slack        36 of 36 items passed, 294 s
  PASS  gatesim      24 of 24 items passed, 666 s
  PASS  drc          3 of 3 items passed, 719 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3986e+05 synth_cells=59464 die_area_um2=32742 core_area_um2=29350 cell_area_um2=10816 wire_length_um=4.6256e+05 power_mw=87.508 period_ns=1 setup_slack_ns=0.030803 hold_slack_ns=0.019072 timed_endpoints=58788 exceptions=14 excepted_endpoints=236 max_delays_ns=1
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/aln.toml --release`` then took 14 minutes
on the same build and ended the same way, with nothing open::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks without anything to judge are those of release 1.1. The
project's own checks then passed: the floorplan and spare check of the
placed and the final layout, the two failure demonstrations, the SLVT
share, the scan shift, the four-state reset check, the equivalence proof of
the final netlist, the clock report, the hold buffer classes, the port
nets, the join trial and the views check's spare demonstration. The views
check itself ran before the sign-off command::

  check: ok   utilization 60.8% of a 175.07 x 178.20 um core (aspect 1.02)
  check: ok   utilization 61.9% of a 175.07 x 178.20 um core (aspect 1.02)
  check: all passed
  spares-broken: every broken copy failed its own rule
  endpoints: PASS
  vt_share: SLVT 6.2% (limit 35%)
  scan_shift: PASS
  RESETX PASS
  clock_report: slow mean  272.7 ps, skew  28.4 ps, macros  257.7 to  262.7 ps
  clock_report: fast mean  168.1 ps, skew  23.3 ps, macros  159.6 to  164.7 ps
  hold_classes: 3080 hold buffers in 7_eco
  port_nets: 7_eco input  w_pix_data[72]           14.4 um to hold7719
  spares_broken: PASS, 3 broken copies failed as expected
  check_views: PASS

Slack by mode and corner, worst over all endpoints, in ps:

=====  ==========  ==========  ==========  ==========  ==========  ==========
Mode   Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +30.8       +155.4      +223.4      +43.2       +29.0       +19.1
scan   +740.1      +830.0      +879.4      +43.2       +29.0       +19.1
=====  ==========  ==========  ==========  ==========  ==========  ==========

Spare groups
------------

.. image:: spares.png

The picture is drawn by ``scripts/spare_picture.py`` (``make
spare-picture``) from the final DEF and the spare list of this build. Blue
groups are on the 25 um grid, orange ones are added among the control
logic and green ones where a site was over 25 um from a group centre.

==================  =====  ================================================
Cell                Count  Role
==================  =====  ================================================
``SDFHx1`` RVT      114    ``flop_0``, ``flop_1``
``INVx2`` LVT       114    ``inv_0``, ``inv_1``
``BUFx2`` LVT       57     ``buf_0``
``BUFx4`` LVT       57     ``buf4_0``
``NAND2x1`` LVT     114    ``nand_0``, ``nand_1``
``NOR2x1`` LVT      114    ``nor_0``, ``nor_1``
``AOI21x1`` LVT     57     ``aoi21_0``
``OAI21x1`` LVT     57     ``oai21_0``
``AOI22x1`` LVT     57     ``aoi22_0``
``OAI22x1`` LVT     57     ``oai22_0``
``XOR2x2`` LVT      57     ``xor_0``
``TIELOx1`` LVT     57     ``tielo``
``TIEHIx1`` LVT     57     ``tiehi``
Total               969    57 groups: 45 on the grid, 9 among the control
                           logic, 3 for reach
==================  =====  ================================================

The spares take 122.2 um2, 1.42% of the 68,337 placed cells and 1.13% of
the cell area. The floorplan check of the final layout reads::

  check: ok   57 listed spare groups with exactly their cells, 969 cells at their listed sites and orientations, FIRM
  check: ok   2052 spare inputs on their own group's TIELO
  check: ok   912 spare outputs open, the TIELO outputs aside
  check: ok   every site within 30.0 um of one of 57 complete spare groups, worst 27.43 um at (177.20, 2.29) (1302 rows, sites sampled every 0.97 um)
  check: ok   969 spare cells, 1.42% of 68337 placed cells (range 1.0% to 2.0%), 122.17 um2, 1.13% of their area

The worst site is the south-east corner of the core. ``make
check-spares-broken`` made the check fail on each of its five broken
copies of the placed design (a spare NAND deleted, a functional input on a
spare output, a functional input on a spare tie net, group 31 deleted, and
group 24 deleted from layout and list, which left sites 31.3 um from the
nearest group). ``make endpoints-broken`` made the placement's endpoint
check stop on ``u_cfg_port.ack_q`` with its clock moved onto a spare tie.
``make views-spares-broken`` made the views check fail on a list without a
cell, a list with a moved cell and a netlist with a loaded spare output.
The share rule was seen to fail only by hand, with a copy of the settings
whose range was 2% to 3%, and that demonstration is not committed.

Joining a spare flip-flop
-------------------------

``make spare-join`` joins ``flop_0`` of five groups to the nearest
``core_clk`` leaf and in place of one scan link of that leaf, in memory,
and times the change on placement estimates:

=====  =======  ============  ============  ==========  ==========  =========
Group  Kind     Leaf change   Leaf change   Hold FF     Hold FF     Longest
                SS, max       FF, max       into spare  out of      new wire
                                                        spare
=====  =======  ============  ============  ==========  ==========  =========
45     control  +0.58 ps      +0.40 ps      21.0 ps     16.5 ps     1.5 um
48     control  +0.29 ps      +0.18 ps      26.7 ps     16.1 ps     0.8 um
50     control  +0.40 ps      +0.23 ps      46.6 ps     18.1 ps     2.1 um
53     control  +0.46 ps      +0.33 ps      31.4 ps     18.2 ps     2.4 um
24     grid     +0.28 ps      +0.17 ps      36.5 ps     16.7 ps     1.7 um
=====  =======  ============  ============  ==========  ==========  =========

The skew over all register clock pins did not change in any trial (20.89 ps
at SS on estimates), and setup on the new links kept at least 775.3 ps at
SS. The link out of the spare keeps less hold than the 19 ps scan margin
of the ECO, because the spare stands next to the capture flip-flop. With
LVT spare flip-flops, on the layout of 49c3c90, the same link kept only 9.9
to 11.3 ps, which is why the spare flip-flops are RVT.

1.1 against 1.2
---------------

=====================================  ====================  ====================
Figure                                 1.1 (4d16787)         1.2 (18d7455)
=====================================  ====================  ====================
Setup at SS, func (sign-off)           +25.0 ps              +30.8 ps
Setup at SS, scan                      +767.7 ps             +740.1 ps
Setup at TT and FF, func               +156.6, +222.2 ps     +155.4, +223.4 ps
Hold at FF, func and scan              +18.3 ps              +19.1 ps
Hold at TT, func and scan              +29.1 ps              +29.0 ps
Hold at SS, func and scan              +46.8 ps              +43.2 ps
Hold buffers (own)                     2,931                 3,080
Spare cells (own)                      0                     969 (57 groups)
Cells without taps, fill, decap (own)  66,931                68,337
Cell area (sign-off)                   10,689 um2            10,816 um2
Utilization after placement (own)      60.4%                 60.8%
Utilization of the final layout (own)  61.5%                 61.9%
Wire length (sign-off)                 459 mm                463 mm
Power, typical, workload (estimate)    87.3 mW               87.5 mW
IR drop VDD, VSS (estimate)            1.31%, 1.31%          1.31%, 1.22%
SLVT share (own)                       6.6% (4,404)          6.2% (4,249)
core_clk insertion SS, FF (own)        267.8, 168.5 ps       286.1, 180.0 ps
core_clk skew SS, FF (own)             26.8, 22.2 ps         28.4, 23.3 ps
Insertion carried by the models        268.0, 168.7 ps       286.4, 180.2 ps
Port register skew at SS               12.1 ps               10.4 ps
FIGURE tile_cycles                     32,864                32,864
Views check, worst gap SS, FF          -20.2, -10.0 ps       -18.0, -11.0 ps
Views check, worst optimistic gap      +0.3 ps               +0.3 ps
Longest input port net (own)           17.1 um               14.4 um
Longest output port net (own)          25.3 um               12.8 um
Scan links inside one leaf             13,465                13,470
DRC, LVS, routing                      0, clean, 0           0, clean, 0
=====================================  ====================  ====================

The frozen die (179.39 x 182.52 um), the port budgets, the scan shift
through all 16 chains and the four-state reset check are unchanged and
met. The spares add 127 um2 of cell area with their share of the repair,
and 0.2 mW of power, of which the spares' own leakage is part; this record
does not split it further. The tree builder made one more level on the new
placement (8 against 7), which adds 18.3 ps of insertion at SS, inside the
350 ps limit. The hold buffers rose by 149, mostly on register-to-register
D pins (445 to 666) with the changed placement.

Runs on the way
---------------

==========================  =======  =========  ========  ========  =================================
Run                         Commit   Setup SS   Hold FF   Hold      Result
                                     sign-off   sign-off  buffers
==========================  =======  =========  ========  ========  =================================
56 groups, LVT flops        49c3c90  +24.2 ps   +19.0 ps  2,691     whole sign-off PASS
57 groups, LVT flops        da98ea7  +22.7 ps   +18.3 ps  n/a       slack only; the run before the
                                                                    chain-end fix lost 15 of them
57 groups, RVT flops        f4c4d17  +23.4 ps   +19.1 ps  3,062     slack only; scan outputs 87 um
                                                                    from their buffers
scan-out buffers at pins    0c6872d  +30.8 ps   +19.1 ps  3,080     released as 18d7455
==========================  =======  =========  ========  ========  =================================

The first layout with spares (49c3c90) passed the whole sign-off command,
the equivalence proof of the final netlist with the spares in it (they
have no connected output and no clock) and the gate-level bench. A group for result
formatting was then added, and that placement's setup repair removed 452
buffers, among them 15 of the 16 chain-end buffers, so the chain order
after the tree stopped. The chain-end buffers are now ``dont_touch``,
which in turn kept ``buffer_ports`` off the scan outputs and left them up
to 87.3 um from their pins, until the chain-end buffers were moved to their
pins. The join trial on 49c3c90 showed the LVT spare flip-flops' short
clock-to-output, and they became RVT. The hold-class script stopped once on
a ``CKINVDCx20`` repeater on a scan link, which it now follows.

Not run
-------

No metal fix was made with the spares: the join trial reconnects pins in
memory, times on placement estimates and routes nothing. The spare list was
compared with the final netlist and DEF, not with the GDS. The effect of
the extra tree level on the chip top's balance was not estimated beyond
the insertion that the views carry.
