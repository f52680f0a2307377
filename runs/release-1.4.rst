Release 1.4
===========

Release 1.4 is an all-layer revision of release 1.3 that gates the clocks
of the ten macros and of rarely loaded register banks. The function is that
of 1.3: the ``EVENTS`` logic was folded into the RTL from the 1.3 patch,
and the testbench is the 1.3 bench, locked as released (bench 16 of 16,
the ``+events`` port-reset run included). The metal-fix flow of 1.3 left
the working tree.

What changed, and why
---------------------

The sign-off power report of the 1.3 layout (87.5 mW) showed every macro
clocked in every cycle, with the views charging 1.345 pJ on each clock
edge whatever the chip enable, and only four clock gates in front of
14,083 registers. Release 1.4 adds 56 gates, all ``aln_clock_gate``
instances with ``scan_en`` on the test enable:

* one in each candidate and edge-bin wrapper, enabled by the chip enable;
* one on each line-buffer read clock and one on each write clock, enabled
  by the port's enable;
* 38 on register banks: the 32 point-queue entries, the queue slots, the
  compactor's output entry, class, candidate write and region flags, the
  two configuration copies and the result register.

The gate list, each gate's reference enable and its expected duty are in
the specification (section Clock gating) and ``doc/clock_gates.csv``.
``make gate-duty`` (``scripts/gate_duty.py``) checks them on the workload
run, in CI and in ``make signoff`` (review finding P2).

Builds on the way
-----------------

Each build ran from synthesis to the final layout with ``THREADS=8`` in 3
to 5 minutes. Slack is the flow's own figure at the end of the ECO (the
router's extraction) and, where run, the sign-off command's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 10 40

   * - Build
     - Change
     - Setup SS
     - Hold FF
     - What it showed
   * - 1
     - gates in the RTL
     - +24.2 ps
     - +19.2 ps
     - sign-off: setup +29.3, hold +14.4 ps (``scan_in[0]``), 10 slew misses
   * - 2
     - ECO reads the SDC after the extraction; scan enable tree repaired with ``scan_en`` free
     - +19.7 ps
     - +19.3 ps
     - sign-off: setup +28.5, hold +19.0 ps, electrical clean, power 72.0 mW; ``rtl`` failed
   * - 3
     - queue entries and copies in their own blocks
     - +12.1 ps
     - +19.3 ps
     - the sign-off RTL check passes
   * - 4
     - setup margins 20 ps (tree, global route) and 28 ps (ECO)
     - +11.1 ps
     - +19.5 ps
     - 42.2 ps before the ECO, 14.7 ps after it on OpenROAD's extraction
   * - 5
     - hold repair keeps the setup margin
     - +31.7 ps
     - +17.4 ps
     - OpenROAD's extraction +38.9 / +19.1 ps; the release layout

Build 1 met every slack in sign-off but hold at FF, where the port
budget of ``scan_in[0]`` counted from a different register clock pin in
the flow than in sign-off. The functional SDC picks the pin nearest the
mean arrival when it is read, and the ECO read it before the extracted
parasitics, so the flow chose a pin 5.7 ps later at FF and saw 20.3 ps
where sign-off saw 14.4 ps. The ECO now reads the SDC after the SPEF.
The ten slew misses (336 ps against 320 ps at SS) were on the scan
enable tree, which the functional SDC holds constant and so never
repairs; the ECO now repairs it once with the case analysis lifted.

Build 2's first full sign-off run failed ``rtl``: the point-queue entries
and the configuration copies were arrays written from one process per
gated clock, which the command's RTL reader keeps as a memory with many
clocks. They are now registers of their own generate blocks (build 3).

Build 3 left setup at SS at 12.1 ps in the flow, on a subpixel product in
the extractor whose capture leaf arrives 45 ps before its launch. Setup
had been repaired to 0 ps after the tree and on global routes and to 5 ps
in the ECO, which does not give the 25 ps target. Build 4 raised those
margins, and the ECO's timing before its edits was 42.2 ps, but its hold
repair took the edge-port paths to 14.7 ps, because the hold passes left
setup no margin. Build 5 gives each hold pass the setup margin of its
stage. Setup at SS then rose to +39.6 ps in sign-off, and hold at FF
stays at the ECO's scan-link margin of 19 ps.

Power
-----

From the sign-off power report on the workload (``case=workload``, TT),
sorted by ``make power-classes``:

===================================  ===========  ===========
Class                                1.3.1        1.4
===================================  ===========  ===========
Registers                            13.656 mW    11.760 mW
Clock tree                           6.143 mW     5.178 mW
Other logic                          3.343 mW     3.360 mW
Registers, clock tree and logic      23.142 mW    20.298 mW
Macros, their views                  44.365 mW    31.876 mW
Macros, allowance (2 mW each)        20.000 mW    20.000 mW
Total                                87.506 mW    72.174 mW
===================================  ===========  ===========

::

  # registers, clock tree and other logic 20.298 mW, independent of the macro views
  # macros 31.876 mW from their views, an upper bound where a view charges a deselected clock edge, and 20.000 mW of allowance apart

The compactor's registers fell from 2.1 to 0.25 mW, and the clock tree by
1.0 mW, since the trees below the new gates toggle only with their
enables. The macro part is an upper bound (review finding P1): its 12.5
mW saving is what the views charge for a deselected edge, which a
compiled SRAM's is not known to match. The IR allowance is the same in
both columns.

Clock-gate duty
---------------

``make gate-duty`` on the release build (excerpt)::

  gate_duty: u_cand_ram0.u_clock_gate  0 ff  edges   4406  enable   4406  stray 0  duty  3.147%  expected 3.2%  ok
  gate_duty: u_lb_ram0.u_read_gate     0 ff  edges 130816  enable 130816  stray 0  duty 93.445%  expected 93.4%  ok
  gate_duty: u_compactor.u_slot_gate 248 ff  edges   8556  enable   8556  stray 0  duty  6.112%  expected 6.1%  ok
  gate_duty: u_result_out.u_clock_gate 64 ff edges      4  enable      4  stray 0  duty  0.003%  expected 0.003%  ok
  gate_duty: 139993 core_clk cycles from the first reset
  gate_duty: PASS, 60 gates, none above its enable or its expected duty, netlist compared

``make gate-duty-broken``, with both candidate gates enabled by
``loop_owns`` as well as by the access::

  gate_duty: FAIL excess: u_cand_ram0.u_clock_gate: 9499 edges against 4406 enable cycles (5093 edges too many)
  gate_duty: FAIL excess: u_cand_ram1.u_clock_gate: 10749 edges against 4929 enable cycles (5820 edges too many)
  duty_broken: PASS, the check fails on the edges above the ce_in cycles of u_cand_ram0.u_clock_gate, u_cand_ram1.u_clock_gate

The broken copy's gates run at 6.8% and 7.7%, not the 54% of finding P2,
because ``loop_owns`` covers only the pairing of a tile.

Release build
-------------

The release commit is 0a0aaaa. It was built from a clean checkout of that
commit, beside the lock folder, with an empty build folder, by ``make
signoff THREADS=8`` in 33 minutes (a CI run of the same tree shared the
machine for 14 of them). The final DEF has the SHA-256
``25427c33c15964f9299efe6511b3ffe6ac2257d26e771b2eee964683af556fe1``, the
same as the development build from which ``runs/signoff.csv`` was
recorded, so the ``record`` check compares the same layout. From the
sign-off run of ``make signoff``::

  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
          pass total: 72.17 mW on the run case=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed
          pass drop/VDD: 1.246 % (at most 3), 8.72 mV at u_lb_ram5.u_macro (6.34, 166.272)
          pass drop/VSS: 1.1643 % (at most 3), 8.15 mV at u_lb_ram2.u_macro (6.34, 77.712)
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of ``make signoff`` passed: the floorplan and spare
checks of the placed and final layout and their broken copies, the
endpoint check and its broken copy, the views check at SS and FF, the
SLVT share, scan shift through all 16 chains, the four-state reset check,
both equivalence proofs, the clock report, the hold classes, the port
nets, the spare join trial, the duty check and its broken copy, and the
power by class. The own figures::

  clock_report: slow mean  271.2 ps, skew  32.7 ps, macros  252.9 to  274.2 ps
  clock_report: fast mean  167.3 ps, skew  29.3 ps, macros  155.6 to  174.2 ps
  hold_classes: macro pins                        1301       848        -
  hold_classes: 3162 hold buffers in 7_eco
  vt_share: SLVT 8.7% (limit 35%)
  check: ok   969 spare cells, 1.43% of 67758 placed cells (range 1.0% to 2.0%), 122.17 um2, 1.13% of their area

``signoff run signoff/aln.toml --release`` on the same build, with its own
``--out``, in 15 minutes, while the own checks ran::

  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME) passed on the same tree in 14
minutes.

Figures
-------

=====================================  ===================  ===================
Figure                                 1.3.1 (cedc778)      1.4
=====================================  ===================  ===================
Setup SS, func / scan                  +30.8 / +739.6 ps    +39.6 / +735.7 ps
Setup TT / FF, func                    +155.2 / +223.2 ps   +161.8 / +229.7 ps
Hold SS / TT / FF, both modes          +43.2 / +29.0 /      +45.3 / +28.9 /
                                       +19.1 ps             +19.2 ps
Port skew, core_clk at SS              10.4 ps              12.5 ps
Insertion SS / FF (own)                286.1 / 180.0 ps     285.6 / 184.4 ps
Skew SS / FF (own)                     28.4 / 23.3 ps       32.7 / 29.3 ps
Macro clock pins at SS (own)           257.7 to 262.7 ps    252.9 to 274.2 ps
Hold cells (own)                       3,080                3,162
Hold cells on macro pins (own)         1,295                1,301
Power, workload                        87.5 mW              72.2 mW
IR drop VDD / VSS                      1.31% / 1.22%        1.25% / 1.16%
SLVT share (own)                       6.2%                 8.7%
Placed cells                           68,337               67,758
Synthesized cells                      59,657               58,811
Spare cells, worst reach (own)         969, 27.43 um        969, 27.43 um
Coverage, lines / branches             99.8% / 98.2%        99.8% / 98.0%
Mutants, all / control                 29 of 30, 15 of 20   29 of 30, 15 of 20
Views check, worst gap (own)           -18.0 ps             -18.6 ps
=====================================  ===================  ===================

Hold at FF is the ECO's scan-link margin (19 ps) in both releases. Setup
at SS moved from +30.8 to +39.6 ps because the repairs now aim at 20 and
28 ps and the hold cells keep that margin. The SLVT share rose with the
higher setup margins. The layout picture is ``runs/layout.png``.

Not checked, or weak
--------------------

* The sign-off RTL check proves 13,152 of 14,099 register next states and
  rests 953 on 20,000 random cycles. The project's own proofs chain the
  final netlist to the synthesized one register by register.
* The mutants drawn by the command fell on no new gate enable. Survivors
  94 and 103 hold the extractor's gate open and are argued in
  ``runs/mutants.rst``, as before.
* For the register banks, the duty check's reference enable is the gate's
  own enable expression.
* The port-reset run (core reset at 14 phases of a read and a write,
  configuration reset at 10 phases with a read in its first cycle after)
  passed on the RTL and, in the command's gate runs, on the synthesized
  and final netlists from four starts each (review finding P3). The core
  reset test waits for the interrupted access to end before its next
  access, so an access in the very first cycle after a core reset is not
  applied.
