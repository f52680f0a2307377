Runs
====

One row for each run that decided something. Slack is the worst over the
modes at the stated corner (setup at SS, hold at FF), from the stage's own
report unless the sign-off command ran. Overflow is the global router's
count of edges over capacity; DRC counts the router's violations, or the
sign-off deck's judged markers where it ran.

=====================  =======  ============  ========  ======  =========  ========  ==================  =====================
Run                    Commit   Stage         WNS       TNS     Hold       Overflow  DRC                 Cells, cell area
=====================  =======  ============  ========  ======  =========  ========  ==================  =====================
trial-placement        10601f3  placement     +22 ps    0       -16.6 ps   n/a       n/a                 58,819
first-route            709e223  final         -4.1 ps   n/a     -2.7 ps    83 soft   7 (router)          n/a
closure                5a39da1  final (ECO)   +20.2 ps  0       +8.7 ps    0         0 (router)          63,610, 9,907 um2
signoff-first          5a39da1  sign-off      +20.2 ps  0       +8.7 ps    0         2 (deck)            63,610, 9,907 um2
signoff-pass           14a83fa  sign-off      +46.7 ps  0       +11.8 ps   0         0 (deck)            63,976, 9,928 um2
q1                     a61d3ea  sign-off      +22.7 ps  0       +8.8 ps    0         0 (deck)            69,154, 10,902 um2
q2                     fe38c71  sign-off (4)  +19.7 ps  0       +17.8 ps   0         n/a                 n/a
q3                     fbf030c  sign-off      +19.7 ps  0       +17.8 ps   0         0 (deck)            77,510, 11,535 um2
release-1.0            ed65642  release       +19.7 ps  0       +17.8 ps   0         0 (deck)            77,510, 11,535 um2
scan-hold trial*       638b06b  sign-off (3)  +17.7 ps  0       +13.5 ps   0         0 (router)          73,037, n/a
port buffers           861de67  sign-off (3)  +30.0 ps  0       +15.4 ps   0         0 (router)          n/a
chain order, first     52719a5  sign-off      +30.0 ps  0       +18.8 ps   0         0 (deck)            66,949, 10,711 um2
record 1.1             13869db  sign-off      +25.0 ps  0       +18.3 ps   0         0 (deck)            66,931, 10,689 um2
release-1.1            4d16787  release       +25.0 ps  0       +18.3 ps   0         0 (deck)            66,931, 10,689 um2
spares, first          49c3c90  sign-off      +24.2 ps  0       +19.0 ps   0         0 (deck)            67,631, 10,794 um2
spares, RVT flops      f4c4d17  sign-off (1)  +23.4 ps  0       +19.1 ps   0         0 (router)          68,087, 10,812 um2
record 1.2             51abe82  sign-off      +30.8 ps  0       +19.1 ps   0         0 (deck)            68,337, 10,816 um2
release-1.2            18d7455  release       +30.8 ps  0       +19.1 ps   0         0 (deck)            68,337, 10,816 um2
fix, nets rerouted     c2627a6  metal fix     +25.2 ps  0       +19.1 ps   0         0 (router)          68,337, 10,816 um2
fix, branches*         none     metal fix     n/a       n/a     n/a        n/a       56 (router)         n/a
fix, M2 to M5*         none     metal fix     +25.2 ps  0       +19.1 ps   0         0 (router)          68,337, 10,816 um2
fix, sources on M4     4d8136e  metal fix     +25.2 ps  0       +19.1 ps   0         0 (router)          68,337, 10,816 um2
record 1.3             27c698d  sign-off      +30.8 ps  0       +19.1 ps   0         0 (deck)            68,337, 10,816 um2
release-1.3            eaa1a89  release       +30.8 ps  0       +19.1 ps   0         0 (deck)            68,337, 10,816 um2
g0, 833 ps*            none     final (ECO)   +14.1 ps  0       +7.3 ps    0         0 (router)          n/a
a1, 1.0 GHz*           none     global route  -30.6 ps  n/a     +20.0 ps   0         n/a                 n/a
g1, 833 ps*            none     global route  -25.9 ps  n/a     +9.1 ps    0         n/a                 n/a
a2, 1.0 GHz*           none     final (ECO)   +34.6 ps  0       +19.4 ps   0         0 (router)          n/a
g2, 833 ps*            none     final (ECO)   +22.9 ps  0       +8.8 ps    0         0 (router)          n/a
g3, 833 ps*            none     final (ECO)   +10.9 ps  0       +8.8 ps    0         0 (router)          n/a
a4, 1.0 GHz            85929a0  final (ECO)   +30.1 ps  0       +19.4 ps   0         0 (router)          n/a
g4, 833 ps             85929a0  final (ECO)   +15.0 ps  0       +4.5 ps    0         0 (router)          n/a
a5, 1.0 GHz            7e85279  final (ECO)   +41.7 ps  0       +19.3 ps   0         0 (router)          n/a
g5, 833 ps             7e85279  global route  -17.3 ps  n/a     +20.0 ps   0         n/a                 n/a
g6, 833 ps             2ed4dae  final (ECO)   +16.4 ps  0       +19.5 ps   0         0 (router)          n/a
record 1.5, aln        0d895a3  sign-off      +50.1 ps  0       +19.1 ps   0         0 (deck)            68,039, 10,797 um2
record 1.5, aln_1g2    0d895a3  sign-off      +21.8 ps  0       +19.1 ps   0         0 (deck)            72,137, 11,111 um2
release-1.5, aln       3427ce6  release       +50.1 ps  0       +19.1 ps   0         0 (deck)            68,039, 10,797 um2
release-1.5, aln_1g2   3427ce6  release       +21.8 ps  0       +19.1 ps   0         0 (deck)            72,137, 11,111 um2
release-1.5.1 aln      76f0a22  release       +50.1 ps  0       +19.1 ps   0         0 (deck)            68,039, 10,797 um2
release-1.5.1 aln_1g2  76f0a22  release       +21.8 ps  0       +19.1 ps   0         0 (deck)            72,137, 11,111 um2
w0, aln_wide           15b857e  global route  +30.4 ps  n/a     +20.0 ps   0         stopped (DRT-0073)  n/a
w1, aln_wide           85a81c0  final (ECO)   +40.7 ps  0       +19.0 ps   0         0 (router)          n/a
w2, aln_wide           0b77c99  final (ECO)   +30.4 ps  0       +19.1 ps   0         0 (router)          n/a
record 1.6, aln_wide   5ce872a  sign-off      +46.8 ps  0       +19.1 ps   0         0 (deck)            67,786, 10,775 um2
=====================  =======  ============  ========  ======  =========  ========  ==================  =====================

Rows a1 to g6 and the 1.5 sign-off rows are the builds of release 1.5 (its record gives each
change); a row marked * was built from uncommitted edits that the record
describes, and g0 from the RTL of release 1.4.1 with the grade's
constraints. Their cell counts are in the sign-off rows. Rows w0 to w2 are
the floorplan runs of release 1.6 (runs/derivative.rst), and the record
row of ``aln_wide`` is the sign-off run of w2's layout, whose figures
commit 5ce872a recorded.

The scan-hold trial (*) was built from 638b06b with the margin split that
its record describes, which was not committed. The first whole sign-off
run of the new chain order (52719a5) failed on slew at three delay cells
and on the gate-level bench and equivalence of the final netlist; the
release-1.1 record gives the causes. A "(3)" marks a run of the slack,
electrical and routing checks only, and a "(1)" a run of the slack check
only. The release-1.2 record lists the spare-cell runs. The metal fix's
runs (stage "metal fix") report the flow's own timer on the fix's
extraction, which reads setup 5.6 ps lower than sign-off on the same
layout; the runs marked * were made from uncommitted edits, and the
release-1.3 record gives all four.

Release 1.1 trials
------------------

Each trial was built from the same placement to the ECO with
``THREADS=8`` and judged first by the hold buffers that the repairs put in
before detailed routing and the worst hold at global routing (the flow's
own figure), then by the final count (``make hold-classes``). Rows marked
(*) are the committed change with a part taken out, and were not
committed. Builds before 6308e40 carry a wrong end of chain 14: the
restitch moved the input of one inverter of the solver onto the chain end,
which the equivalence proof and the gate-level bench of the sign-off run of
52719a5 caught.

==========================  =======  ==========  ========  =======  =====================================================
Trial                       Commit   Before      Hold at   Final    What it taught
                                     routing     global
                                                 route
==========================  =======  ==========  ========  =======  =====================================================
release 1.0                 ed65642  11,923      +25.0 ps  13,516   8,784 buffers on scan links, 3,264 on macro pins
chain order                 08a5773  5,735       +19.9 ps  8,998    13,465 links inside one leaf; the ECO still adds 3,146
chains as 1.0 (*)           9726115  8,310       +20.0 ps  8,508    repair under the margin alone saves 5,000
order, no Vt, no HB (*)     9726115  5,527       +20.0 ps  5,665    order and repair under the margin together
order, Vt, no HB (*)        9726115  3,431       +20.0 ps  3,579    RVT on 2,194 slack-rich flops saves 2,100
order, Vt, HB, padding      d02abd6  2,913       +20.0 ps  6,358    the router's padding adds 3,328 in the ECO
order, Vt, HB, no padding   9726115  2,387       +20.0 ps  2,517    delay cells save 1,060, mostly on macro pins
port buffers at pins        861de67  n/a         n/a       2,836    sign-off: setup +30.0 ps, hold at FF +15.4 ps
ECO on OpenROAD RC          52719a5  n/a         n/a       2,976    sign-off hold at FF +18.8 ps; chain 14 end broken
chain end fixed             13869db  n/a         n/a       2,931    whole sign-off PASS, recorded; released as 4d16787
==========================  =======  ==========  ========  =======  =====================================================

Two clock trials for the macro inputs were not taken and not committed.
Three ``BUFx4`` after each macro clock leaf left 7,086 hold buffers at the
tree (5,807 on macro pins), because a later macro clock makes the macros'
input hold worse, and put the macro clocks at 358 ps at SS. Moving each
macro clock pin one level up the tree gave 3,841 at the tree but 7,980 in
the end, because the long clock wire to each macro left hold at the macro
inputs at 6.8 ps in the routed stage.

Records: release, release-1.1, release-1.2 (spare cells and their trials), release-1.3 (the metal fix and its trials), release-1.3.1 (the 1.3 layout signed off), release-1.4 (clock gating, with its builds), release-1.4.1 (the bench at every clock phase and at shorter core_clk periods), release-1.5 (the 1.2 GHz grade, the 1.4 layout at 833 ps and the runs above), release-1.5.1 (the bench and CI of 1.5.1, on the layouts of 1.5), hold-classes, compactor-closure, hold-ff (with the scan-hold trial), trial-placement, first-route, bench-integration (testbench against
the RTL), bench-speed (the testbench's run time), first-access (first-cycle accesses on every kind of register), mutants, signoff-first, signoff-pass, views-check. The bench, mutant and views
runs change no layout and have no row here.
