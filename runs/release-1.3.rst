Release 1.3
===========

Release 1.3 adds the ``EVENTS`` register (the specification's section
Event register) to release 1.2 as a metal-only change. The RTL and bench
changes are patches in ``eco/``, the fix is a script on the routed 1.2
database, and ``signoff/aln_eco.toml`` signs it off with the locked limits
of ``aln``. The method and the map of the new logic are in the floorplan
document (Metal fix of release 1.3).

The release commit is eaa1a89. It was built from a clean checkout of that
commit, beside the lock folder, with an empty build folder, by ``make
signoff THREADS=8``: synthesis and the flow of the 1.2 base, the base
check, the metal fix, both sets of hand-off views with their checks, the
sign-off command on ``aln`` and on ``aln_eco``, and the project's own
checks of each. ``signoff run signoff/aln_eco.toml --release`` then ran on
the same build. The recorded figures in ``signoff.csv`` come from the
development build of 27c698d, which differs from eaa1a89 in the reference
model, its tests and a sentence of the specification, and which gave the
same final DEF of the fix (SHA-256 ``679cdb59...`` in both builds). Lines
below come from the release build unless a section names the development
build.

Base
----

``make eco-base`` stops the fix unless the rebuilt base is release 1.2.
The final DEF must have the SHA-256 of 1.2's release build, and the GDS the
hash with its 268 time stamps (library and structure records) cleared. A
plain SHA-256 of the GDS differs between two clean builds of 18d7455
(``20271c13...`` against ``96ee1ef2...``), while the cleared hash is the
same for both, so the fix compares that (review finding E2)::

  eco-base: final DEF equal to release 1.2's (ef84e46742812d035c9f4f80a8f7e30d5ddad18cc18982fc33a7f315984d3c91)
  gds_hash: build/aln/final/aln.gds 096ce465636c8334c64b97a94033e889513edd39104fcc901608f66eef144f5c (268 time stamps cleared)

Routing only the changed nets
-----------------------------

The router, run on the whole database, also moves neighbouring wires. The
fix therefore routes in a scratch session that reads the edited DEF and
turns every other net into special wiring, which the router never routes
and treats as an obstacle, and ``eco/splice.py`` puts the routed nets back
into the edited DEF. Four layouts were tried before the layer choice held:

=====================================  =======  ======  ===========  ==============================================
Trial                                  Commit   Router  Layers       Frozen layers that changed
                                                marks   allowed
=====================================  =======  ======  ===========  ==============================================
every changed net routed again         c2627a6  0       M2 to M4     M1, V4, M5, V5, M6 (4 nets had M5 or M6 wiring)
grown nets kept, a branch each (*)     none     56      M2 to M4     not judged
grown nets kept, router extends (*)    none     0       M2 to M5     M1, V4, M5 (29 new V4 vias)
sources on M4 or lower                 4d8136e  0       M2 to M4     M1 only
=====================================  =======  ======  ===========  ==============================================

In the first trial the pending flag's net, a reset copy, an ``e_res_ready``
copy and a scan-enable net lost their M5 and M6 wires when the router
routed them again on M2 to M4. A branch from a held net's pin to the new
pin, routed as a net of its own, left 56 router violations, 21 of them
shorts between the branch and the held net at the shared pin, which are
one net in the end but not to the router. Leaving the net with its wiring
to the router works, but the router keeps wiring only on the layers that
it may use, so the fix now takes every source from a net that runs on M4
or lower: the nearest such copy of the reset, the complement of
``e_res_ready`` (every copy of it runs on M6) inverted again by a spare
NAND with one input on the group's tie-high, and the register file's clock
enable in place of the pending flag. The trials marked (*) were run from
uncommitted edits of ``eco/route.tcl`` and ``eco/settings.tcl``.

The fix's own lines::

  metal_fix: 34 spare cells used in 4 groups, 63 nets changed: 34 new, 21 grown (their wiring kept and extended), 8 rewired and routed again (8 had wires)
  route_changed: 73013 nets held as special wiring, 1381177 shapes
  route_changed: 0 routing violations
  splice: 164879 components equal to the base
  splice: 73013 held nets equal to the base, 34 new nets
  splice: grown nets keep 812 lines of their base wiring, all above M4 among them

The edit, the routing, the splice, the final database and its extraction
take about a minute on 6 threads.

Masks
-----

``make eco-masks`` compares the base and the final GDS layer by layer. The
cells are placed alike in both, so it takes the wiring of each layer where
it differs and merges it with the cells' own shapes in a window around
each difference:

======  ================  ================  ============
Layer   Wiring polygons   Mask polygons     Mask area
        differing         differing         differing
======  ================  ================  ============
M1      225               0                 0 um2
V1      225               225               0.073 um2
M2      187               171               0.600 um2
V2      213               213               0.069 um2
M3      228               229               4.682 um2
V3      259               259               0.112 um2
M4      122               126               7.482 um2
V4-M9   0                 0                 0 um2
======  ================  ================  ============

The M1 wiring that differs is the enclosures of the new V1 vias, each
inside its cell's M1 pin, so the M1 mask does not change. The sign-off
command counts those enclosures as M1 changes (``fail layer/M1: 60
changes``), and the item is listed in ``signoff/pending`` as a fault of
the command, with this comparison standing in for it.

The new wires around the four groups (``make eco-picture``; M2 blue, M3
green, M4 red, the used spares coloured by block):

.. image:: fix-wires.png

Timing of the new paths
-----------------------

``make eco-timing`` lists every path end that the fix made or rewired, on
the fix's extraction, setup at SS and hold at FF, in the functional mode.
The flow's own timer reads the block's worst setup at SS as +25.2 ps before
and after the fix (sign-off reads +30.8 ps for both)::

  spare_g46_flop_0/D        setup SS 249.7 ps from e_res_ready                  hold FF 45.1 ps
  spare_g46_flop_0/SI       setup SS 846.7 ps from u_tile_control.weight_scale  hold FF 20.8 ps
  spare_g54_flop_0/D        setup SS 292.5 ps from u_core_reset_sync.second_q   hold FF 43.4 ps
  spare_g54_flop_0/SI       setup SS 842.3 ps from u_port_reset_sync.first_q    hold FF 22.5 ps
  u_regs.rdata_q[0]/D       setup SS 205.8 ps from u_regs.command_addr_q[6]     hold FF 37.7 ps
  u_regs.rdata_q[1]/D       setup SS 194.5 ps from u_regs.command_addr_q[6]     hold FF 34.2 ps
  u_compactor.queue_q[29][19]/SI  setup SS 811.5 ps from spare_g46_flop_0     hold FF 39.0 ps
  u_regs.tiles_q[26]/SI     setup SS 811.5 ps from spare_g54_flop_0             hold FF 39.1 ps

The links out of the two new flip-flops carry the group's ``BUFx2`` and
keep 39 ps. The links into them keep 20.8 and 22.5 ps, over the 19 ps
margin (review finding E3).

Sign-off
--------

``make signoff`` took 48 minutes on 8 threads. The base gave SIGNOFF PASS
as in 1.2, with its recorded figures met::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS aln: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the fix left only the M1 item open::

  PASS  equiv        6 of 6 items passed, 220 s
  OPEN  frozen       15 of 16 items passed, 221 s
  PASS  gatesim      24 of 24 items passed, 604 s
  PASS  drc          3 of 3 items passed, 650 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3989e+05 synth_cells=59657 die_area_um2=32742 core_area_um2=29350 cell_area_um2=10816 wire_length_um=4.6308e+05 power_mw=87.506 period_ns=1 setup_slack_ns=0.030803 hold_slack_ns=0.019072 timed_endpoints=58796 exceptions=14 excepted_endpoints=236 max_delays_ns=1
  SIGNOFF OPEN aln_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/aln_eco.toml --release`` then took 31 minutes on the
same build. A release run allows nothing open, so the pending M1 item
counts as failed there, and nothing else failed::

  FAIL  frozen       15 of 16 items passed
          fail layer/M1: 60 changes: _0100_ (VIA12 new at 77.409 27.621), ... and 55 more
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL aln_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

Release 1.3 is therefore not signed off as a whole. Every other check of
the command passed in both runs, the base is signed off, and the M1 item
is a fault of the command that ``make eco-masks`` stands in for.

The recording run on the development build
(``signoff run signoff/aln_eco.toml --record``, 32 minutes on 4 jobs)::

  OPEN  frozen       15 of 16 items passed, 119 s
  PASS  equiv        6 of 6 items passed, 164 s
  PASS  slack        36 of 36 items passed, 539 s
  PASS  rtl          7 of 7 items passed, 1275 s
  PASS  gatesim      24 of 24 items passed, 1600 s
  PASS  drc          3 of 3 items passed, 1717 s
  PASS  mutants      2 of 2 items passed, 1924 s
  figures: bench_tile_cycles=32864 bench_cycles=1.3989e+05 synth_cells=59657 die_area_um2=32742 core_area_um2=29350 cell_area_um2=10816 wire_length_um=4.6308e+05 power_mw=87.506 period_ns=1 setup_slack_ns=0.030803 hold_slack_ns=0.019072 timed_endpoints=58796 exceptions=14 excepted_endpoints=236 max_delays_ns=1
  SIGNOFF OPEN aln_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures are ``cells_added`` 2, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 63. Its item
``base_layers`` finds 0 changes, so the two added cells are the spare
flip-flops that became registers, not new cells. A trial without the
clock tree in ``keep`` gave the same 2. The clock tree item passes with
the two new sinks excepted.

Own checks
----------

::

  check: note spare reach after the fix: 2070 of 82471 sampled sites farther than 30.0 um from a complete group left wholly unused, worst 52.22 um at (77.68, 2.29)
  check: all passed
  used-spares-broken: every broken copy failed its own rule
  clock_report: slow mean  272.7 ps, skew  28.4 ps, macros  257.7 to  262.7 ps
  clock_report: fast mean  168.2 ps, skew  23.3 ps, macros  159.6 to  164.7 ps
  vt_share: SLVT 6.2% (limit 35%)
  scan_shift: PASS
  RESETX PASS
  check_views: PASS
  mask_diff: held layers unchanged: M1 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

The spares left by cell are 112 ``SDFHx1``, 109 ``NAND2x1``, 107
``INVx2``, 106 ``NOR2x1``, 57 each of ``BUFx4``, ``XOR2x2`` and
``TIELOx1``, 56 ``AOI22x1``, 55 each of ``AOI21x1``, ``OAI21x1``,
``BUFx2`` and ``TIEHIx1``, and 54 ``OAI22x1``: 935 of 969.
``check-eco-spares-broken`` fails a used cell missing from the list, an
unused cell in the list, an unused spare with a load, a used flip-flop on
the register file's gated leaf, and a share range of 2% to 3%, which the
1.42% share misses. That last rule had been shown failing by hand only in
release 1.2.

The equivalence checker proved the patched RTL equal to its synthesis, and
the fix's final netlist equal to that synthesis register by register, with
the spare flip-flops given the registers' names in a copy (both exit 0).

Bench and mutants
-----------------

The patched bench keeps the twelve runs. The ``port_reset`` run became
``+test=port_reset +events``, which streams seven tiles with a sink held
in set ways, and every case run reads ``EVENTS`` at its end. The sign-off
bench check passed in 39 s. The one-cycle events before, in and after the
access cycle of a clear read 0x2, 0x3 and 0x3 (``SINK_WAIT`` and
``BACKLOG``), as the specification gives (review finding E4).

The sign-off mutant draw on the patched RTL caught 29 of 30 over all
modules and 15 of 20 in control logic, the same survivors as 1.2, and
drew no mutant in the new logic. ``make eco-mutants`` therefore runs ten
mutants of the ``EVENTS`` logic against the ``events`` run, and catches
all ten, among them the clear winning over the set and a configuration
reset that clears the bits. Run with the 1.2 bench in place of the
patched one, it fails with all ten surviving, so the catches are the new
checks'.

The first version of the bench used a bound of 3,000 cycles for a finished
result, which the specification then gave, and failed on every held tile:
results came 3,750 to 5,044 cycles after their tile's last beat, as they do
in release 1.2. A pass takes about 1,250 cycles, so the specification's
bound was corrected to 5,200 cycles and the bench follows it.

Old releases
------------

``make all`` in clean checkouts of the three earlier releases, beside the
lock folder, with empty build folders (review finding E5)::

  ed65642  final DEF a0f4ac11...  77,510 placed cells, as the 1.0 release record
  4d16787  final DEF 12271d5b...  equal to an earlier clean build of 4d16787
  18d7455  final DEF ef84e467...  equal to the 1.2 release build, GDS hash with time stamps cleared equal too

In those commits plain ``make`` runs synthesis only, because the first
target of the included tool file is the default. ``signoff lock`` in each
checkout now ends::

  fail files: 1 of 84 locked files are missing or changed: signoff/aln_eco.limits.toml
  LOCK FAIL

which is the only change to their sign-off.

Before and after
----------------

=================================  ==================  ==================
Figure                             1.2 (18d7455)       1.3
=================================  ==================  ==================
Setup at SS, func and scan         +30.8, +740.1 ps    +30.8, +739.6 ps
Setup at TT and FF, func           +155.4, +223.4 ps   +155.2, +223.2 ps
Hold at SS, TT and FF              +43.2, +29.0,       +43.2, +29.0,
                                   +19.1 ps            +19.1 ps
Insertion SS and FF (own)          286.1, 180.0 ps     286.1, 180.0 ps
Skew SS and FF (own)               28.4, 23.3 ps       28.4, 23.3 ps
Port register skew at SS           10.4 ps             10.4 ps
IR drop VDD, VSS                   1.31%, 1.22%        1.31%, 1.22%
Power, workload                    87.508 mW           87.506 mW
Registers                          14,081              14,083
Spares unused                      969                 935
Views check, worst gap             -18.0 ps            -18.0 ps
=================================  ==================  ==================

Not checked: the fix was not tried against a second placement, and the
mask comparison covers the GDS written by the project's merge, not a
foundry's mask data.
