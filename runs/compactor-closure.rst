Closure with the point queue
============================

The compactor was rewritten after the freeze (commit a61d3ea), because the
one-point-a-group rule dropped points of tiles that hold far fewer than 256.
It now queues every point of a step in 32 entries, stalls the extractor for
up to 96 cycles a tile, and chooses primaries per axis in 64 x 32 px
regions. The design was then taken through the whole flow inside the
frozen outline and through the whole sign-off.

Synthesis and layout
--------------------

Run ``q1`` built commit a61d3ea's RTL with the layout scripts of that
commit (hold repaired to 15 ps before routing and 5 ps in the ECO).

=========================  ==================  ==================
Figure                     14a83fa (before)    q1 (a61d3ea)
=========================  ==================  ==================
Synthesized cells          54,541              59,464
Compactor cells            1,612               5,968
Registers                  12,784              14,081
Cells in the final DEF     63,976              69,154
Utilization, placed        57.3%               60.5% (62.0% after the tree)
Setup, SS (sign-off)       +46.7 ps            +22.7 ps
Hold, FF (sign-off)        +11.8 ps            +8.8 ps
Insertion, SS (own)        268.6 ps            275.3 ps
Skew, SS / FF (own)        31.8 / 23.7 ps      31.1 / 24.9 ps
SLVT share (own)           6.3%                5.2%
Router violations          0                   0
=========================  ==================  ==================

The worst setup paths are still the comparators' multipliers in the pair
loop (cycle 4), which the change did not touch; they lost 24 ps to the
denser placement::

   0.0227 u_compare.normal_x3_q[1] -> u_compare.nx_dy_q[22]   (func, SS)
   0.0247 u_solver.step_q[2] -> u_solver.move_product_q[17]

The worst hold paths at FF were the pixel port's inputs into the beat
register (``w_pix_data[63]`` to ``beat_data_q[63]``, +8.8 ps) and scan
shift paths. The hold repair targets were raised afterwards (commit
fe38c71, record ``hold-ff``), which the table in the README follows.

Sign-off of q1
--------------

``signoff run signoff/aln.toml -j 6`` on the q1 build passed every check
that had finished when this record was written: lock, placement, size,
design, grid, structure, equiv, lvs, crossings, macros, coverage,
electrical, parasitics, slack, corners, routing, rtl, power, bench,
constrained, exceptions, clocks, sdc, ir (1.22%, 8.55 mV at 87.7 mW),
gatesim, drc, mutants and goals (bench_tile_cycles 32,864, die area
32,742 um2). It ended in SIGNOFF FAIL on ``record`` alone::

   fail cell_area_um2: 10902, recorded as 9928 (within 199)
   fail setup_slack_ns: 0.022663, recorded as 0.046711 (within 0.02)
   fail synth_cells: 59464, recorded as 54541 (within 1.09e+03)

The recorded figures are those of 14a83fa. A ``--record`` run on the final
build renews them and has not been run.

Run ``q2`` is a clean clone of commit fe38c71 (raised hold targets) built
from an empty folder. Only slack, electrical, routing and clocks were run
on it, and all passed: setup +19.7 ps at SS, hold +17.8 ps at FF.

Mutants
-------

The CI run of commit 555a891 (``--only lock,design,bench,coverage,mutants``)
caught 29 of 30 mutants over all modules and 14 of 20 in control logic
(bars 85% and 70%). Every mutant drawn in the compactor was caught.
Survivors: 25 (solver step decode), 93 (loop busy flag), 94 and 103 (the
extractor's clock-gate activity term held on), 99 (solver ``new_y_q``
load), 100 (solver divide steps with a small determinant) and 106 (first
surplus entry). Mutant 100 was caught at 14a83fa by the 6 x 6 px square of
the ``corner`` case. With the new compactor that tile keeps more points, its
determinant no longer falls under 2^45, and the mutant survives: a directed
solver case with a small determinant is missing.
