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
