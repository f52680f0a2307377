First access after a reset, by register
=======================================

The testbench's first-cycle trials aimed their register accesses at
``MAG_THRESHOLD`` alone (``ID`` in the configuration-reset loop, ``EVENTS``
in the events run). A block that kept a counter or an ``EVENTS`` bit through
a core reset, or lost a write of ``CTRL.ENABLE`` or a clear of ``EVENTS`` in
the first cycle out of a reset, passed the whole list. The bench now aims
at every kind of register, and the interface document's first-cycle table
states what each kind gives. The RTL is unchanged.

Trials
------

In the port-reset run the 14 core-reset rounds take ``MAG_THRESHOLD``,
``CTRL``, ``TILES``, ``STATUS`` and ``EVENTS`` in turn. Each round reads
and writes the register with the access cycle in the last cycle of reset,
the first cycle out of it and the one after, and reads it before the reset
to show the value that the reset must clear. ``TILES`` and ``EVENTS`` get
that value from a short tile, which ``w_pix_last`` ends at its eighth beat.
Its result, flagged as a framing error, is offered within 50 cycles of the
last beat, where a whole tile takes 32,768 cycles to send. The held-result
trial, which gave a whole flat tile, now uses a short tile too, and that
saves more cycles than the new trials add.

================  =====================  ========================  ==========================
Register          Before the core reset  Read in or near cycle 1   Read after a write
================  =====================  ========================  ==========================
MAG_THRESHOLD     0x0AAA                 256 (reset value)         0x555 (written)
CTRL              1                      0                         1 (``ENABLE`` written)
TILES             1                      0                         0 (read only)
STATUS            2 (``BUSY``)           0                         0 (read only)
EVENTS            1 (``SINK_WAIT``)      0                         0 (nothing left to clear)
================  =====================  ========================  ==========================

The events run reads and writes ``EVENTS``, ``CTRL``, ``TILES``, ``STATUS``
and ``MAG_THRESHOLD`` for a request held through a configuration reset, one
first sampled at R3 and one a cycle later. Both ``EVENTS`` bits are set, a
tile is in flight and five results have transferred, so the reads must give
3, 1, 5, 2 and the threshold as it was. A clear of ``SINK_WAIT`` at R3 must
leave ``BACKLOG``, and so must a write of 1 to ``SINK_WAIT`` a cycle later
with ``BACKLOG`` alone set, which leaves the bit for the clear of both that
follows. A first version cleared ``BACKLOG`` there, so that the clear of
both after it found nothing to clear and proved nothing. Every case run
also reads ``STATUS`` (2) and ``CTRL`` (1) and writes ``STATUS`` at each of
the three starts in its first tile.

Broken copies
-------------

Each fault was put into a copy of ``rtl/aln_regs.sv`` in the build folder.
The bench was built in the simulator's compiled mode, and the port-reset
run (``+test=port_reset +events +cfg_ppm=280 +period_ns=1``) was run on
each copy. Every run ends in ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - First failing lines
   * - ``TILES`` cleared by the configuration reset, not by the core reset
     - ``[15479] ERROR round 2, read of TILES aimed at the last cycle in
       reset of a core reset: register 0x09 read 0x00000001, expected
       0x00000000``
   * - ``CTRL.ENABLE`` held in reset one cycle after the core reset
     - ``[13244] ERROR round 1, write of 0x1 to CTRL aimed at the last cycle
       in reset of a core reset: register 0x00 read 0x00000000, expected
       0x00000001``, and the same in the first cycle out of reset
   * - ``STATUS.BUSY`` read from a copy that the core reset does not load
     - ``[19922] ERROR round 3, read of STATUS aimed at the last cycle in
       reset of a core reset with a tile in flight: register 0x08 read
       0x00000002, expected 0x00000000``
   * - A clear of ``EVENTS`` lost in the first access after a configuration
       reset
     - ``[239212] ERROR write of 0x1 to EVENTS in the first cycle after a
       cfg reset: register 0x0d read 0x00000003, expected 0x00000002``, then
       ``[239316] ERROR cleared by a write in the first cycle after a cfg
       reset: register 0x0d read 0x00000003, expected 0x00000000`` (run
       again on the bench whose write a cycle later leaves ``BACKLOG``)
   * - ``CTRL.ENABLE`` cleared by the configuration reset too
     - ``+case=r2``: ``[17064] ERROR CTRL held through the cfg reset in
       mid-tile: register 0x00 read 0x00000000, expected 0x00000001``, and
       the same at the two other starts

On the last copy the port-reset run stops on the watchdog (``no transfer
for 200001 cycles (results 3 of 7)``), because the configuration reset
after the first timed clear stops the tiles before the events run's reads
of ``CTRL``. The clean RTL passes every run.

Run time
--------

The sign-off command's ``design,bench`` runs of ``aln`` (twice each) and
``aln_1g2`` before the change (commit 1a7a878) and after it, on a shared
machine. The wall times are those of each run's Verilator report line.
They vary by up to half between repeats of the same run, so the cycle
counts are the firmer measure. Only the port-reset run changes in length.

==================  ==============  =============  ==========================  =============  ============
Run                 aln before (s)  aln after (s)  aln_1g2 before / after (s)  Cycles before  Cycles after
==================  ==============  =============  ==========================  =============  ============
workload            2.88, 2.54      3.02, 2.27     3.25 / 2.58                 139,891        139,891
random              3.37, 2.39      2.77, 1.95     3.32 / 2.02                 147,997        147,997
r1                  2.79, 2.06      2.20, 2.50     3.83 / 1.98                 74,099         74,099
r2                  0.69, 0.54      0.67, 0.53     1.25 / 0.42                 39,873         39,873
r3                  3.49, 2.89      2.82, 3.60     4.03 / 2.97                 143,890        143,890
r4                  5.46, 4.03      4.74, 4.42     4.92 / 3.42                 265,177        265,177
r9                  2.77, 4.30      3.07, 2.46     4.41 / 3.48                 138,331        138,331
reset               2.72, 1.71      1.71, 2.08     3.46 / 2.09                 119,687        119,687
corner              5.53, 4.78      4.44, 4.81     6.11 / 4.21                 332,916        332,916
sq20 to flush       15.80, 8.30     6.99, 6.09     8.38 / 6.05                 513,245        513,245
b2b                 4.79, 3.18      5.02, 3.04     5.06 / 3.84                 195,792        195,792
port_reset, events  4.45, 4.49      4.07, 2.77     4.46 / 2.90                 314,478        290,237
Total               54.8, 41.2      41.5, 36.5     52.5 / 36.0
==================  ==============  =============  ==========================  =============  ============

The cycles are those of ``aln`` at 1.0 ns. The port-reset run of
``aln_1g2`` takes 293,240 cycles, against 316,345 before. The sign-off
command gave no note on the list's length after the change, and noted 42 s
for ``aln_1g2`` and 52 s and 41 s for ``aln`` before it.

``make bench-periods`` passed 36 of 36 runs at 0.9, 0.833 and 0.8 ns.
``make bench-periods-broken`` passed: the list passes on its copy at the
nominal relation, and the port-reset run fails at 0.9, 0.833 and 0.8 ns on
a missing acknowledge.

Not tried
---------

No trial places an event in the access cycle of a clear made in the first
cycle after a configuration reset, which the table gives as in any other
cycle. ``POINTS_DROPPED``, ``EDGES_DROPPED`` and ``FRAMING_ERRORS`` are not
aimed at a first cycle; ``FRAMING_ERRORS`` is read as 1 before and 0 after
the core resets of the ``TILES`` and ``EVENTS`` rounds. ``STATUS`` is aimed
at with ``BUSY`` set and ``FRAMING_HALT`` clear, because the write of
``ENABLE`` before each round clears ``FRAMING_HALT``. The configuration
resets that repeat until a result transfers still read ``ID`` alone.
