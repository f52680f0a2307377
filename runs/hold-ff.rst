Hold at the fast corner
=======================

The routed block of signoff-pass met hold by only +11.8 ps at FF, in the
functional and the scan mode alike (TT +21.4 ps, SS +32.7 ps). A top that
times the block flat loses 4 to 6 ps of hold inside it, so the block is now
closed to at least +20 ps at FF.

Worst paths before
------------------

The worst paths at FF in signoff-pass, from the sign-off timing of the
functional mode::

   slack   endpoint                                          startpoint
   11.8    u_match_refit.u_pair_unit.bin_word_q[205]/SI      bin_word_q[203]/QN
   12.6    u_match_refit.u_refit.sum_rr_q[26]/SI             scan_in[13]
   12.6    u_extractor.g_lane[7].u_lane.pixel_q[7]/SI        g_lane[6].u_lane.after2_q[5]/QN
   12.6    u_match_refit.u_pair_unit.point4_q[4]/SI          point2_q[4]/QN
   13.9    u_cfg_port.wdata_q[7]/D                           s_cfg_wdata[7]

The worst one, expanded (FF, times in ps)::

   129.9  ^ u_match_refit.u_pair_unit.bin_word_q[203]/CLK  (clkbuf_leaf_42_u_match_refit__0256_)
   166.4  v u_match_refit.u_pair_unit.bin_word_q[203]/QN
   166.5  v u_match_refit.u_pair_unit.bin_word_q[205]/SI
   157.7  ^ u_match_refit.u_pair_unit.bin_word_q[205]/CLK  (clkbuf_leaf_40_u_match_refit__0256_)
    10.0    clock uncertainty
   -18.8    clock reconvergence pessimism
     5.8    library hold time
    11.8    slack (MET)

Class and cause
---------------

The worst paths are scan shift paths. Of the 2,930 endpoints under +20 ps at
FF, 2,729 are scan inputs (SI), 198 are D pins (48 of them from input ports)
and 3 are macro pins. Of those SI pins, 2,642 are driven
straight from the QN of the previous flop in the chain, with no cell between.
Sign-off times the SI hold check with scan_en held low as well, so these
paths count in both modes, which is why the functional and the scan mode read
the same figure.

Such a path holds only the flop's clock-to-output (about 36 ps at FF), against
the SI hold time (about 6 ps) and the 10 ps hold uncertainty. At zero skew it
has about +21 ps, and the few picoseconds of skew between two leaves of one
gated tree take it down to +12 ps. In the worst path, both flops sit behind the
u_match_refit clock gate on neighbouring leaves, 9 ps apart after derates and
pessimism removal. The tree itself is within its targets (23.7 ps of skew at
FF), so this is not a fault of the tree.

Hold was repaired to +15 ps on estimated wires, after the tree and at global
routing, and the ECO, the only step that sees extracted parasitics, aimed at
+5 ps. The direct shift paths between +15 and +20 ps on the estimates were
never buffered, and detailed routing then took up to 5 ps off them. From the
global routes to sign-off, the endpoints between +10 and +30 ps lost 0.6 ps
at the median, and 1% of them lost more than 5.5 ps. The flow's own
extraction matched sign-off to 0.5 ps at the median.

Fix
---

``hold_margin`` in ``flow/settings.tcl`` goes from 15 to 25 ps, which covers
the block's 20 ps and the loss from estimated to extracted wires. The ECO's
``eco_hold_margin`` goes from 5 to 20 ps, so that the step on extracted
parasitics holds the block's own target. Most of the new hold buffers sit on
the SI pins of the direct shift paths.

Results
-------

signoff-pass is the full sign-off run of the previous layout. hold-ff is this
change, built from placement onwards (placement came out unchanged), with
``signoff run signoff/aln.toml --only slack`` on its final DEF. Hold and setup
are the same in both modes. Insertion and skew are those of the clock report
on 7_eco, at the slow and fast corners. Cells exclude fill, decap and taps, and
are counted in the final DEF.

=========================  ======================  ======================
Figure                     signoff-pass            hold-ff
=========================  ======================  ======================
Setup, SS                  +46.7 ps                +49.4 ps
Hold, FF                   +11.8 ps                +20.7 ps
Hold, TT                   +21.4 ps                +33.9 ps
Hold, SS                   +32.7 ps                +48.4 ps
Insertion, slow / fast     268.6 / 168.6 ps        268.4 / 168.8 ps
Skew, slow / fast          31.8 / 23.7 ps          31.8 / 23.8 ps
Cells                      63,986                  71,570
Hold buffers (hold*)       5,131                   12,726
=========================  ======================  ======================

The repair steps reported hold buffers inserted after the tree (4,311 before,
10,526 now), at global routing (499 before, 603 now) and in the ECO (none
before, 1,445 now).
The ECO's routing left no violations. The worst hold path at FF is now a
register into a macro's address pin, and the next are shift paths::

   20.7    u_lb_ram2.u_macro/waddr_in[1]                     u_extractor.lb_waddr_q[1]/QN
   22.4    u_match_refit.u_pair_unit.cand_rdata_q[19]/SI     cand_rdata_q[20]/QN
   23.0    u_match_refit.u_pair_unit.cand_rdata_q[22]/SI     cand_rdata_q[23]/QN

Two other splits were built and not taken. A 15 ps margin after the tree
with 25 ps at global routing added as many buffers (71,669 cells), and in the
flow's own final report setup at the slow corner fell from +37.4 to +24.8 ps,
because 6,879 buffers had to be fitted into the placed rows at that stage. It
was not signed off. An ECO margin of 24 ps (sign-off slack only) lifted the
register paths to +23 ps or more, but two scan-input port paths fell from
+30.6 and +34.0 ps to +20.4 and +20.9 ps, for a worst of +20.4 ps and 262 more
cells. The cause of that drop was not found.

Trial: a separate margin on the scan inputs
-------------------------------------------

With the point queue (run q3), hold repair places 13,516 buffers in 77,510
cells, most of them on direct shift links. A trial on the q3 netlist gave
the scan inputs (``*/SI``) their own margin of 15 ps, before routing and in
the ECO, and kept 25 ps and 20 ps on every other endpoint. Each repair ran
twice, first with the scan inputs under a hold false path, then with that
exception taken back. It was built to the ECO with ``THREADS=8`` and judged
with ``signoff run --only slack,routing,electrical``.

=========================  ======================  ======================
Figure                     q3                      trial
=========================  ======================  ======================
Hold buffers (hold*)       13,516                  9,048
Cells (own SLVT count)     77,510                  73,037
Setup, SS (sign-off)       +19.7 ps                +17.7 ps
Hold, FF (sign-off)        +17.8 ps                +13.5 ps
Cells moved by the ECO     1,868                   3,432
=========================  ======================  ======================

The worst hold path of the trial is ``scan_in[10]`` into a synchroniser's
scan input. The shift links do not sit at the 21 ps of a zero-skew link
after routing. The ECO inserted 1,658 buffers on scan inputs that fell
under 15 ps on extracted wires. The trial saves 5.8% of the cells but takes 4.3 ps of
hold from a top that reads the block flat and 2 ps of setup, so it was not
taken. A cheaper cure would order each chain along the leaves of the built
tree, so that a link's capture clock does not arrive after its launch
clock, and that has not been tried.

Not rerun
---------

Only the slack group of the sign-off command ran on the new layout. DRC,
routing, LVS, equivalence, power, IR drop, the clock and electrical checks,
the scan shift simulation and the hand-off views were not rerun. The cell
count stays well under the limit of 100,000, but utilisation and power rise
with the 7,600 extra buffers and were not measured.
