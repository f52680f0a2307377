Release 1.4.1
=============

Release 1.4.1 is the layout of release 1.4 with a new testbench. The RTL,
the cases, the limits, the constraints and the flow are those of 1.4, and
no new test found a fault in the RTL, so the final DEF of a clean build has
1.4's SHA-256
(``25427c33c15964f9299efe6511b3ffe6ac2257d26e771b2eee964683af556fe1``).

The failing run
---------------

The 1.4 bench ran ``cfg_clk`` at 4.0 ns from 1.37 ns. At a ``core_clk``
period that divides 4.0 ns every ``cfg_clk`` edge meets ``core_clk`` at one
phase, so the register-port synchronisers, the handshake and the access
cycle of the interface document were exercised at one phase only. Its
timed clears of ``EVENTS`` planned the access cycle as ``2 * period + 4``
cycles from a ``cfg_clk`` edge, with ``period`` the ``core_clk`` edges
counted in one ``cfg_clk`` period, which holds only for a whole-number
ratio. The 1.4 bench (from 677988e) on the 1.4 RTL, in a Verilator 5.046
build, run ``+test=port_reset +events`` with ``+period_ns`` changed:

* 1.0 and 0.8 ns: ``BENCH PASS``.
* 0.833 ns: ``[182781] ERROR event in the access cycle of a clear: cfg_clk
  edge 1 in cycle 182752 gives access cycle 182756, planned 182757``.
* 0.9 ns: ``[116102] ERROR event one cycle before the access cycle of a
  clear: cfg_clk edge 1 in cycle 116075 gives access cycle 116079, planned
  116078``, and two more trials the same way.

The simulator's compiled build of the same bench fails at 0.9 and 0.833 ns
as well, in other cycles. The RTL was not at fault: the bench predicted the
cycle from a relation that the specification does not give.

The 1.4 README and record also said that the core-reset test never applies
an access in the very first cycle after a core reset. That was loosely
put: the test raised an access at the first ``cfg_clk`` edge after
``core_rst_n`` rose, whose access cycle then fell some cycles after the
synchronised reset ended, and it offered pixel beats in the cycles around
the release only in the case runs' core reset in traffic. No access was
aimed at the first cycle out of the synchronised reset.

What changed
------------

The bench is taken from release 1.4 and every check of it stays; checks
are only added or made exact.

* ``cfg_clk`` runs at 250 MHz plus ``+cfg_ppm=N`` parts per million (0 by
  default), each toggle scheduled from the clock's start so that the 1 ps
  rounding of a delay never adds up. The workload run keeps the nominal
  4.0 ns; the other eleven runs of the list have offsets of -460 to +450
  ppm, which drift ``cfg_clk`` against a 1.0 ns ``core_clk`` by 0.9 to
  1.8 ps a cycle, a whole ``core_clk`` period in 550 to 1,140 cycles.
* Every exact cycle that the bench aims at is computed from the edges that
  it has seen: the mean period of each clock since the run began and the
  last edges give the time of ``cfg_clk`` edge 1 and the ``core_clk``
  edges after it. The bench aims only from an edge 1 at least 100 ps from
  every ``core_clk`` edge and waits a ``cfg_clk`` cycle at a time for one.
  The three clear trials use it and still check edge 1's cycle against
  the plan.
* In each of the 14 phase rounds of the port-reset run, for a read and a
  write of ``MAG_THRESHOLD`` (0x0AAA before), three more accesses are each
  aimed at a core reset of their own, with ``CTRL.ENABLE`` set before it:
  the reset is planned around the access so that its access cycle is the
  last cycle in the synchronised reset, the first cycle out of it (with
  eight pixel beats and three edge records taken before the reset), or the
  one after (84 accesses). In the first cycle out of reset a pixel beat and
  an edge record are offered and ``e_res_ready`` is high. The bench checks
  that neither transfers, that ``s_cfg_ack`` rises at the third
  ``cfg_clk`` edge after the cycle in which the access is performed (the
  plan keeps that edge 100 ps clear too), that the read returns 0x100 and
  the write reads back 0x555, that ``CTRL`` is 0, that ``STATUS`` and
  ``TILES`` read 0 before and after ``CTRL.ENABLE`` is set again, and that
  edge 1 fell in the planned cycle.
* The port-reset run then gives one flat tile and a one-record edge set,
  holds the result with ``e_res_ready`` low, resets the core and raises
  ``e_res_ready`` from the release on. The result must not be offered
  again.
* In every case run, halfway through the first tile, the configuration
  resets are followed by a write and a read of ``MAG_THRESHOLD`` for three
  starts of the request: held through the reset, first sampled at the edge
  that ends the first cycle out of the synchronised reset, and a cycle
  later (six resets, with ``cfg_rst_n`` driven at falling edges so that
  every simulator samples it at the same edge). The value is put back
  before the next tile starts, and the bench fails if a tile starts
  meanwhile. The 1.4 read of ``ID`` and ``STATUS.BUSY`` after a reset
  stays. From the end of the first tile, configuration resets with a read
  of ``ID`` repeat, the three starts in turn, until a result transfers
  during one: 41 to 83 resets a run, with up to 5,026 pixel beats, 29 edge
  records and the result transferred meanwhile.
* ``core_clk`` toggles are scheduled from time 0 like ``cfg_clk``'s, so a
  period of 0.833 ns keeps its mean (the 1.4 bench ran it at 0.834 ns).
* ``make bench-periods`` (``scripts/bench_periods.py``) builds the bench
  once and runs the list at 0.9, 0.833 and 0.8 ns; ``make
  bench-periods-broken`` (``tests/periods/broken.py``) is its failure
  demonstration. Both run in ``make ci`` and ``make signoff``.
* The interface document now says that the access cycle holds at any
  ``core_clk`` period from 0.8 to 1.0 ns and any phase, and is exact where
  edge 1 lies clear of ``core_clk``'s edges, and gives the first-cycle
  outcomes by reset and port in one table (First access after a reset).
  The specification has a section Verification.
* ``doc/clock_gates.csv`` expects the register file's gate at 0.08% on the
  workload run, where it was 0.03%: with the configuration-reset accesses
  the gate gives 113 edges (0.081%).

Runs on the development build
-----------------------------

Each from the committed bench on the 1.4 RTL and layout
(``signoff run signoff/aln.toml`` with ``--only`` and an ``--out`` of its
own where a part was run):

* ``lock,design,bench,coverage,mutants``: bench 16 of 16; lines 99.76%,
  branches 98.02%; mutants 29 of 30 and 15 of 20 in control logic. The RTL
  is 1.4's, so the draw is too. The survivors are 24 (the solver's
  ``step_q`` compare, proved under its earlier number 25 in
  ``runs/mutants.rst``) and 93, 94, 99, 103 and 106 in control logic, each
  argued there. The twelve runs took 23.9 s of simulation together, with a
  gate run sharing the machine.
* ``gatesim``: 24 of 24, every run on the synthesized and on the final
  netlist from the command's starts.
* ``make gate-duty``: PASS, 60 gates, netlist compared; ``make
  gate-duty-broken``: PASS.
* ``make bench-periods``: 36 of 36 runs passed at 0.9, 0.833 and 0.8 ns.
  In a Verilator build the list also passed at 1.0, 0.9, 0.833 and 0.8 ns
  with each run's own offset, and with every offset replaced by 0 and by
  -420 ppm.

Faults that the 1.4 bench passed
--------------------------------

Three copies of the RTL were written by hand to try the new checks, each
run with the 1.4 bench (list of 677988e) and with the 1.4.1 bench, in a
Verilator build at 1.0 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Fault
     - 1.4 bench
     - 1.4.1 bench, first error
   * - A core reset leaves ``CTRL.ENABLE`` set
     - fails (``reset``, ``flush``)
     - ``[7042] ERROR pixel beat accepted while CTRL.ENABLE is clear``
   * - An access pending at the end of a core reset is performed a cycle
       late
     - passes
     - ``[7409] ERROR round 0, read aimed at the first cycle out of reset
       of a core reset with a tile in flight: s_cfg_ack first seen high at
       7399.299 ns, planned to rise at 7393.300 ns``
   * - A core reset keeps the result register's valid flag
     - passes
     - ``[78058] ERROR extra result 0x0062000000000000 after 0 expected``

A first version of the aimed accesses passed the second and third copies
too: a read returns the reset value whenever it is performed after the
reset, and no result was held. The acknowledge timing and the held result
were added for them. The copies are not kept in the repository.

The broken copy
---------------

``tests/periods/broken.py`` copies the RTL and makes the register file's
acknowledge to ``cfg_clk`` a pulse of four ``core_clk`` cycles instead of a
level held until the request falls. At 1.0 ns and 4.0 ns the pulse is one
``cfg_clk`` period long, so some ``cfg_clk`` edge always samples it. From
``make bench-periods-broken``:

* the whole list at 1.0 ns with ``+cfg_ppm=0`` in front (the nominal
  relation): 12 of 12 passed;
* the list as given at 1.0, 0.9, 0.833 and 0.8 ns: three runs failed, each
  the port-reset run, at 0.9 ns with ``[17834] ERROR no s_cfg_ack for the
  access to 0x01``, and the same at 0.833 ns (cycle 32485) and 0.8 ns
  (cycle 28231). Each stuck access is one that waited over a core reset of
  the phase rounds and was performed after it, so that the pulse fell
  between two ``cfg_clk`` edges. The other 45 runs passed.

The first fault tried for this was a port that stops holding the address
and write data one ``cfg_clk`` cycle before the acknowledge returns. On
this RTL it changes no port at any phase: the core takes the command into
its own registers at the second ``core_clk`` edge after the synchronised
request rises, more than a ``cfg_clk`` period before the command is
dropped. The whole list passed on that copy at 1.0 (with the offsets),
0.9, 0.833 and 0.8 ns, in a Verilator build from a scratch copy that is not
kept in the repository.

Release build
-------------

The release commit is 80d4fbf. It was built from a clean checkout of that
commit, beside the lock folder, with an empty build folder, by ``make
signoff THREADS=8`` in 28 minutes, and then ``signoff run signoff/aln.toml
--release --out build/signoff/release`` ran on the same build in 17
minutes. Both gave SIGNOFF PASS with 29 checks passed, ``record`` against
``runs/signoff.csv`` among them, and every own check of ``make signoff``
passed. The final DEF has the SHA-256
``25427c33c15964f9299efe6511b3ffe6ac2257d26e771b2eee964683af556fe1``,
1.4's. From the release run::

  PASS  bench        16 of 16 items passed, 75 s
  PASS  coverage     3 of 3 items passed, 100 s
  PASS  gatesim      24 of 24 items passed, 645 s
  PASS  mutants      2 of 2 items passed, 735 s
  PASS  rtl          7 of 7 items passed, 1004 s
          note: not a full proof: 947 of 43913 compare points rest on 20000 random cycles (u_compactor.class_primary_q, u_compactor.op_mask_q[17], u_compactor.op_mask_q[20] and 944 more)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From ``make signoff``::

  gate_duty: PASS, 60 gates, none above its enable or its expected duty, netlist compared
  bench_periods: PASS, 36 of 36 runs passed at 0.9, 0.833, 0.8 ns
  bench_periods_broken: PASS, the list passes at the nominal relation and 3 runs fail on a missing acknowledge at other phases

The timing, power, IR drop, clock tree and cell figures are 1.4's, as the
layout is: setup at SS +39.6 ps, hold at FF +19.2 ps, 72.17 mW on the
workload (20.30 mW registers, clock tree and logic), 3,162 hold cells.

Not checked, or weak
--------------------

* The shorter periods run on the RTL alone. The command's gate runs, on the
  synthesized and final netlists, run the list at 1.0 ns, where the offset
  changes the order of the two clocks' edges in a zero-delay simulation
  only where edges come within its drift of each other.
* The broken copy is caught by the port-reset run at the shorter periods,
  not by the 1.0 ns runs: at 1.0 ns, which divides 4.0 ns, a fault that
  rests on the count of ``core_clk`` cycles in a ``cfg_clk`` period does
  not show in a zero-delay simulation.
* The aimed core-reset accesses use ``MAG_THRESHOLD`` alone, and the
  configuration-reset writes in traffic use it too.
