Release 1.5: the 1.2 GHz grade
==============================

Release 1.5 adds ``aln_1g2``, the block laid out for a ``core_clk`` of
833 ps, beside ``aln`` at 1.0 GHz, both from one RTL. This record gives the
timing of the 1.4 layout at 833 ps, the runs that decided the RTL and flow
changes, failed ones too, and the sign-off of both levels. Slack figures of
the flow are its own report at the end of the stage, on OpenROAD's
extraction for the ECO (``flow/extract.tcl``), which is the engine that
sign-off runs. Group tables come from ``scripts/setup_groups.tcl`` (setup at
SS, functional mode), with the endpoints of each unit counted under 0, 42,
83 and 167 ps of slack.

The 1.4 layout at 833 ps
------------------------

The final database of release 1.4.1 (``7_eco``, the layout of 1.4), timed at
SS on its own extraction with ``CORE_PERIOD_PS=833``, misses by up to
129.3 ps, and 2,345 endpoints fail::

   group                             worst_ps  endpoints under 0 / 42 / 83 / 167 ps
   ports                                -86.0  2 / 3 / 6 / 71   n_edge_ready
   u_compactor                          -62.4  120 / 273 / 331 / 457   u_compactor.occupancy_q[5]
   u_edge_loader                       -128.1  1438 / 1677 / 1697 / 1846   u_edge_loader.read_record_q[11]
   u_extractor.g_lane                  -119.5  144 / 249 / 338 / 665   ...g_lane[6].u_lane.weight_product_q[12]
   u_match_refit.u_pair_unit           -122.9  284 / 413 / 457 / 565   ...g_compare[3].u_compare.match_q
   u_match_refit.u_refit               -123.7  166 / 259 / 334 / 438   u_match_refit.u_refit.xy7_q[16]
   u_match_refit.u_refit.u_solver       -70.3  98 / 196 / 288 / 554   ...u_solver.move_product_q[24]
   u_regs                               -83.3  66 / 120 / 133 / 191   u_regs.tiles_q[7]
   u_tile_control                       -29.6  26 / 74 / 95 / 140   u_tile_control.beat_data_q[16]

The loader's 1,438 endpoints are the record and bin registers, whose load
enable came from ``n_edge_valid`` after its 550 ps input budget. The other
groups are the ones that the plan names. That layout was repaired to 20 to
28 ps at 1.0 GHz, so these figures say how far the 1.4 sizing is from
833 ps, not how far the RTL is.

The 1.4.1 RTL laid out at 833 ps
--------------------------------

Run g0 laid out the unchanged RTL with the grade's constraints and the 1.4
flow. Synthesis estimated a miss of 235.7 ps (at twice sign-off's derate,
before repair). The placed design met 833 ps by 21.7 ps with ideal clocks,
global routing left +7.3 ps, and the ECO ended at +14.1 ps at SS with
10.7% SLVT. Every group that the plan lists closed through sizing and Vt
except the north port::

   ports                                 28.5  0 / 1 / 4 / 42   n_edge_ready
   u_edge_loader                         18.5  0 / 74 / 79 / 1644   u_edge_loader.read_record_q[12]
   u_extractor.g_lane                    31.5  0 / 24 / 141 / 439   ...g_lane[7].u_lane.weight_product_q[12]
   u_match_refit.u_pair_unit             29.1  0 / 50 / 240 / 476   ...g_compare[2].u_compare.ny_dy_q[21]
   u_match_refit.u_refit                 33.9  0 / 25 / 155 / 370   u_match_refit.u_refit.wxx8_q[23]
   u_match_refit.u_refit.u_solver        30.7  0 / 7 / 51 / 313   ...u_solver.move_product_q[22]
   u_regs                                60.3  0 / 0 / 26 / 111   u_regs.tiles_q[5]

Hold at FF ended at 7.3 ps, on ``n_edge_valid`` to
``read_record_q[53]``. That input has 0 ps of least input delay and a
550 ps budget, and its path ran through the record registers' load enable
(an AO32), which at SS is five times as slow as at FF, so no hold cell fit
under the 28 ps setup margin. Because the placed timing was already within
5% of 833 ps, the RTL changes were limited to the north port, where the
measurements pointed, and the comparators, where the next runs failed.

Runs that decided the changes
-----------------------------

========  =============================================  ====================  ====================  ======================================
Run       Change                                         Global route          ECO (setup, hold FF)  Result
========  =============================================  ====================  ====================  ======================================
g0        1.4.1 RTL, grade constraints                   +7.3 ps, hold 10.9    +14.1, +7.3 ps        hold short on the north port
a1, g1    record registers load in every cycle           -30.6 ps, -25.9 ps    not routed            comparator products, see below
a2, g2    record registers load when ready; factor       +30.1, +20.1 ps       +34.6/+19.4,          grade hold short on ``n_edge_data``
          copies in the comparators                                            +22.9/+8.8 ps         through the AO32
g3        g2 with a 14 ps setup floor for hold cells     +20.1 ps              +10.9, +8.8 ps        no gain, setting dropped
a4, g4    record registers in every cycle, factor        +30.1 (aln),          +30.1/+19.4,          grade hold short on the fill state
          copies                                         +14.9 ps              +15.0/+4.5 ps
a5, g5    north port registered at the pins              +35.6, -17.3 ps       +41.7/+19.3 (aln)     grade stopped by the 2% floor
g5 copy   g5 routed past the floor                       -17.3 ps              +16.4, +19.5 ps       the floor set back to 20 ps
========  =============================================  ====================  ====================  ======================================

Where a cell holds two figures they are ``aln`` and ``aln_1g2``. Runs a1 to
a5 and g1 to g5 rebuilt from synthesis.

**a1, g1.** With the record and bin registers loaded in every cycle, both
levels stopped at global route on a pairing product, ``delta_y_q`` to
``nx_dy_q`` of one comparator: ``delta_y_q``'s output drove the partial
products of two multipliers (182 ps from clock to QN at SS in ``aln``),
and the capture flop's clock came 40 ps before the launch flop's. Each of
the four multipliers of a comparator now has its own copy of both of its
factors (16 registers of 15 bits and 16 of 12 bits in all), which adds no
cycle.

**g2, g3.** With the record registers loaded only while a record may be
taken, the enable came from registers, and ``aln`` closed at +34.6 ps and
+19.4 ps. The grade's hold stayed short on ``n_edge_data`` to
``read_record_q[18]``: 35.9 ps of setup at SS and 7.7 ps of hold at FF,
the AO32 of the load enable 47.6 ps at SS and 8.9 ps at FF, and the flip-flop's
clock 42.1 ps before the mean arrival at SS and 28.8 ps after it at FF. A
lower setup floor for the ECO's hold cells (g3) spent setup elsewhere and
left that path where it was.

**g4.** Loading the record registers in every cycle removed the AO32 and
fixed the data inputs. Five fill-state flip-flops (``in_set_q``,
``full_q``, ``fill_parity_q``, ``read_q``) were left, fed by
``n_edge_valid`` and ``n_edge_last`` through four gates: ``in_set_q`` had
45.8 ps of setup and 3.5 ps of hold, its clock 45.6 ps early at SS and
27.6 ps late at FF. The north-port flip-flops sit at the far end of the
tree from the south-centre root, so every path from those pins loses at
both corners.

**a5, g5.** The port is registered at the pins: ``n_edge_valid``,
``n_edge_last``, the bin and the record load in every cycle, the ready is
registered beside them, and a record is taken in the cycle after its
transfer, where the fill state is updated. The registers take the place of
the old read stage, so no cycle is added (the specification, section
Edge-bin loader). Hold at FF on global routes rose to +20.0 ps in both
levels. The grade stopped at global route on another comparator product,
``delta_y_for_nx_q[6]`` to ``nx_dy_q[17]``, at -17.3 ps against the floor
of 2% of its period (16.7 ps), which this release had introduced. Routed
past the floor in a scratch copy, the same database ended the ECO at
+16.4 ps and +19.5 ps, so the floor went back to the 20 ps of release 1.4
with that reason in ``flow/settings.tcl``.

Synthesis
---------

Synthesis maps each level for its own clock, with the same script and the
same 10% late derate. The optimization settings that the reference papers
support (a long joint search over the cover and the cell sizes, and fan-out
buffering during mapping, ``tools/README.rst``) serve both levels
unchanged, and nothing in them was changed for the grade.

Continuous integration and the release commit
---------------------------------------------

The documents of the release were first committed at 5956b4b and 2882e85.
The CI run of 2882e85 (``.ci/run`` with an empty HOME, on a clean clone)
failed at the proof of the grade's placed netlist against its synthesized
one: two registers of lane 7's subpixel product had no partner. Under
``make ci`` and ``make signoff`` the make of ``aln`` exported ``NETLIST``
to the make of ``aln_1g2``, so the grade was floorplanned from the 1.0 GHz
netlist, and only its synthesis and the proof used its own. The
development builds ran each level's make on its own and were not touched.
Commit 3427ce6 takes each level's netlist from its own synthesis unless
the command line names one, and adds a unit test that dry-runs each
level's floorplan with the other level's netlist in the environment; the
test failed on the Makefile of 2882e85.

The CI run of 3427ce6 from a clean clone passed in 37 minutes 20 seconds,
with the release build running beside it on the same machine. It was not
timed alone. With the flow of both levels through placement it is over the
20-minute aim; the grade's part stays in, because it is the part that
found the fault above.

Release build
-------------

The release commit is 3427ce6. It was built from a clean checkout of that
commit, beside the lock folder, with an empty build folder, by ``make
signoff THREADS=8`` in 116 minutes (beside the CI run), which built both
levels' layouts and hand-off views and ran the whole sign-off and the own
checks of each. Both levels gave SIGNOFF PASS with 29 checks passed,
``record`` against ``runs/signoff.csv`` among them, and every own check
passed. Then ``signoff run signoff/LEVEL.toml --release --out
build/signoff/release-LEVEL`` ran on the same build for each level, one
at a time.

The final DEFs have the SHA-256
``25e5a084c17c213dd033fbf843a04d1ad21a121512bdcf65f3ae14c1a76826db``
(``aln``) and
``ad3337b7e8c6fb2702d452f9f388983a3dd7d5cd4d7942afd759199ba3dcf1db``
(``aln_1g2``). Every figure of both release runs equals the one that
``runs/signoff.csv`` holds from the development builds at 0d895a3, to the
digits that the file keeps, and so do the own checks' figures in the
README.

``aln``, release run, 29 minutes::

  PASS  slack        36 of 36 items passed, 564 s
  PASS  gatesim      24 of 24 items passed, 1385 s
  PASS  mutants      2 of 2 items passed, 1514 s
          note: survivor 106 (control): rtl/aln_edge_loader.sv:117: '!tile_owned[parity_after]' inverted, in the logic of u_edge_loader.discard
  PASS  power        4 of 4 items passed, 1518 s
  PASS  rtl          7 of 7 items passed, 1644 s
          note: not a full proof: 975 of 44561 compare points rest on 20000 random cycles (u_compactor.class_primary_q, u_edge_loader.dropped_q[0], u_edge_loader.dropped_q[1] and 972 more)
  PASS  ir           2 of 2 items passed, 1685 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3989e+05 synth_cells=59305 die_area_um2=32742 core_area_um2=29350 cell_area_um2=10797 wire_length_um=4.6361e+05 power_mw=72.115 period_ns=1 setup_slack_ns=0.050118 hold_slack_ns=0.019099 timed_endpoints=59772 exceptions=14 excepted_endpoints=236 max_delays_ns=1
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``aln_1g2``, release run, 25 minutes::

  PASS  slack        36 of 36 items passed, 358 s
  PASS  power        4 of 4 items passed, 944 s
  PASS  gatesim      24 of 24 items passed, 1031 s
  PASS  mutants      2 of 2 items passed, 1256 s
          note: survivor 106 (control): rtl/aln_edge_loader.sv:117: '!tile_owned[parity_after]' inverted, in the logic of u_edge_loader.discard
  PASS  ir           2 of 2 items passed, 1283 s
  PASS  rtl          7 of 7 items passed, 1448 s
          note: not a full proof: 975 of 44567 compare points rest on 20000 random cycles (u_compactor.class_primary_q, u_compactor.op_mask_q[0], u_compactor.op_mask_q[1] and 972 more)
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3998e+05 synth_cells=63585 die_area_um2=32742 core_area_um2=29350 cell_area_um2=11111 wire_length_um=4.6218e+05 power_mw=82.376 period_ns=0.833 setup_slack_ns=0.021798 hold_slack_ns=0.019105 timed_endpoints=59780 exceptions=14 excepted_endpoints=236 max_delays_ns=0.833
  SIGNOFF PASS aln_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the release runs, ``signoff run signoff/LEVEL.toml --record`` ran
on the same build for each level (``aln`` 30 minutes, ``aln_1g2`` 30
minutes): SIGNOFF PASS with 28 checks passed, the record check not
applicable in a recording run. The file that they wrote, 15 figures for
each level, is byte for byte the ``runs/signoff.csv`` of the development
builds, so the committed file stands as the release runs' record.

From ``make signoff``::

  bench_periods: PASS, 36 of 36 runs passed at 0.9, 0.833, 0.8 ns
  bench_periods_broken: PASS, the list passes at the nominal relation and 3 runs fail on a missing acknowledge at other phases
  gate_duty: PASS, 60 gates, none above its enable or its expected duty, netlist compared   (each level)
  vt_share: SLVT 6.6% (limit 35%)                       (aln)
  vt_share: SLVT 10.3% (limit 35%)                      (aln_1g2)
  RESETX checked 423 clock edges, 0 with an unknown control output   (each level)

The grade's power by class at 1.2 GHz, from ``make power-classes
LEVEL=aln_1g2`` on its sign-off run (G5)::

  class                            insts       mW
  macros, their views                 10   37.979
  register                         14413   14.091
  clock tree                         851    6.136
  other logic                     149646    4.169
  macros, allowance                   10   20.000
  total                           164920   82.376
  # registers, clock tree and other logic 24.397 mW, independent of the macro views

Not checked, or weak
--------------------

* Hold at FF is met by 0.1 ps in both levels, held by the ECO's margin of
  19 ps on scan links.
* The grade's setup at SS rests on the ECO on OpenROAD's extraction, which
  gained 34 ps over global routing in run g6.
* The control mutants stand at 14 of 20, the bar, against 15 of 20 in
  1.4.1; survivor 106 needs a restart of the sources with an edge set
  partly loaded, which the released bench has no case for.
* The shorter periods of ``make bench-periods`` run on the RTL alone.
* The macro part of the power is an upper bound from the views, and timing,
  power and IR drop through the macros are estimates.
* The CI run's time was measured beside a release build only.
