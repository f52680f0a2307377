Whole sign-off run, passed
==========================

Commit 14a83fa was checked out afresh, built from an empty build folder
with ``make gds views`` (3 minutes on 8 threads, synthesis included) and
judged by the whole sign-off command with ``--record``. The verdict is
SIGNOFF PASS: 27 checks passed, and lock, frozen, antenna, rebuilt, levels,
faults and record had nothing to judge. Lock had no locked folder beside
that checkout; in CI, which has one, it passes.

The change from the first run is the routing floor: with signals on M2 to
M7 the two V0.M1.AUX.3 markers are gone, and setup improved as the router
no longer spends M1 on short jogs.

==========================  ==================  ==================
Figure                      signoff-first       signoff-pass
==========================  ==================  ==================
Setup slack, func SS        +20.2 ps            +46.7 ps
Hold slack, func FF         +8.7 ps             +11.8 ps
Hold slack, func SS         +34.2 ps            +32.7 ps
Clock latency, skew         230 ps, 25 ps       232 ps, 26 ps
Port skew                   13.9 ps             10.9 ps
DRC markers judged          2                   0
Placed cells                63,610              63,976
Cell area                   9,907 um2           9,928 um2
Power (typical, workload)   85.4 mW             85.4 mW
IR drop                     1.30%               1.30% (9.1 mV)
Coverage, lines/branches    passed              99.7% / 98.1%
Mutants, all/control        passed              90% / 70%
==========================  ==================  ==================

The project's own checks on the same build:

* floorplan check: all passed, utilization 57.3% of the 175.07 x 178.20 um
  core at placement, 16 chains of 12,784 flops, 1,431 slice registers in
  place and in order;
* clock insertion and skew (own script, over 12,733 register and 16 macro
  clock pins): 268.6 ps at SS (mean 254.2 ps, macros 237 to 250 ps), skew
  31.8 ps at SS and 23.7 ps at FF;
* SLVT share: 4,023 of 63,976 cells, 6.3%;
* scan shift through all 16 chains and the four-state reset check: passed.

Not judged or estimated: the macros have typical timing views only, so
paths that touch them, their power and the IR drop are estimates; the DRC
deck ran on a sample of the die's windows; ASAP7 has no antenna rules and no
LVS deck, so LVS traced metal and vias to the pins without extracting
devices; the RTL match rests on random cycles for 945 of 40,000 compare
points.

The scan shift simulation was also run on a copy of this netlist with the
middle flop of chain 3 taking a constant scan input (``make
scan-shift-broken``). It failed as it should::

   scan_shift_tb: chain 3 length 848, 65 bits checked, 30 errors
   scan_shift: FAIL (simulator exit 1)
