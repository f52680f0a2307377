First whole sign-off run
========================

The layout of commit 5a39da1 (the closed layout, with the synthesized
netlist from before the loader's slot multiplexer, which the equivalence
check proves equal) went through the whole sign-off command for the first
time. Twenty-four checks passed, among them slack in both modes at every
corner, clocks, electrical, gate-level simulation, equivalence and the RTL
match, power, IR drop, LVS, routing, coverage and mutants. Five failed:

* structure: ``s_cfg_wdata[31:13]`` are read by nothing, because no
  register has a writable bit above 12. They are now listed with that
  reason.
* crossings: the scan-mode entry for the two resets matched no crossing,
  because the check searches only the functional mode. The entry was
  removed.
* sdc: the configuration gave the scan ports no input and output budget in
  func mode, although the constraints do. The entries now state 40% of each
  chain's clock.
* drc: two markers of one rule in the 69 windows that the deck ran on::

     V0.M1.AUX.3 47.664 36.036 47.682 36.054
     V0.M1.AUX.3 47.484 35.496 47.502 35.514

  Both sit under short router wires on M1 (``M1 ( 47493 35487 ) ( * 35505 )``)
  that widen a cell's pin over its V0 cut. Signals now route from M2 up,
  with pin access through V1.
* record: there was no ``runs/signoff.csv`` yet.

======================  ==============
Figure                  Value
======================  ==============
Setup slack             +20.2 ps (func, SS)
Hold slack              +8.7 ps (func, FF)
Clock latency, skew     230 ps, 25 ps
Power                   85.4 mW (typical, workload)
IR drop                 1.30% (9.1 mV)
Placed cells            63,610 (9,907 um2)
Utilization             62.8% of the rows
DRC markers judged      2 (51,894 in rules that stock blocks break too)
======================  ==============

The RTL match rests partly on random simulation: 945 of 40,000 compare
points (among them ``u_compactor.pick_extra_q[1]`` and the loader's dropped
flags) were not proved and passed 20,000 random cycles. Power and IR drop are
estimates, because the macros have typical views only and their power is
the specification's 2 mW each.
