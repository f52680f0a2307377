Release 1.0
===========

Release 1.0 is commit ed65642. It was built from a clean checkout of that
commit, beside the lock folder, with an empty build folder (a link to a
folder outside the checkout), by ``make signoff THREADS=8``: synthesis,
the flow to the GDS, the hand-off views and their check, the whole
sign-off command, and the project's own checks. Then
``signoff run signoff/aln.toml --release`` ran on the same build. Both
exited 0. The build took about 6 minutes to the checked views, the sign-off run
16 minutes and the release run 14 minutes, with a CI run beside them.

The layout is the same as that of run q3 (a clean build of fbf030c), figure
for figure, because the commits in between change tests, the views check
and documents only.

Sign-off
--------

Both runs end the same way, with the recorded figures of
``runs/signoff.csv`` met and the lock compared::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 835 s
  PASS  ir           2 of 2 items passed, 915 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3986e+05 synth_cells=59464 die_area_um2=32742 core_area_um2=29350 cell_area_um2=11535 wire_length_um=4.5057e+05 power_mw=88.411 period_ns=1 setup_slack_ns=0.019679 hold_slack_ns=0.017761 timed_endpoints=58788 exceptions=14 excepted_endpoints=236 max_delays_ns=1
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars left nothing open. Five checks had nothing to judge:

==========  ==========================================================
Check       Reason given
==========  ==========================================================
frozen      No ECO configuration, so nothing is frozen
antenna     The kit has no antenna rules
rebuilt     No committed view is listed, since views are not committed
levels      The block is flat, with no hardened block inside
faults      No project-specific fault is listed
==========  ==========================================================

Slack by mode and corner, worst over all endpoints, in ps:

=====  ==========  ==========  ==========  ==========
Mode   Setup SS    Hold SS     Hold TT     Hold FF
=====  ==========  ==========  ==========  ==========
func   +19.7       +48.7       +33.5       +17.8
scan   +772.3      +48.7       +33.5       +17.8
=====  ==========  ==========  ==========  ==========

Setup at TT is +149.7 ps and at FF +214.5 ps in the functional mode. The
worst setup path is the edge-record input (``n_edge_valid`` into
``u_edge_loader.read_record_q``), and the worst hold path at FF is a pixel
input (``w_pix_data[36]`` into ``u_tile_control.beat_data_q``).

Own checks
----------

::

  check: ok   utilization 60.3% of a 175.07 x 178.20 um core (aspect 1.02)
  check: ok   16 chains, 14081 flops, stitched in order
  check: ok   1431 slice registers within one row of their sites, in bit order
  vt_share: 77510 cells, RVT 60700, LVT 12969, SLVT 3841, 10 macros
  vt_share: SLVT 5.0% (limit 35%)
  scan_shift: PASS
  RESETX checked 423 clock edges, 0 with an unknown control output
  clock_report: slow mean  260.4 ps, skew  30.5 ps, macros  245.0 to  256.0 ps
  clock_report: fast insertion  174.3 ps (u_extractor.g_lane[7].u_lane.pixel_old3_q[3]$_DFF_P_/CLK)
  clock_report: fast mean  160.5 ps, skew  25.2 ps, macros  152.0 to  162.4 ps
  clock_report: PASS

The slow insertion is 275.5 ps. The views check passed at SS and FF with
the same gaps as run q3 (runs/views-check.rst): worst pessimism -20.1 ps
(``n_edge_data[64]`` hold at SS), worst optimism +1.0 ps (``e_res_ready``
hold at FF), and insertion carried 275.8 ps at SS and 174.4 ps at FF.

What the checks leave out
-------------------------

The sign-off command's notes name what it estimated or did not judge. The
timing, power and IR drop through the ten SRAM macros rest on typical-only
views and 2 mW each. The DRC deck ran on 69 of the die's 342 windows, and
52,623 markers lie in 13 rules that stock blocks also break. LVS traced
the GDS's metal and vias to the cells' pins, since the kit has no LVS deck.
The netlist-to-RTL check compared only with ``scan_en`` at 0, and 939 of
43,891 compare points rest on 20,000 random cycles rather than a proof.
Power comes from a simulation without cell delays, so glitch power is not
in it. Mutant survivors 93, 94, 99, 103 and 106 are argued, not proved
(runs/mutants.rst).
