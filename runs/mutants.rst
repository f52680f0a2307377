Mutants
=======

The first mutant run could not start: with no mutant on, the RTL as the
mutant tool reads it failed the workload with every tile singular and 256
inliers. Each synthesis-style reading of a unit was run against that unit's
own bench, and only the edge-bin loader failed::

   FAIL 36500: bank 1 bin 200 slot 1 holds 0000000000000000, expected 802c0840dc09a00b

The loader's read-modify-write assigned the whole bin word and then one slot
of it in the same clocked block. That reading kept only the first assignment,
so every record after the first of a bin was lost, normals read as zero, and
every pair matched with a zero residual. A per-slot multiplexer now forms the
merged word. Synthesis had read the block correctly (the synthesized netlist
is proved equal to the RTL), but the RTL now has one reading only.

=====  =============  =================  ======================================
Run    All (bar 85%)  Control (bar 70%)  Change before the run
=====  =============  =================  ======================================
1      24 of 30       passed             loader merge fixed
2      25 of 30       passed             s_cfg_rdata held and cleared, checked
                                         every cycle
3      27 of 30       14 of 20           corner tiles at column 502 and with
                                         weights of 1
4      27 of 30       15 of 20           corner tile with a 6 x 6 px square of
                                         weight 1
5      29 of 30       14 of 20           point queue in the compactor, cases
                                         regenerated
6      29 of 30       15 of 20           r2 rebuilt, r9 far-end tile, corner
                                         tile with a 2 x 2 px square
=====  =============  =================  ======================================

Runs 5 and 6 are ``signoff run signoff/aln.toml --only mutants`` on the RTL
of the point queue, run 5 with the cases as regenerated for it and run 6
with the cases of commit 6b328b1. The draw is the same in both, and
``mutated.v`` is identical. The bench on the clean RTL passed 16 of 16 items
in 12 s before run 6, with ``tile_cycles`` still 32,864. Run 6 took 526 s
with two jobs. Its report::

   PASS  mutants      2 of 2 items passed, 526 s
           note: survivor 25 (all): rtl/aln_solver.sv:152: u_match_refit.u_refit.u_solver.step_q[1] stuck at 1 in 'StepNumXAbs, StepNumYAbs: begin', ...
           note: survivor 93 (control): rtl/aln_match_refit.sv:119: the case match for 'if (start) begin' stuck at 1, in the logic of u_match_refit.busy_q
           note: survivor 94 (control): rtl/aln_extractor.sv:498: 'assign active = ...' stuck at 1 ...
           note: survivor 99 (control): rtl/aln_solver.sv:599: the case match for 'StepOffset: begin' stuck at 1 ...
           note: survivor 103 (control): rtl/aln_extractor.sv:498: u_extractor.extra_q stuck at 1 ...
           note: survivor 106 (control): rtl/aln_match_refit.sv:89: u_match_refit.point_s_q[2] inverted ...

Solver division with a small determinant
----------------------------------------

Mutant 100 drops the divide steps from the select of ``acc_low_q`` in the
solver. A subtraction that does not borrow then updates only the high half
of the remainder, so the remainder is wrong by less than 2^45. Tiles with
many weighted points keep the divisor far above that, and the error never
reaches a quotient bit.

Run 4 caught it with a 6 x 6 px square of weight 1 as the last tile of
``corner``. With the point queue that square keeps all of its 21 points,
and its determinant rose to 3.4 x 2^45, so the mutant survived run 5. The
tile is now a 2 x 2 px square shifted by (-7, +2)/16 px, which gives six
points and a determinant of 0.28 x 2^45 in both passes, and the generator
stops if any pass of it reaches 2^45. A small determinant is needed but is
not enough. The same square shifted by (+5, -6)/16 px, and 3 x 3 px squares,
also stay under 2^45 but gave the right offset under the mutant, so the
shift was chosen by running the mutant's bench on each candidate. Run 6
catches it in ``case=corner``::

   [329628] result 9: tile 9 offset (7, -5) inliers 6 rms 2 passes 2 status 00001 MISMATCH
     OFFSET_Y  got -5 expected -6
   BENCH FAIL

Survivors
---------

The six survivors of run 6 were each checked with ``make equiv-mutant`` on
the mutant netlist of run 5, in mode strict and, where strict did not pass,
in mode replace (two threads, a wall of 300 s or 600 s). The target reads
only the library list of synthesis from ``SYNTH_DIR``. Each was also run on
the mutant bench of run 6 with ``+case=sq60,b2b,stop,flush,r2,corner
+valid_pct=25 +ready_pct=15 +seed=9``, which closes the clock gates many
times within a row and between tiles. The clean RTL and all six passed that
run, so none is killed.

=======  ===============================  ==============  ================
Mutant   Change                           Strict (exit)   Replace (exit)
=======  ===============================  ==============  ================
25       ``step_q[1]`` in the Abs decode  proved (0)      not run
93       ``busy_q`` start stuck at 1      no answer (2)   no answer (2)
94       extractor gate activity stuck    differs (1)     differs (1)
         at 1
103      ``extra_q`` stuck at 1 in the    differs (1)     differs (1)
         extractor gate activity
99       ``new_y_q`` at every misc step   differs (1)     no answer (2)
106      bit 2 of the first surplus       differs (1)     no answer (2)
         entry inverted
=======  ===============================  ==============  ================

* 25 is proved. It is the old 24 under a new number: ``step_q[1]`` stuck
  at 1 in the compare for ``StepNumXAbs`` also matches ``StepNumXA``, but
  the decode takes the ``StepNumXA`` item first, so ``acc_mode`` does not
  change. The check took 12 s and ended with::

     equiv-mutant: mutant 25, mode strict, exit 0

* 94 and 103 force the extractor's clock gate on whenever the compactor
  does not stall. They remain argued only. The gate closes only when no
  group is in flight, and every extractor register then either has its own
  enable or valid flag, or is reloaded at an edge where the gate is open in
  both designs before it is read, so the extra edges change no output. The
  equivalence checker compares a clock gate at its pins, so in both modes
  it names the enable input of ``u_extractor.u_clock_gate.u_icg`` as the
  point that differs, and it cannot prove a mutant of that enable.

* 93 sets ``busy_q`` in every idle cycle of the loop. Its only load is the
  enable of the loop's datapath clock gate. The pipeline registers of that
  domain carry valid flags, the sums are cleared at each pass start and the
  offset at each tile start, so the extra idle edges change no output.
  Argued only. Replace mode gave no answer after 50 s. It found runs in
  which the ``busy_q`` register differs but no port shows it, and left
  1,837 registers of the clean design unknown.

* 99 loads ``new_y_q`` at every step of the miscellaneous kind. Loads before
  ``StepOffset`` are overwritten there, and from ``StepOffset`` to
  ``StepEnd`` the offset and ``step_y_q`` do not change, so later loads
  repeat the value. A singular pass loads it from a stale ``step_y_q``, but
  the refit engine takes ``offset_new`` only when the solve is not singular.
  Argued only. Replace mode gave no answer after 56 s, in the same way, on
  a bit of ``new_y_q``.
* 106 inverts bit 2 of the first surplus entry when the tile has no
  primary entry. The first point of a tile is always primary, so
  ``p = 0`` means that the tile has no points and ``s = 256``. The inverted
  bit gives 260, which still has bit 8 set, and the read loop ends at once
  as before. Argued only. Replace mode gave no answer after 52 s, on bit 2
  of one of the two entry pointers that strict mode names.

The arguments for 93, 99 and 106 rest on facts of the whole block (the loop
clock gate has no other load, a singular solve leaves the offset alone, the
first point of a tile is primary), which a proof of one register step
cannot use. Survivors 2 and 14 of run 4 are not in the draw of runs 5 and
6, which moved with the RTL of the point queue. Run 6 is one control mutant
above the bar of 14 of 20 and three above the bar of 26 of 30 in the all
draw, so one more survivor in control logic would leave no margin.

Release 1.5
-----------

The RTL of release 1.5 moved the draw: the edge-bin loader's fill state is
now written from the registered port, so its expressions have new text, and
the numbers after them shifted by one or two. The sign-off run of ``aln``
on the development build caught 29 of 30 mutants in the all draw and 14 of
20 in control logic, against 29 of 30 and 15 of 20 in release 1.4.1. The
survivors are 24, 93, 94, 100, 104 and 108, which are 24, 93, 94, 99, 103
and 106 of release 1.4.1 with the same change and the same argument, and
one new one:

* 106 inverts ``!tile_owned[parity_after]`` in the loader's discard, so a
  rise of ``CTRL.ENABLE`` would keep a partly loaded set that no started
  tile owns and drop one that a tile owns. ``make equiv-mutant MUTANT=106``
  ends with exit 1: the next state of two fill-state registers differs.
  The fault is real. The bench's restarts wait for the results owed and
  hold the edge source before they set ``CTRL.ENABLE``, and no run showed
  a difference at a port. The same term stood in the 1.4 loader as
  ``!tile_owned[fill_parity_q]`` and was not drawn there.

The bench and its cases stay as released in this release, so the survivor
is listed in ``tb/pending`` (key ``control-mutants``) and not answered
with a test. A restart of the sources in the middle of an edge set, with
the enable raised while the set is partly loaded, is the test that it
needs. The run is at the bar of 14 of 20, so any further survivor in
control logic fails the check.

Release 1.5.1
-------------

The RTL of release 1.5.1 is that of release 1.5, so the draw is the same.
The bench gained the ``restart`` case, in which ``CTRL.ENABLE`` is cleared
and set while the loader holds part of an edge set, owned by a started tile
or not, in both banks. On the same draw the CI run of 76f0a22 (``signoff
run signoff/aln.toml --only lock,design,bench,coverage,mutants -j 6``,
alone on the machine) caught 29 of 30 in the all draw and 15 of 20 in
control logic::

  PASS  mutants      2 of 2 items passed, 617 s
  all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
  control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Survivor 106 is caught. Before the case it survived every run. Its effect
was first shown on copies of ``rtl/aln_edge_loader.sv`` with the discard
term edited by hand, each run with ``+case=r2,restart +cfg_ppm=450``: the
mutant's inversion fails all three results of the case, a copy that always
drops the partial set fails the two owned trials, and one that never drops
it fails the two unowned ones::

  [77814] result 0: tile 0 offset (16, -23) inliers 203 rms 8 passes 4 status 01001 MISMATCH
  [114474] result 1: tile 1 offset (-15, 7) inliers 216 rms 7 passes 3 status 01001 MISMATCH

The first line is the mutant's and the never-drop copy's first failure (the
three stale records in bank 0 were kept, so tile 0 paired points with them
and had a fifth record in one bin), the second the never-drop copy's second.

The other survivors were each looked at again for a case that the ports
could show, and each was checked with ``make equiv-mutant`` (mode strict,
two threads, a wall of 300 s) on the mutant netlist of a CI run of
1a7a878, whose RTL is that of release 1.5. Exit 0 is a proof, 1 a difference that the checker
names at a register, 2 no answer.

=======  ======================================  ====  ==========================================
Mutant   Change                                  Exit  Case at the ports
=======  ======================================  ====  ==========================================
24       ``step_q[1]`` stuck at 1 in the Abs     0     None: proved equal; the decode takes the
         decode (all draw)                                ``StepNumXA`` item first
93       ``busy_q`` start stuck at 1             2     None found: the extra edges of the loop's
                                                       clock gate reach registers that carry
                                                       valid flags or are cleared before use
94       extractor gate activity stuck at 1      2     None found: every extractor register has
                                                       its own enable or is reloaded with the
                                                       gate open before it is read
100      ``new_y_q`` loaded at every misc step   1     None found: loads before ``StepOffset``
                                                       are overwritten, later ones repeat the
                                                       value, a singular pass keeps the offset
104      ``extra_q`` stuck at 1 in the gate      2     As 94
         activity
108      bit 2 of the first surplus entry        1     None found: it acts only for a tile with
         inverted                                      no point, whose entry 256 becomes 260 and
                                                       still ends the read loop at once
=======  ======================================  ====  ==========================================

Exit 1 for 100 and 108 names registers whose next state differs in some
state that the block does not reach, as the arguments above say. 94 and
104 ended with exit 2 here, where the 1.4.1 checks of the same changes
(94 and 103 then) ended with 1: the checker stops at the enable input of
the extractor's clock gate, which it compares at its pins. No new test was
added for these five, so their arguments stand as written, argued and not
proved. The corner case already holds a tile with no point, which is the
only state in which 108 acts.
