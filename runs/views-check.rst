Hand-off views check
====================

The hand-off views were built by ``make views THREADS=3`` from the routed
database of commit 2157c45 (the build that the signoff-pass layout came
from, before the compactor change), with the views script and check of
commit 945c6ff. Each mode's SDC took about 12 s to write and each corner's
Liberty model and the LEF about 15 s. The check took about 7 minutes, most
of it in the two flat timing sessions.

Before this change the views were written from the block's SDC with the
``set_driving_cell`` lines filtered out, which still sourced the sign-off
command's helper, and the netlist's own SDC was handed off, which carries
driving cells that name the slow library. Nothing compared the views with
the layout or with the flat block.

Good run
--------

All views agree. The carried core_clk insertion is the latency at the
model's pin plus the ``max_clock_tree_path`` arc times the 1.05 late
derate.

::

  check_views: die: LEF 179.388 x 182.520 um, DEF 179.388 x 182.520 um
  check_views: pins: 338 in the LEF on M4, M5, M9, 0 differ from the DEF
  check_views: pins: 368 pin shapes and 338 labels in the GDS, 0 LEF shapes unmatched, 0 labels misplaced
  check_views: slow: 336 model pins against 336 netlist ports, 0 differ
  check_views: func: aln_func.sdc read in a plain timer session, 2 clocks, 0 warnings
  check_views: scan: aln_scan.sdc read in a plain timer session, 2 clocks, 0 warnings
  check_views: slow: core_clk insertion carried 268.9 ps (Liberty 245.0 ps at an ideal edge, derated 1.05), clock report 268.6 ps, gap +0.3 ps
  check_views: slow: n_edge_* hold  worst gap  -16.0 ps at n_edge_data[65] (flat 132.0, model 116.0)
  check_views: slow: s_cfg_*  hold  worst gap   +8.5 ps at s_cfg_rdata[2] (flat 130.0, model 138.6)
  check_views: slow: w_pix_*  setup worst gap  -21.0 ps at w_pix_ready (flat 193.0, model 172.0)
  check_views: fast: core_clk insertion carried 168.8 ps (Liberty 155.6 ps at an ideal edge, derated 1.05), clock report 168.6 ps, gap +0.2 ps
  check_views: fast: n_edge_* hold  worst gap   -8.2 ps at n_edge_data[65] (flat 54.9, model 46.7)
  check_views: fast: s_cfg_*  hold  worst gap   +4.6 ps at s_cfg_rdata[2] (flat 55.9, model 60.5)
  check_views: fast: w_pix_*  setup worst gap  -11.1 ps at w_pix_ready (flat 386.9, model 375.7)
  check_views: PASS

The worst model-against-flat gap at each corner, with a negative gap
meaning that the model reads worse:

======  ================================  =================================  =============
Corner  Worst pessimistic gap             Worst optimistic gap               Insertion gap
======  ================================  =================================  =============
SS      -21.0 ps (``w_pix_ready`` setup)  +8.5 ps (``s_cfg_rdata[2]`` hold)  +0.3 ps
FF      -11.1 ps (``w_pix_ready`` setup)  +4.6 ps (``s_cfg_rdata[2]`` hold)  +0.2 ps
======  ================================  =================================  =============

Both stay inside the 30 ps and 10 ps bounds of the integration notes.
The optimistic gap of the register-port outputs is the one to watch, at
85% of its bound at SS.

Bad inputs
----------

A LEF with ``w_pix_data[40]`` moved up by 0.864 um (four M4 tracks) and an
SS model written from the functional SDC without ``set_propagated_clock``
were given to the check together (``--lef`` and ``--liberty slow=``, at SS
only). It failed with 565 mismatches and exit code 1::

  check_views: FAIL, pin w_pix_data[40]: LEF [('M4', (0.0, 83.76, 0.084, 83.784))] against DEF [('M4', (0.0, 82.896, 0.084, 82.92))]
  check_views: FAIL, w_pix_data[40] M4 (0.0, 83.76, 0.084, 83.784)
  check_views: FAIL, label w_pix_data[40] at (0.042, 82.908) on M4 lies outside its LEF pin
  check_views: FAIL, slow: the model carries no core_clk insertion (no clock tree path)
  check_views: FAIL, slow: e_res_data[0] setup slack flat 107.2 ps, model 355.9 ps
  check_views: slow: w_pix_*  hold  worst gap +255.3 ps at w_pix_data[22] (flat -111.9, model 143.4)
  check_views: FAIL, 565 mismatches

The ideal-clock model has zero clock-tree arcs and leaves the tree's
latency out of every clock-to-output arc, so it reads about 250 ps better
than the flat block.

Port nets without parasitics
----------------------------

Run q3 is a clean build of commit fbf030c (the hold change of fe38c71
included, the same layout as q2), with ``make gds views THREADS=8``. Its
views check failed on four ports, all with the model reading hold better
than the flat block::

  check_views: FAIL, slow: e_res_data[55] hold slack flat 174.2 ps, model 185.0 ps
  check_views: FAIL, slow: e_res_data[56] hold slack flat 168.6 ps, model 178.7 ps
  check_views: FAIL, slow: e_res_ready hold slack flat 68.6 ps, model 94.5 ps
  check_views: FAIL, fast: e_res_ready hold slack flat 32.5 ps, model 46.0 ps

The fault was in the check's flat reference, not in the model. The flat
block was linked under a one-instance top and its SPEF read with
``-path u_aln``. Under an instance path the port nets took no parasitics
(``report_net e_res_ready`` gave a wire capacitance of 0.000 fF, against
9.85 fF in the SPEF), so the top's driving cell saw 0.5 fF and switched in
0.9 ps. The model's ``e_res_ready`` pin carries the whole 10.5 fF, so its
driving cell took 19.1 ps. The input buffer of ``e_res_ready`` was placed 63 um west and 9 um south
of its pin (at 116.6, 26.2 um), near its loads, which makes this net the
longest port net, and the gap the largest.

The flat block is now linked as its own top, with the same top constraints,
and its SPEF read plainly. The check also lists every driver without
parasitics and fails when one of them has a load. The 197 drivers left
unannotated in the block are unused outputs (adder carries and spare macro
read bits), which have no wire.

=======  ======================================  =====================================
Corner   Worst gap before (instance path)         Worst gap after (block as top)
=======  ======================================  =====================================
SS       +25.8 ps (``e_res_ready`` hold, FAIL)    -20.1 ps (``n_edge_data[64]`` hold)
FF       +13.5 ps (``e_res_ready`` hold, FAIL)    -10.5 ps (``n_edge_data[64]`` hold)
=======  ======================================  =====================================

After the change the worst optimistic gap is +1.0 ps (``e_res_ready`` hold
at FF) and the check passes::

  check_views: slow: flat parasitics: 197 unannotated drivers (197 without a load), 0 partly annotated
  check_views: slow: core_clk insertion carried 275.8 ps (Liberty 251.1 ps at an ideal edge, derated 1.05), clock report 275.5 ps, gap +0.3 ps
  check_views: fast: core_clk insertion carried 174.4 ps (Liberty 160.8 ps at an ideal edge, derated 1.05), clock report 174.3 ps, gap +0.1 ps
  check_views: PASS

The new test was given a SPEF with the ``*D_NET`` of ``e_res_ready``
removed. It failed at both corners, and the slack gaps of the old fault
came back::

  check_views: slow: no parasitics on the loaded net of e_res_ready
  check_views: FAIL, slow: 1 loaded drivers of the flat block lack parasitics
  check_views: FAIL, slow: e_res_ready hold slack flat 67.0 ps, model 94.5 ps
  check_views: FAIL, 5 mismatches

Not checked
-----------

The LEF's obstructions cover the whole outline on M1 to M9, so the top can
route over no part of the block. The check lists them but does not judge
them. The scan-mode SDC is only read, not timed against a model, because
the models are written in the functional mode. Both corners share one SPEF,
because the flow extracts with the kit's single set of rules.
