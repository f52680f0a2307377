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

=====  ===========  ================  =========================================
Run    All (bar 85%)  Control (bar 70%)  Change before the run
=====  ===========  ================  =========================================
1      24 of 30     passed            loader merge fixed
2      25 of 30     passed            s_cfg_rdata held and cleared, checked every cycle
3      27 of 30     passed            corner tiles at column 502 and with weights of 1
=====  ===========  ================  =========================================

Survivors of run 3, each with the reason it was left:

* 2, ``pick_bin_q[1]`` inverted in the compactor. The register only indexes
  the 256 bin flags, for both the look-up and the set, so inverting a bit
  relabels the flags and changes no output. No test can catch it.
* 14, 94, 103, a clock gate's test enable or activity term stuck at 1. These
  only keep a clock running, which changes power and no output.
* 24, 99, 100, steps of the sequential solver whose wrong arm gives the same
  quotient for the numerators the cases produce. A directed solver case with
  chosen signs and magnitudes of both numerators is still missing.
* 106, an inverted bit of the first surplus entry when the tile has no
  primary entry. A tile without a primary entry has no points at all, so the
  entry is never read.
* 93, ``start`` stuck in the loop's busy register. Not analysed yet; no case
  catches it.
