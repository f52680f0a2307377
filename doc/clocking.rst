Franeker-ALN clock tree
=======================

``core_clk`` enters at the pin in the middle of the south edge and drives
about 14,000 scan flip-flops and the sixteen clock pins of the ten SRAM
macros. ``cfg_clk`` enters beside it and drives only the register port's
pin side, so it gets a small tree of its own. Both trees are built in
``flow/cts.tcl`` from the detailed placement.

Tree structure
--------------

=====================  ====================================================
Item                   Choice
=====================  ====================================================
Buffers                ``BUFx12`` and ``BUFx16f`` in LVT, root ``BUFx16f``
Leaf clusters          at most 24 clock pins
Skew bound             40 ps for the tree builder
Trunk                  M5 and M6, twice the width and twice the spacing
Leaf nets              M4 to M7, default rule
Estimate               clock wire resistance and capacitance of M5
=====================  ====================================================

The trunk is every clock net that drives only clock buffers. It is given
the ``clock_trunk`` rule and kept to M5 and M6, where the resistance per
micron is about a third of the platform's default estimate for clock
wires. The leaf nets keep the default rule, because the wider rule costs
pin access in the register rows.

The macro clock pins stay on the register tree as sinks. The tree builder
gives each of them a leaf of its own and balances it with the registers
around it. A trial that took them off before the tree and joined them to
the nearest register leaf afterwards made them arrive up to 80 ps late,
and hold at the macro inputs then failed by 73 ps.

Clock gates
-----------

Revision 1.4 has 60 clock gates on ``core_clk``, all ``ICGx1`` cells in
LVT behind the ``aln_clock_gate`` wrapper: the four of earlier releases
(extractor, edge-bin loader, pairing and refit datapath, register file),
one on each candidate and edge-bin macro, one on each line-buffer read
clock and write clock, and 38 on register banks of the compactor, the tile
control and the result register. The specification lists each gate with
its enable and expected duty (section Clock gating).

Each gate is a sink of the register tree, and the tree builder builds a
tree of its own below every gate that drives more than a few clock pins,
then balances each gated branch against the free ones. A macro gate drives
only its macro's clock pin, so the gate stands where the macro's leaf
buffer stood, one ICG stage earlier in the tree, and the macro's clock
arrives about where it did in release 1.3: the earliest macro pin 4.8 ps
earlier and the latest 11.5 ps later at SS. No macro pin was taken off the
tree or joined by hand. The hold cells on macro inputs stay at 1,301 (1,295
in 1.3).

===========================  ========================  ========================
Clock pins, SS / FF          Release 1.3.1             Release 1.4
===========================  ========================  ========================
Register mean                272.7 / 168.2 ps          271.2 / 167.3 ps
Macro clock pins             257.7 to 262.7 ps (SS)    252.9 to 274.2 ps (SS)
Macro clock pins             159.6 to 164.7 ps (FF)    155.6 to 174.2 ps (FF)
Insertion                    286.1 / 180.0 ps          285.6 / 184.4 ps
Skew                         28.4 / 23.3 ps            32.7 / 29.3 ps
===========================  ========================  ========================

The enables of the new gates are register outputs or a few gates from one,
so each settles long before the clock edge at its gate.

Insertion budget
----------------

The chip top balances the deskew block and the classifier to this block's
``core_clk`` latency at their interface flip-flops, so the insertion delay
must be at most 350 ps at the slow corner and the skew within 80 ps at
every corner. The plan estimated about 300 ps for an LVT tree over 50,000
cells with clock wires on M5, and about 45 ps more for the clock gates
(one ICG stage of about 35 ps at the slow corner) and the 5% late derate.
That leaves about 5 ps against the limit, so SLVT clock buffers and a
wider trunk were held in reserve.

After the tree
--------------

Once the tree is built, ``::clock_tree_built`` is set and the functional
SDC is read again, so that the port budgets count from the mean clock
arrival at the registers. The scan chains are then restitched along the
leaves of the tree (see the floorplan document), so that a shift link's
capture clock does not arrive after its launch clock, and the slack-rich
LVT flip-flops take RVT. Setup and hold are then repaired at both corners,
with the flow's hold margin on top of the 50 ps hold time that the SRAM
inputs ask for, and the design is legalised again.

The spare flip-flops (floorplan document, Spare cells) have their clock
pins tied low, so they are not sinks and the tree does not reach them.
They are made ``dont_touch`` only once the tree is built, because the tree
builder stops on a ``dont_touch`` flip-flop. A metal fix that joins one to
a leaf adds one clock pin to a leaf of about 24. In a trial on five groups
(``make spare-join``) that moved the leaf's arrival by at most 0.58 ps at
SS and left the skew unchanged.

Two ways to give the macro inputs their hold from the clock rather than
from buffers were tried and not taken. Three ``BUFx4`` after each macro's
leaf made the macro clock later, which is the wrong way for a macro's
input hold, and put it at 358 ps at the slow corner. Moving each macro pin
from its own leaf buffer to the net above left a long clock wire to the
macro (41 ps at the fast corner at one line buffer), and hold at the macro
inputs fell to 6.8 ps in the routed stage.

Measurement
-----------

``scripts/clock_report.tcl`` measures the rising-edge arrival of
``core_clk`` at every register clock pin and every macro clock pin, late
and with derates, at both corners. It reads extracted parasitics where the
stage has them and estimates from placement otherwise. It fails when the
insertion at the slow corner is over 350 ps or the skew at any corner is
over 80 ps. You run it with ``make clock-report STAGE=4_cts`` (or
``6_final``, or ``7_eco`` for the final layout).

===========  ===========  ========================  ===============  ==========  ==========
Run          Stage        Parasitics                Insertion, slow  Skew slow   Skew fast
===========  ===========  ========================  ===============  ==========  ==========
14a83fa      ``4_cts``    placement                 269 ps           20 ps       17 ps
14a83fa      ``7_eco``    extracted                 264 ps           30 ps       20 ps
q3           ``7_eco``    extracted                 275.5 ps         30.5 ps     25.2 ps
4d16787      ``7_eco``    extracted, OpenROAD       267.8 ps         26.8 ps     22.2 ps
18d7455      ``7_eco``    extracted, OpenROAD       286.1 ps         28.4 ps     23.3 ps
1.3 fix      ``8_eco``    extracted, OpenROAD       286.1 ps         28.4 ps     23.3 ps
1.4          ``7_eco``    extracted, OpenROAD       285.6 ps         32.7 ps     29.3 ps
1.5 aln      ``7_eco``    extracted, OpenROAD       288.5 ps         29.2 ps     29.3 ps
1.5 aln_1g2  ``7_eco``    extracted, OpenROAD       293.2 ps         35.6 ps     21.7 ps
w2 aln_wide  ``7_eco``    extracted, OpenROAD       276.0 ps         36.5 ps     34.5 ps
===========  ===========  ========================  ===============  ==========  ==========

Both levels of release 1.5 build the tree with the same settings. The
grade's tree (``aln_1g2``) drives 14,250 register clock pins and the 16
macro clock pins, which arrive at 257.6 to 272.0 ps at SS and 157.2 to
169.8 ps at FF against a register mean of 271.0 and 166.8 ps, so the
macros keep the arrival of release 1.4 (252.9 to 274.2 ps at SS). In
``aln`` they arrive at 259.2 to 266.8 ps at SS against a mean of 274.3 ps.
The north-port registers stand at the far end of the tree from the
south-centre root, and their leaves arrived about 45 ps before the mean at
SS and 28 ps after it at FF in the grade's trial runs, which is why that
port is registered at its pins with nothing in front of the flip-flops.

In releases 1.3 and 1.3.1, the metal fix joined the two ``EVENTS`` flip-flops to the
ungated leaves ``clknet_leaf_64_core_clk`` and ``clknet_leaf_54_core_clk``
and changed no other part of the tree. The router extended each leaf's
wiring to the new clock pin on M2 to M4 and kept the rest of it. The tree
then drove 14,032 register clock pins, and the insertion, the mean and the
skew were those of 1.2 to 0.1 ps at both corners, on the fix's final
layout.

The first tree on the full design came in at 272 ps, under the planned
345 ps, so the LVT buffers and the M5 and M6 trunk were kept. With the point
queue of the compactor the tree drives 14,030 register clock pins (run q3),
and the final layout of run q3 keeps 74.5 ps against the limit. Its macro clock pins arrive 245.0 to 256.0 ps at the slow corner,
4 to 15 ps before the mean of the registers (260.4 ps), and 152.0 to
162.4 ps at the fast corner. The tree of release 1.1 (4d16787) is built
the same way on a placement with the input buffers at their pins, and
keeps 82.2 ps against the limit, with the macro clock pins at 243.5 to
256.9 ps at the slow corner against a register mean of 257.2 ps. On the
placement of release 1.2 (18d7455), with the spare groups, the tree
builder made one more level (8 against 7) and the insertion rose to
286.1 ps, with a register mean of 272.7 ps and the macro clock pins at
257.7 to 262.7 ps. That keeps 63.9 ps against the limit.

Tree of aln_wide
----------------

The derivative ``aln_wide`` builds its tree with the settings above from
the same pin at the south centre. Its die is 205.956 x 159.030 um, and
``core_clk`` enters at about (103, 0) um, so the far corners lie about
262 um from it in Manhattan distance. In the base's die of 179.388 x
182.520 um, with the pin at about (89, 0) um, they lie about 272 um away.
The targets stand: at most 350 ps of insertion at SS and at most 80 ps of
skew at every corner. In both levels the latest clock pin is a register of
the pairing unit's comparators.

The tree builder's figures (``4_cts.log``) of run w2 against those of the
release 1.5.1 build of ``aln``:

========================  ===================  ===================
Item                      ``aln_wide``, w2     ``aln``, 1.5.1
========================  ===================  ===================
Clock buffers             777                  792
Leaf buffers              697                  711
Levels from the root      5 to 7               6 to 8
Trunk nets on M5 and M6   143                  144
Clock wire                23,169 um            24,451 um
Latency, estimated        240.5 to 266.7 ps    249.2 to 274.4 ps
========================  ===================  ===================

``scripts/clock_report.tcl`` on the final layout (``7_eco``, extracted
with OpenROAD, ``clock_report.log``) gives, at SS and FF:

===========================  ========================  ========================
Clock pins, SS / FF          ``aln_wide``, w2          ``aln``, 1.5.1
===========================  ========================  ========================
Register clock pins          14,248                    14,248
Register mean                259.3 / 155.6 ps          274.3 / 169.4 ps
Macro clock pins (SS)        239.5 to 253.5 ps         259.2 to 266.8 ps
Macro clock pins (FF)        137.8 to 154.2 ps         156.1 to 164.4 ps
Insertion                    276.0 / 172.4 ps          288.5 / 185.4 ps
Skew                         36.5 / 34.5 ps            29.2 / 29.3 ps
===========================  ========================  ========================

The shorter reach takes one level out of the tree and 12.5 ps out of the
insertion at SS, which leaves 74.0 ps against the limit. The skew grows by
7.3 ps at SS and 5.2 ps at FF, because the earliest clock pin at both
corners is a macro's (``u_lb_ram5.u_macro/wclk`` at SS and
``u_cand_ram0.u_macro/clk`` at FF). The macros arrive 5.8 to 19.8 ps
before the register mean at SS, against 7.5 to 15.1 ps in the base. The
skew still keeps 43.5 ps against its limit at SS. These are the flow's
own figures for run w2. The sign-off run of ``aln_wide`` measures them
again on its own extraction, and this document does not give its figures.
