Release 1.6
===========

Release 1.6 adds the level ``aln_wide``, the 1.0 GHz block from the
unchanged RTL in an outline of 205.956 x 159.030 um for rows stacked at a
170 um pitch. ``aln`` and ``aln_1g2`` are built by the same scripts and
keep their release 1.5 layouts. The runs that decided the derivative's
floorplan are in ``runs/derivative.rst``, and its outline, arrangement and
clock tree in the floorplan and clocking documents.

The derivative's targets
------------------------

=====================================  =====================================  ==========================================
Target                                 Specification                          ``aln_wide``
=====================================  =====================================  ==========================================
Outline                                die at most 160.0 um tall, at most     573 rows of 3,734 sites, die
                                       1.30:1, core 31,040 to 31,360 um2      205.956 x 159.030 um (1.295:1), core
                                                                              201.636 x 154.710 um (31,195 um2)
Setup at SS, func and scan             at least +25.0 ps                      +46.8 ps, +710.0 ps
Setup at TT and FF, func                                                      +199.0 ps, +248.3 ps
Hold at SS, TT and FF, both modes      FF at least +19.0 ps                   +45.5, +28.8, +19.1 ps
core_clk insertion, SS and FF (own)    at most 350 ps                         276.0 ps, 172.4 ps
core_clk skew, SS and FF (own)         at most 80 ps                          36.5 ps, 34.5 ps
Macro clock pins, SS and FF (own)      reported                               239.5 to 253.5 ps, 137.8 to 154.2 ps
SLVT share (own)                       at most 35% of cells                   6.9% (4,648 of 67,786)
Hold buffers and delay cells (own)     at most 3,388                          3,034 (1,233 on macro pins)
Power on the workload, typical         at most 78.0 mW                        71.97 mW (macro part an upper bound)
Registers, clock tree, logic (own)     at most 22.5 mW                        20.09 mW (11.72, 5.08, 3.30)
Macros (own)                           views and allowance                    31.88 mW + 20.00 mW allowance
Static IR drop                         at most 3% per rail                    VDD 1.42% (9.96 mV), VSS 1.25% (8.72 mV)
bench_tile_cycles                      32,864 (goal at most 32,896)           32,864
Spare cells (own)                      1% to 2%, every site within 30 um      935 (1.38%), worst 27.38 um
Global route                           no overflow                            0 overflow, 2 gcell edges above the
                                                                              reserved capacity
=====================================  =====================================  ==========================================

The own figures come from the own checks of ``make signoff`` on the
release build (``clock_report.log``, ``vt_share``, ``hold_classes.log``,
``power_classes.txt`` and the floorplan check), and the others from the
sign-off run. Every figure equals that of the run that recorded the
derivative (commit 5ce872a), whose final DEF the release build gave again.

Release build
-------------

The release commit is 36104a9. It was built from a clean checkout of that
commit, beside the lock folder, with an empty build folder, by ``make
signoff``. That target now runs the levels in two lanes, ``aln`` and then
``aln_1g2`` beside ``aln_wide``, each sign-off run on 7 cores, so that two
runs share the machine (up to 39 GB together). Each level's lane builds
its layout and hand-off views and runs the whole sign-off, the own checks,
the duty check and its broken copy and the power by class. The release
runs of each level started as soon as its lane had ended, two at a time.

``make signoff`` ended with exit 0 in 157 minutes. Each level gave
SIGNOFF PASS with 29 checks passed, ``record`` among them, and every own
check passed on each level: the floorplan check on the placed and final
layouts with its broken copies and the spare copies, the endpoint
demonstration, the SLVT share, scan shift through all 16 chains, the
four-state reset check (423 edges, none unknown), the proof of the final
netlist against the synthesized one, the clock report, the views check
and its spare copies, and the duty check with the netlist and its broken
copy::

  SIGNOFF PASS aln_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS aln_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  vt_share: SLVT 6.6% (limit 35%)       (aln)
  vt_share: SLVT 10.3% (limit 35%)      (aln_1g2)
  vt_share: SLVT 6.9% (limit 35%)       (aln_wide)
  gate_duty: PASS, 60 gates, none above its enable or its expected duty, netlist compared   (each level)
  floorplan-broken: every broken copy failed its own rule   (each level)
  bench_periods: PASS, 36 of 36 runs passed at 0.9, 0.833, 0.8 ns
  bench_periods_broken: PASS, the list passes at the nominal relation and 3 runs fail on a missing acknowledge at other phases

The final DEFs of ``aln`` and ``aln_1g2`` have the SHA-256 of release 1.5,
``25e5a084c17c213dd033fbf843a04d1ad21a121512bdcf65f3ae14c1a76826db`` and
``ad3337b7e8c6fb2702d452f9f388983a3dd7d5cd4d7942afd759199ba3dcf1db``, and
their sign-off figures equal those of release 1.5, so neither was
recorded again. The final DEF of ``aln_wide`` is
``e2e338ce4730678283553d3ba0eb3a2871062afe44393279a74978ca8cb049c2``,
the DEF of run w2 on which its figures were recorded by a whole
``--record`` run (commit 5ce872a).

``aln_wide``, release run, 47 minutes beside the grade's sign-off run::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  slack        36 of 36 items passed, 438 s
  PASS  power        4 of 4 items passed, 1766 s
  PASS  gatesim      24 of 24 items passed, 2353 s
  PASS  ir           2 of 2 items passed, 2487 s
  PASS  rtl          7 of 7 items passed, 2575 s
          note: not a full proof: 976 of 44561 compare points rest on 20000 random cycles (u_compactor.class_primary_q, u_edge_loader.dropped_q[0], u_edge_loader.dropped_q[1] and 973 more)
  PASS  mutants      2 of 2 items passed, 2793 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3989e+05 synth_cells=59305 die_area_um2=32753 core_area_um2=31195 cell_area_um2=10775 wire_length_um=4.7675e+05 power_mw=71.969 period_ns=1 setup_slack_ns=0.046815 hold_slack_ns=0.019097 timed_endpoints=59772 exceptions=14 excepted_endpoints=236 max_delays_ns=1 die_aspect=1.2951
  SIGNOFF PASS aln_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``aln``, release run, 52 minutes beside the derivative's and then the
grade's release run::

  PASS  slack        36 of 36 items passed, 1445 s
  PASS  rtl          7 of 7 items passed, 1798 s
          note: not a full proof: 975 of 44561 compare points rest on 20000 random cycles (u_compactor.class_primary_q, u_edge_loader.dropped_q[0], u_edge_loader.dropped_q[1] and 972 more)
  PASS  mutants      2 of 2 items passed, 3083 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3989e+05 synth_cells=59305 die_area_um2=32742 core_area_um2=29350 cell_area_um2=10797 wire_length_um=4.6361e+05 power_mw=72.115 period_ns=1 setup_slack_ns=0.050118 hold_slack_ns=0.019099 timed_endpoints=59772 exceptions=14 excepted_endpoints=236 max_delays_ns=1
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``aln_1g2``, release run, 51 minutes, started when its sign-off run in
``make signoff`` had ended::

  PASS  slack        36 of 36 items passed, 662 s
  PASS  rtl          7 of 7 items passed, 2556 s
          note: not a full proof: 975 of 44567 compare points rest on 20000 random cycles (u_compactor.class_primary_q, u_compactor.op_mask_q[0], u_compactor.op_mask_q[1] and 972 more)
  PASS  mutants      2 of 2 items passed, 3033 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3998e+05 synth_cells=63585 die_area_um2=32742 core_area_um2=29350 cell_area_um2=11111 wire_length_um=4.6218e+05 power_mw=82.376 period_ns=0.833 setup_slack_ns=0.021798 hold_slack_ns=0.019105 timed_endpoints=59780 exceptions=14 excepted_endpoints=236 max_delays_ns=0.833
  SIGNOFF PASS aln_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every mutant run of the three levels caught 29 of 30 and 15 of 20, with
the survivors 24, 93, 94, 100, 104 and 108 of release 1.5.1.

CI time
-------

``HOME= .ci/run`` on a clean clone of 5ce872a (whose CI files the release
commit keeps), alone on the machine, ended with exit 0 in 695 s and used
up to 15 GB. Each layout part runs on 3 threads beside the mutants' 6;
placement gave the same DEF at 3, 4 and 8 threads and synthesis the same
netlist at 3 and 4.

==========================================  ==========
Part                                        Time
==========================================  ==========
Unit tests                                  28 s
Lock, design, bench, coverage, mutants      684 s
Grade's bench at 0.833 ns                   90 s
Bench list at 0.9, 0.833 and 0.8 ns         156 s
Its broken copy                             251 s
Reset check, duty check and broken copy     7 s
Layout of ``aln`` through placement         692 s
Layout of ``aln_1g2`` through placement     669 s
Layout of ``aln_wide`` through placement    691 s
Whole run                                   695 s
==========================================  ==========

A layout part runs synthesis, floorplan and placement, the floorplan
check and its broken copies, the spare copies, the endpoint
demonstration, the proofs of the synthesized and placed netlists, and the
early sign-off run. The clone had no lock folder beside it, so its lock
item was not applicable in that run; the lock check passed in every
sign-off run above.

Not run or open
---------------

- Hold at FF is met by 0.1 ps on all three levels (+19.1 ps).
- The channel count takes one track a wire on M2, M4 and M6 and leaves out
  any top-level strap or blockage in the channel.
- In the floorplan check's R0 copy the bit-order rule fails lanes 5 and 6
  as well, so only lanes 4 and 7 rest on the lane-order rule alone.
- The pixel pins of ``aln_wide`` span y 36.06 to 114.49 um, within the
  first column (36.00 to 123.04 um) but not centred on it (75.3 against
  79.5 um), since the pin placer follows the loads.
- The derivative's bench is that of ``aln`` (same design file), so its
  coverage and mutants are the same run on the same RTL.
