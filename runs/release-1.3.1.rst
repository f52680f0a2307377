Release 1.3.1
=============

Release 1.3.1 is the layout of release 1.3, signed off as a whole. The
layout, RTL, patches, bench, cases, limits and flow are those of 1.3; the
fix's sign-off configuration, its own checks and the documents change.

What changed, and why
---------------------

Release 1.3 (eaa1a89) listed M1 in the ``[frozen] layers`` of
``signoff/aln_eco.toml``, and its release run failed on ``layer/M1`` (60
new VIA12s), the one item open. The sign-off command keys every via to
both metals that it joins and counts the wires, vias and fill on a listed
layer, as its help describes, so a new V1 via is an M1 change in the
database. Every pin of the kit's cells is on M1, so no metal fix that
joins a cell can leave M1 unchanged in the database; the table asked for
what no fix on this kit can meet (review finding E6). The pending row of
1.3 called this a fault of the command, which it was not.

What the revision must keep is the M1 mask:

* ``[frozen] layers`` now names V4 and M5 to M9, the layers that the fix
  leaves alone in the database, with a comment that says which check holds
  M1. The pending row is removed, and ``signoff/pending`` with it.
* ``make eco-masks`` holds M1 and V4 to M9 at the mask level, and ``make
  eco-masks-broken`` (``tests/masks/broken.py``) shows it failing on two
  broken copies of the fix's GDS. ``make signoff`` runs both among the
  fix's own checks.
* ``make power-classes`` (``scripts/power_classes.py``) sorts the sign-off
  power report by class and unit for the integration notes. It fails when
  the classes do not add up to the run's figures; ``tests/unit`` shows it
  failing on five broken inputs.

Frozen check on the 1.3 build
-----------------------------

With M1 left out, ``signoff run signoff/aln_eco.toml --only frozen`` (own
``--out``) on the development build of the 1.3 layout::

  PASS  frozen       15 of 15 items passed, 93 s
          pass base_layers: 0 changes
          pass pins: 0 changes
          pass outline: 0 changes
          pass clock_tree: 0 changes
          pass layer/V4: 0 changes
          ...
          pass layer/M9: 0 changes
          pass listed: 0 frozen.except names that match no change
          note: clock_tree: frozen.except allows 2 changes
  figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=63

Release build
-------------

The release commit is cedc778. It was built from a clean checkout
of that commit, beside the lock folder, with an empty build folder, by
``make signoff THREADS=8`` in 61 minutes (a CI run of the same tree shared
the machine for 18 of them). The fix's final DEF has 1.3's SHA-256,
``679cdb591cd34b472f8885a33b3b41d72e59d768df1cb24dbf669f01b4e04c0d``, and
the base's is 1.2's (``ef84e467...``)::

  eco-base: final DEF equal to release 1.2's (ef84e46742812d035c9f4f80a8f7e30d5ddad18cc18982fc33a7f315984d3c91)
  gds_hash: build/aln/final/aln.gds 096ce465636c8334c64b97a94033e889513edd39104fcc901608f66eef144f5c (268 time stamps cleared)
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       15 of 15 items passed, 283 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3989e+05 synth_cells=59657 die_area_um2=32742 core_area_um2=29350 cell_area_um2=10816 wire_length_um=4.6308e+05 power_mw=87.506 period_ns=1 setup_slack_ns=0.030803 hold_slack_ns=0.019072 timed_endpoints=58796 exceptions=14 excepted_endpoints=236 max_delays_ns=1
  SIGNOFF PASS aln_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen figures are ``cells_added`` 2 (the two spare flip-flops that
became registers; ``base_layers`` finds no added cell), ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, and ``nets_rerouted`` 63. Every
recorded figure of both configurations is within its tolerance (``record``
17 of 17 in each), and none moved beyond the rounding of
``signoff.csv``, which is therefore not recorded again.

Every own check of both configurations passed: the floorplan and spare
checks with their broken copies, the fix's used-spare check and its broken
copies, new-path timing (worst hold at FF on a new or rewired end 20.8
ps), the mask comparison and its broken copies, the ``EVENTS`` mutants (10
of 10 caught), scan shift through all 16 chains, the four-state reset
check, SLVT share (6.2%), the clock report (insertion 286.1 ps at SS and
180.0 ps at FF, skew 28.4 and 23.3 ps), both equivalence chains and both
views checks.

Mask comparison and its broken copies
-------------------------------------

From the release build::

  mask_diff: 915344 instances, 697 via placements differ
  mask_diff: M1          19/0   wiring differs in 225 polygons, mask in 0 polygons, 0.00000 um2
  mask_diff: masks changed: M2 V1 V2 M3 V3 M4
  mask_diff: held layers unchanged: M1 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
  masks_broken: m1_added: M1 box (307384,110268;307600,111132) beside spare_g46_nand_0, 0.00905 um2 of it outside existing M1
  masks_broken: m5_moved: M5 wire (309120,56848;309216,164832) moved by r0 400,0
  masks_broken: m1_added: mask_diff: M1          19/0   wiring differs in 226 polygons, mask in 1 polygons, 0.00905 um2
  masks_broken: m1_added: failed as expected: mask_diff: FAIL, held layers changed: M1
  masks_broken: m5_moved: mask_diff: M5          50/0   wiring differs in 2 polygons, mask in 2 polygons, 1.23473 um2
  masks_broken: m5_moved: failed as expected: mask_diff: FAIL, held layers changed: M5
  masks_broken: all 2 broken copies failed the mask comparison on their own layer

The boxes are in GDS units of 0.25 nm. The added M1 rectangle is 54 by 216
nm, 50 nm west of the spare's origin; part of it overlaps a neighbouring
M1 shape, and the check requires that some of it lies outside every M1
shape. The moved wire is the M5 signal wire nearest that spare, 24 nm wide
and 27 um long, moved 100 nm across its length. Each copy fails on its own
layer alone.

Release runs
------------

On the same build, ``signoff run signoff/aln_eco.toml --release`` and
``signoff run signoff/aln.toml --release``. The first attempt ran the two
side by side, and the machine's memory ran out five minutes in: the
fix's run was killed (no verdict) while the base's went on to PASS. The
fix's release run was then run again alone, in 17 minutes::

  PASS  slack        36 of 36 items passed, 174 s
  PASS  equiv        6 of 6 items passed, 178 s
  PASS  frozen       15 of 15 items passed, 186 s
  PASS  lvs          7 of 7 items passed, 398 s
  PASS  gatesim      24 of 24 items passed, 703 s
  PASS  drc          3 of 3 items passed, 731 s
  PASS  power        4 of 4 items passed, 816 s
  PASS  ir           2 of 2 items passed, 900 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3989e+05 synth_cells=59657 die_area_um2=32742 core_area_um2=29350 cell_area_um2=10816 wire_length_um=4.6308e+05 power_mw=87.506 period_ns=1 setup_slack_ns=0.030803 hold_slack_ns=0.019072 timed_endpoints=58796 exceptions=14 excepted_endpoints=236 max_delays_ns=1
  SIGNOFF PASS aln_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the base's, in 19 minutes::

  PASS  equiv        6 of 6 items passed, 352 s
  PASS  slack        36 of 36 items passed, 468 s
  PASS  drc          3 of 3 items passed, 983 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3986e+05 synth_cells=59464 die_area_um2=32742 core_area_um2=29350 cell_area_um2=10816 wire_length_um=4.6256e+05 power_mw=87.508 period_ns=1 setup_slack_ns=0.030803 hold_slack_ns=0.019072 timed_endpoints=58788 exceptions=14 excepted_endpoints=236 max_delays_ns=1
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3.1 is signed off: SIGNOFF PASS in ``make signoff`` and in the
release run, for both configurations. Two sign-off runs side by side
outgrew the machine's 47 GB, so they are run one after the other.

Power by class
--------------

``make power-classes`` on the ``aln_eco`` report of ``make signoff``::

  macros, their views                 10   44.365
  register                         14195   13.656
  clock tree                         689    6.143
  other logic                     149985    3.343
  macros, allowance                   10   20.000  (fakeram7_256x256 2, fakeram_256x64 2, fakeregfile_64x64 2 mW each)
  total                           164879   87.506
  u_lb_ram*                        33.111  macro 33.082, other logic 0.030
  u_extractor                      12.141  register 9.850, clock tree 0.002, other logic 2.289
  top level                         6.881  register 0.002, clock tree 6.139, other logic 0.740
  u_cand_ram*                       5.645  macro 5.640, other logic 0.005
  u_bin_ram*                        5.643  macro 5.643
  u_compactor                       2.186  register 2.058, other logic 0.128

The macro views charge 1.345 pJ on every clock edge of each clock pin,
without a condition on the chip enable; 16 clock pins give 43.0 mW of the
views' 44.4 mW. The integration notes (Power) carry the table.

Open
----

* Release 1.3 itself stays as it was released, open on ``layer/M1``; 1.3.1
  signs off the same layout.
* The items carried from 1.3 and 1.2 in the README's list of open items
  and weaknesses are unchanged.
