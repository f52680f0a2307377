Testbench run time
==================

The sign-off command runs the bench list (twelve runs) on the RTL, and its
gate-level and mutant checks repeat the list many times, so it notes a list
that takes over 40 s. The release 1.5 bench took 47 s in a sign-off run of
``--only design,bench``::

   PASS  bench        16 of 16 items passed, 52 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow

Cause
-----

The runs were profiled with ``perf record -e cpu-clock`` on the sign-off
command's own build. The table gives the share of samples in the bench's
threads (its initial blocks and the arithmetic helpers they call), in the
simulator's thread scheduling, and in the design with the simulator's region
evaluation (which also holds the bench's small always blocks). The rest is
in the C and C++ libraries.

======================  =============  ==========  =====================
Run                     Bench threads  Scheduling  Design and regions
======================  =============  ==========  =====================
workload                30.7%          5.4%        59.0%
r1                      66.6%          2.5%        28.0%
corner                  21.6%          6.1%        67.0%
sq20 to flush           18.4%          6.3%        69.3%
port_reset with EVENTS  5.5%           7.3%        81.6%
======================  =============  ==========  =====================

Almost all of the bench's share was the pixel source. For every pixel it
walked every rectangle that covered the pixel's row and took the horizontal
coverage in 64-bit signed arithmetic, which the simulator calls as helper
functions. The top entries of r1 were those helpers::

   12.98%  VL_EXTENDSIGN_Q
   10.80%  VL_EXTENDS_QQ
    4.32%  VL_GTS_IQQ
    4.03%  VL_LTS_IQQ

Fix
---

The pixel source now sums each column's covered area once a row, and
visits for each rectangle only the columns from x0 / 16 to (x1 - 1) / 16,
outside which its coverage is zero. The coverage function and the rest of
the pixel formula are unchanged, so every beat carries the same data. No
check, message or stimulus was changed.

To show that, a copy of the bench was given a trace that writes every port
at every edge of both clocks. The traces of all twelve runs, each of 96,563
to 1,283,216 lines, were identical before and after the change at 1.0 ns and
at 0.833 ns, and the bench logs at 1.0 ns differed only in the simulator's
timing lines.
A broken copy that leaves out the last column of each rectangle changed the
traces of all twelve runs and failed ten of them.

Results
-------

Each run was timed alone by the simulator's own wall-clock figure, best of
three rounds with the old and new bench alternating, on a machine shared
with other work. Every run printed
``BENCH PASS``.

=========================================  ========  =======
Run                                        Before    After
=========================================  ========  =======
workload                                   2.00 s    1.50 s
random                                     2.23 s    1.62 s
r1                                         2.09 s    0.78 s
r2                                         0.65 s    0.54 s
r3                                         2.91 s    1.48 s
r4                                         3.54 s    2.76 s
r9                                         2.65 s    1.52 s
reset                                      2.10 s    1.48 s
corner                                     5.51 s    4.16 s
sq20, sq60, burst, dense, stop, flush      8.43 s    5.55 s
b2b                                        3.10 s    1.84 s
port_reset with EVENTS                     3.04 s    2.92 s
Total                                      38.3 s    26.2 s
=========================================  ========  =======

In the sign-off runs of ``--only design,bench`` the runs took 30.4 s in all
for ``aln`` and 32.7 s for ``aln_1g2`` (0.833 ns), with 16 of 16 items
passed and no note on the run time. ``make bench-periods`` passed 36 of 36
runs at 0.9, 0.833 and 0.8 ns, and ``make bench-periods-broken`` passed as
in release 1.5, with the list passing at the nominal relation and three runs
failing on a missing acknowledge at the other phases.

What is left
------------

After the change the bench's threads take 3.5% to 4.6% of a run and the
simulator's thread scheduling 7% to 8%. The design with its region
evaluation takes 83% to 85%, so the run time now follows the number of
cycles simulated. The list simulates about 2.43 million core_clk cycles,
nearly all of them pixel beats of the cases' tiles. The largest wait without
traffic is the 3,000 cycles after each case's last result, before the final
register reads. It is about 2% of the cycles, and it was kept, because a
shorter wait would change the stimulus at the register port.
