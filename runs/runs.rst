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
=====================  =======  ============  ========  ======  =========  ========  ==================  =====================

The scan-hold trial (*) was built from 638b06b with the margin split that
its record describes, which was not committed.

Records: release, compactor-closure, hold-ff (with the scan-hold trial), trial-placement, first-route, bench-integration (testbench against
the RTL), mutants, signoff-first, signoff-pass, views-check. The bench, mutant and views
runs change no layout and have no row here.
