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
=====  =============  =================  ======================================

Solver division with a small determinant
----------------------------------------

Mutant 100 drops the divide steps from the select of ``acc_low_q`` in the
solver. A subtraction that does not borrow then updates only the high half
of the remainder, so the remainder is wrong by less than 2^45. The earlier
tiles have enough weighted points that the divisor stays far above that, and
the error never reaches a quotient bit.

The new last tile of ``corner`` holds one 6 x 6 px square, shifted by
(+5, -6)/16 px, and inherits ``WEIGHT_SCALE = 1`` from the bars' tile. Its
seven points give a determinant under 2^45, so the divisor lies wholly in the
low half. The mutant's run fails on it::

   [329287] result 9: tile 9 offset (-8, 3) inliers 7 rms 2 passes 2 status 00101 MISMATCH
     OFFSET_X  got -8 expected -7
     OFFSET_Y  got 3 expected 4
     RMS       got 2 expected 1

The clean RTL passes every run, and the 11 runs take 17.6 s together, of
which the ``corner`` run takes 3.4 s.

Survivors
---------

Each survivor of run 4 is left for the reason given. Run 3 left 24, 99
and 100 for want of a directed solver case and did not analyse 93. Of
these, only 100 can be caught, and the others are explained below.

* 2, ``pick_bin_q[1]`` inverted in the compactor. The register only indexes
  the 256 bin flags, for both the look-up and the set, and the flags are
  cleared together, so inverting a bit relabels the flags and changes no
  output.
* 14, 94, 103, the extractor's clock gate held on (its test enable, its
  whole activity term, or the ``extra_q`` term of it stuck at 1). The mutant
  report names the net of 14 after the loader's alias of ``scan_en``, but the
  pin is the extractor's. The gate closes only when no group is in flight.
  Every extractor register then either has its own enable or valid flag, or
  is reloaded from the arriving group before it is read, so extra edges on
  an empty pipeline change no output.
* 24, ``step_q[1]`` stuck at 1 in the compare for ``StepNumXAbs`` in the
  decode of ``acc_mode``. The faulty compare also matches ``StepNumXA``, but
  the decode takes the ``StepNumXA`` item first, so ``acc_mode`` is
  ``AccLoad`` at that step either way. The mutant is equivalent.
* 99, ``new_y_q`` loaded at every step of the miscellaneous kind instead
  of only at ``StepOffset``. The loads before ``StepOffset`` are overwritten
  before ``StepMove`` reads the register. From ``StepOffset`` to ``StepEnd``
  the offset and ``step_y_q`` do not change, so every later load repeats the
  value, and a singular pass never uses it.
* 93, ``start`` stuck at 1 for ``busy_q`` in the idle state of the loop.
  ``busy_q`` then rises in every idle cycle, and its only load is the enable
  of the loop's datapath clock gate. The pipeline registers of that domain
  carry valid flags, the sums are cleared at each pass start and the offset
  at each tile start, so the extra idle edges change no output.
* 106, an inverted bit of the first surplus entry when the tile has no
  primary entry. The first candidate of a tile is always primary, so
  ``p = 0`` means that the tile has no points and ``s = 256``. The inverted
  bit gives 260, which still has bit 8 set, and the read loop ends at once
  as before.

No survivor of run 4 is left for want of a test.

Survivors against the equivalence checker
-----------------------------------------

The four survivors of run 4 outside the compactor and the extractor were
checked with ``make equiv-mutant`` on the mutant netlist of that run (RTL of
the run 4 commit, before the point queue). The clean and the mutated design
are both taken from that netlist and synthesized with registers kept. Mode
strict took 5 s to 40 s a mutant, mode replace was given 420 s.

=======  ===============================  =================  ================
Mutant   Change                           Strict (exit)      Replace (exit)
=======  ===============================  =================  ================
24       ``step_q[1]`` in the Abs decode  proved (0)         not run
99       ``new_y_q`` at every misc step   differs (1)        no answer (2)
93       ``busy_q`` start stuck at 1      no answer (2)      no answer (2)
106      bit 2 of the first surplus       differs (1)        no answer (2)
         entry inverted
100      killed by ``corner``, as a       differs (1)        not run
         check that the target fails
=======  ===============================  =================  ================

Only 24 is proved. For 99 and 106 strict mode names the registers that the
reasoning above expects to differ (``new_y_q`` and the two entry pointers),
so the difference is real in the registers but was not shown at a port. In
replace mode each run ended as::

   Verdict: INCONCLUSIVE (exit 2): difference-under-a-guessed-pairing _03774_[0]$_DFFE_PP_@1 differs under a pairing that names do not give

These three rest on facts of the whole block (a singular solve leaves the
offset alone, the first point of a tile is primary, the loop clock gate has
no other load), which a proof of a single register step cannot use. They
stay unproved, and no bench run is known to catch them.
