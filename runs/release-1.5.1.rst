Release 1.5.1
=============

Release 1.5.1 changes the testbench and CI. The RTL, the constraints and
the layout scripts are those of release 1.5. The bench restarts the sources
while the edge-bin loader holds part of an edge set, aims its first-cycle
accesses after each reset at every kind of register, and renders each
pixel row once. CI runs its parts side by side. No new test failed on the
RTL, so nothing in the design changed.

Restart in the middle of an edge set
------------------------------------

Control mutant 106 of the release 1.5 draw inverts
``!tile_owned[parity_after]`` in the loader's discard. A rise of
``CTRL.ENABLE`` then keeps a partly loaded set that no started tile owns
and drops one that a started tile owns. ``make equiv-mutant MUTANT=106``
ended with exit 1 in release 1.5, so the change is real, but every restart
of the bench waited for the results owed and held the edge source before
it set ``CTRL.ENABLE``, and no run failed. The sign-off runs of 1.5 listed
it among the survivors::

  note: survivor 106 (control): rtl/aln_edge_loader.sv:117: '!tile_owned[parity_after]' inverted, in the logic of u_edge_loader.discard

The ``restart`` case (``tests/cases/restart``, run with ``r2``) sets up both
states that the rule separates, in both banks. The reference model holds
the loader's edge sets and their owners and applies the rule of the
specification (section Tiles, banks and flow control) on its own, and the
generator stops when keeping or dropping the wrong set would leave a result
word unchanged.

==============================  ====  =========  ===============================
Trial                           Bank  Records    Outcome checked
==============================  ====  =========  ===============================
Set ahead of tile 0, no owner   0     3          discarded, tile 0 paired with
                                                 the restarted source's set
Tile 0 started, whole set       0     38 of 38   kept
Set ahead of tile 1, no owner   1     5          discarded, tile 1 paired with
                                                 the restarted source's set
Tile 1 started, part of set     1     4 of 56    kept, rest sent after the rise
Tile 2 started, part of set     0     3 of 49    kept, with tile 1's set still
                                                 being paired
==============================  ====  =========  ===============================

``ENABLE`` falls after the records have transferred, and for an owned set
after the tile's first beat has been accepted. The bench checks from the
transfers and acknowledges that the loader is in the planned state at the
rise, and a record of an unowned set offered while ``ENABLE`` is 0 must be
refused for 64 cycles. Copies of the loader with the discard term edited
by hand fail the case, each on the trials that its direction breaks
(``runs/mutants.rst``, section Release 1.5.1), and the mutants check of the
CI run of 76f0a22, alone on the machine, caught 106::

  PASS  mutants      2 of 2 items passed, 617 s
  control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

The other survivors (24 of the all draw, and 93, 94, 100, 104 and 108) were
each looked at again for a case that the ports could show, and checked
with ``make equiv-mutant``. None gave such a case, and their arguments and
exits are in ``runs/mutants.rst``. The interface document gives the outcome
of a rise of ``ENABLE`` for each state of the loader (CTRL.ENABLE against a
tile in progress). The bench does not set up its last row, a complete set
that no started tile owns.

First access after a reset
--------------------------

The core-reset rounds of the port-reset run take ``MAG_THRESHOLD``,
``CTRL``, ``TILES``, ``STATUS`` and ``EVENTS`` in turn, each with a value
other than its reset value when the reset starts, and read and write it
with the access cycle in the last cycle of reset, in the first cycle out of
it and in the one after. The events run reads and writes every kind after a
configuration reset at its three starts and clears a set ``EVENTS`` bit at
the first two. The interface document's first-cycle table gained the
``EVENTS`` rows for both resets: after a core reset a read gives 0 and a
write of 1 clears nothing, and after a configuration reset the bits read as
they were and a write of 1 clears its bit. Five broken copies of the
register block, each failing the run that aims at it, and the trials by
register are in ``runs/first-access.rst``. A first version cleared
``BACKLOG`` a cycle after a configuration reset just before the run's
clear of both bits, so that clear found nothing to clear. The bench now
writes 1 to the clear bit there, and ``BACKLOG`` must stay set for it.

Testbench run time
------------------

Pixel rendering took most of the bench's own time (``runs/bench-speed.rst``).
Each row's coverage is now summed once, and a per-cycle trace of every port
was the same before and after on all twelve runs. The sign-off command's
figure for the list, with the new trials, in the CI runs:

==========================  ===========  ===============
Level                       Release 1.5  Release 1.5.1
==========================  ===========  ===============
``aln`` (1.0 ns)            44.0 s       31.4 s
``aln_1g2`` (0.833 ns)      40.0 s       31.1 s
==========================  ===========  ===============

The 1.5 figures carry the note "over 40 s makes gatesim and mutants
slow", and the 1.5.1 ones none.

CI time
-------

``HOME= .ci/run`` on a clean clone. Before, at 1a7a878 (release 1.5's
record), the parts ran one after the other; the machine also ran the
bench builds of the trials above, at a mean load of 6.8 over the run
against about 4 for CI itself, so the figures are somewhat high. After, at
76f0a22, the parts ran side by side with nothing else on the machine (mean
load 14.3, up to 9 GB).

==========================================  ==========  ==========
Part                                        Before      After
==========================================  ==========  ==========
Unit tests                                  12 s        13 s
Lock, design, bench, coverage, mutants      753 s       619 s
(``aln``; mutants on 4 and 6 cores)
Grade's bench at 0.833 ns                   50 s        70 s
Bench list at 0.9, 0.833 and 0.8 ns         92 s        123 s
Its broken copy                             154 s       206 s
Reset check, duty check and broken copy     5 s         6 s
``aln`` through placement, checks, proofs,  631 s       590 s
early run
``aln_1g2`` the same                        604 s       595 s
Whole run                                   2,307 s     623 s
==========================================  ==========  ==========

The mutants bound the run: 617 s of the 619 s of their part, on six cores
beside the other parts, which end within 10 minutes. The longest step of
a layout part is its early sign-off run (about 350 s). The placement of
each level is that of ``make signoff``: its DEF has the same SHA-256 at 6
and 8 threads, and 8 is now the default, as in the recorded figures.
A first run side by side failed on a fault that the serial order had
hidden: the placed netlist's proof could start before placement had
written it, because the netlist was no target of the placement. It is
now, and the level's part uses the free job slots.

Release build
-------------

The release commit is 76f0a22. It was built from a clean checkout of that
commit, beside the lock folder, with an empty build folder, by ``make
signoff`` (``THREADS`` 8 by default now) in 126 minutes, alone on the
machine. It built both levels' layouts and hand-off views and ran the whole
sign-off and the own checks of each, then the list at the shorter periods
and its broken copy. Both levels gave SIGNOFF PASS with 29 checks passed,
``record`` among them, and every own check passed::

  PASS  gatesim      24 of 24 items passed, 1417 s          (aln)
  PASS  mutants      2 of 2 items passed, 1571 s            (aln)
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  gatesim      24 of 24 items passed, 1195 s          (aln_1g2, at 0.833 ns)
  PASS  mutants      2 of 2 items passed, 1368 s            (aln_1g2)
  SIGNOFF PASS aln_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  bench_periods: PASS, 36 of 36 runs passed at 0.9, 0.833, 0.8 ns
  bench_periods_broken: PASS, the list passes at the nominal relation and 3 runs fail on a missing acknowledge at other phases
  gate_duty: PASS, 60 gates, none above its enable or its expected duty, netlist compared   (each level)
  RESETX checked 423 clock edges, 0 with an unknown control output   (each level)

Both mutant runs caught 29 of 30 and 15 of 20, with the survivors 24, 93,
94, 100, 104 and 108. The final DEFs have the SHA-256 of release 1.5,
``25e5a084c17c213dd033fbf843a04d1ad21a121512bdcf65f3ae14c1a76826db``
(``aln``) and
``ad3337b7e8c6fb2702d452f9f388983a3dd7d5cd4d7942afd759199ba3dcf1db``
(``aln_1g2``), and the figures of both sign-off runs equal those of the 1.5
release runs to the digits printed::

  figures: bench_tile_cycles=32864 bench_cycles=1.3989e+05 synth_cells=59305 die_area_um2=32742 core_area_um2=29350 cell_area_um2=10797 wire_length_um=4.6361e+05 power_mw=72.115 period_ns=1 setup_slack_ns=0.050118 hold_slack_ns=0.019099 timed_endpoints=59772 exceptions=14 excepted_endpoints=236 max_delays_ns=1
  figures: bench_tile_cycles=32864 bench_cycles=1.3998e+05 synth_cells=63585 die_area_um2=32742 core_area_um2=29350 cell_area_um2=11111 wire_length_um=4.6218e+05 power_mw=82.376 period_ns=0.833 setup_slack_ns=0.021798 hold_slack_ns=0.019105 timed_endpoints=59780 exceptions=14 excepted_endpoints=236 max_delays_ns=0.833

The workload run is the same case as before, so ``bench_cycles`` and the
power did not move, although every case run now makes a few more register
accesses.

Then ``signoff run signoff/LEVEL.toml --release --out
build/signoff/release-LEVEL`` ran on the same build for each level, one at
a time, and both gave SIGNOFF PASS.

``aln``, release run, 33 minutes::

  PASS  slack        36 of 36 items passed, 566 s
  PASS  power        4 of 4 items passed, 1290 s
  PASS  gatesim      24 of 24 items passed, 1541 s
  PASS  ir           2 of 2 items passed, 1605 s
  PASS  mutants      2 of 2 items passed, 1606 s
  PASS  rtl          7 of 7 items passed, 1967 s
          note: not a full proof: 975 of 44561 compare points rest on 20000 random cycles (u_compactor.class_primary_q, u_edge_loader.dropped_q[0], u_edge_loader.dropped_q[1] and 972 more)
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3989e+05 synth_cells=59305 die_area_um2=32742 core_area_um2=29350 cell_area_um2=10797 wire_length_um=4.6361e+05 power_mw=72.115 period_ns=1 setup_slack_ns=0.050118 hold_slack_ns=0.019099 timed_endpoints=59772 exceptions=14 excepted_endpoints=236 max_delays_ns=1
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``aln_1g2``, release run, 31 minutes::

  PASS  slack        36 of 36 items passed, 464 s
  PASS  gatesim      24 of 24 items passed, 1396 s
  PASS  mutants      2 of 2 items passed, 1556 s
  PASS  power        4 of 4 items passed, 1643 s
  PASS  ir           2 of 2 items passed, 1843 s
  PASS  rtl          7 of 7 items passed, 1845 s
          note: not a full proof: 975 of 44567 compare points rest on 20000 random cycles (u_compactor.class_primary_q, u_compactor.op_mask_q[0], u_compactor.op_mask_q[1] and 972 more)
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3998e+05 synth_cells=63585 die_area_um2=32742 core_area_um2=29350 cell_area_um2=11111 wire_length_um=4.6218e+05 power_mw=82.376 period_ns=0.833 setup_slack_ns=0.021798 hold_slack_ns=0.019105 timed_endpoints=59780 exceptions=14 excepted_endpoints=236 max_delays_ns=0.833
  SIGNOFF PASS aln_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the release runs, ``signoff run signoff/LEVEL.toml --record --only
bench,power`` ran on the same build for each level (12 and 13 minutes). It
renewed the figures of the two checks whose input changed in this release,
the bench (``bench_cycles``, ``bench_tile_cycles``) and the workload power
(``power_mw``), and wrote ``runs/signoff.csv`` unchanged::

  N/A   record       3 figures were written to runs/signoff.csv, not compared
  figures: bench_tile_cycles=32864 bench_cycles=1.3989e+05 power_mw=72.115      (aln)
  figures: bench_tile_cycles=32864 bench_cycles=1.3998e+05 power_mw=82.376      (aln_1g2)

The other twelve figures of each level come from the layouts, which did not
change. They were not recorded again by a whole run, for lack of time, and
the record check of both release runs passed against the file.

Not run or open
---------------

- The bench sets up no restart with a complete set that no tile owns, no
  event in the access cycle of a clear in the first cycle after a
  configuration reset, and no first-cycle access to ``POINTS_DROPPED``,
  ``EDGES_DROPPED`` or ``FRAMING_ERRORS``.
- For a loader that drops an owned partial set, the model's prediction
  (the rest of the set becomes the tile's set) does not match what such a
  broken RTL does (a singular result with 0 or 21 inliers). Both fail the
  run, but the generator's check compares with the model's prediction.
- The CI time before was measured with other work on the machine.
