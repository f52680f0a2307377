# Franeker-ALN

Franeker-ALN is the edge-to-design aligner of a multi-beam e-beam inspection
image processor. For each 512 x 512 tile it extracts subpixel edge points
from the pixel stream (eight lanes of Sobel, non-maximum suppression and a
parabolic peak), pairs each point with the nearest design edge of its bin, and
solves a weighted least-squares offset with outlier rejection in up to four
passes. The block is hardened flat on ASAP7 with ten SRAM macros, between
the image deskew block (west) and the defect classifier (east), in three
levels laid out from one RTL: `aln` at 1.0 GHz, `aln_1g2` at 1.2 GHz
(833 ps), and `aln_wide`, the 1.0 GHz block in an outline of
205.96 x 159.03 um for rows stacked at a 170 um pitch.

![Routed layout of aln](runs/layout.png)

## Status

Release 1.6 adds `aln_wide`, a derivative of the 1.0 GHz block for a
processor floorplan whose rows stand at a 170 um pitch: the same RTL,
bench, clocks, modes, pins by edge and port budgets as `aln`, laid out
anew in 573 rows of 3,734 sites (core 201.64 x 154.71 um, 31,195 um2; die
205.96 x 159.03 um, 1.295:1). The line buffer stands in two facing
columns of three, the second turned MX so that the eight lanes lie between
them in ring order, and EB0 and EB1 face each other across a 40 um
pairing channel that runs on south between CAND0 and CAND1 as the refit
channel. The compactor's queue head and classified record are placed by
script west of CAND0. The outline and arrangement are chosen by level in
`flow/settings.tcl`, and every other coordinate is found by query. The
floorplan check holds the lanes in order along each column and fails on a
copy with the second column turned R0. No path that the new distances
lengthen came within 100 ps of the clock at placement or global route, so
the RTL is unchanged, and `aln` and `aln_1g2` keep the final DEFs of
release 1.5. The runs that decided the floorplan, failed ones too, are in
[runs/derivative.rst](runs/derivative.rst), and the layout is in
[runs/layout-aln_wide.png](runs/layout-aln_wide.png).

Release 1.6 is commit 36104a9. From a clean checkout of it with an empty
build folder, `make signoff` built all three levels and gave SIGNOFF PASS
for each (29 checks) with every own check passed, and `signoff run
signoff/LEVEL.toml --release` gave SIGNOFF PASS for all three levels. The
final DEFs of `aln` and `aln_1g2` have the SHA-256 of release 1.5, and
that of `aln_wide` is the DEF on which a whole `--record` run recorded its
figures (5ce872a) ([runs/release-1.6.rst](runs/release-1.6.rst)).

Release 1.5.1 changes the testbench and CI only. The RTL, constraints and
layout scripts are those of release 1.5, and a clean build gives the same
final DEFs. The bench restarts the sources while the edge-bin loader holds
part of an edge set (the `restart` case), which catches the control mutant
that survived release 1.5, so 15 of 20 are caught. It aims its first-cycle
accesses after each reset at every kind of register, and it renders each
pixel row once, so its twelve runs take 31 s in the sign-off command
instead of 44 s. CI runs its parts side by side and took 10.4 minutes
alone, against 38.5 minutes with its parts one after the other
([runs/release-1.5.1.rst](runs/release-1.5.1.rst)).

Release 1.5 added the 1.2 GHz grade `aln_1g2` beside `aln`. The two levels
share the function, pins, outline, floorplan, power grid, spare-cell plan,
`cfg_clk`, scan shift and port budgets, and differ in the `core_clk` period
and the crossing bound (one variable each in both modes' constraints), in
their sign-off configuration (`signoff/LEVEL.toml`, which includes the
locked `signoff/LEVEL.limits.toml`) and in their build folder
(`build/LEVEL`). The grade's configuration names `design_aln_1g2.json`, so
the testbench runs at 0.833 ns there. The layout of the grade is in
[runs/layout-aln_1g2.png](runs/layout-aln_1g2.png).

The 1.4 layout timed at 833 ps missed by 129.3 ps on 2,345 endpoints. Laid
out for 833 ps from the unchanged RTL, every group of the plan closed
through sizing and Vt except the north port, whose inputs ran through the
loader's load enable and ended at +14.1 ps setup and +7.3 ps hold at FF.
Two RTL changes followed, neither of which moves a cycle at a port or in
the loop: the edge-bin loader registers the north port at its pins, and
each pairing multiplier has its own copy of its factors. The runs that
decided them, failed ones too, are in
[runs/release-1.5.rst](runs/release-1.5.rst).

Release 1.5.1 is commit 76f0a22. From a clean checkout of it with an
empty build folder, `make signoff` built both levels and gave SIGNOFF PASS
for `aln` and for `aln_1g2` (29 checks each) with every own check passed,
and `signoff run signoff/LEVEL.toml --release` gave SIGNOFF PASS for both
levels. The final DEFs have the SHA-256 of release 1.5, and every figure
below equals that of the 1.5 release runs (3427ce6) to the digits kept
([runs/release-1.5.1.rst](runs/release-1.5.1.rst),
[runs/release-1.5.rst](runs/release-1.5.rst)).

Open items and known weaknesses:

- Control mutants 93, 94, 100, 104 and 108 survive and are argued, not
  proved; the equivalence check of each gives a difference at a register
  that the block does not reach (exit 1) or no answer (exit 2). Mutant 24
  of the all draw is proved equal but still counts as a survivor
  ([runs/mutants.rst](runs/mutants.rst)).
- Hold at FF is met by 0.1 ps in all three levels (+19.1 ps against 19.0),
  held by the ECO's margin of 19 ps on scan links.
- The channel count of `aln_wide` (187 of 636 tracks in 10 um) takes one
  horizontal track a wire on M2, M4 and M6 and leaves out any top-level
  strap or blockage in the channel; on the platform's M2 track grid the
  channel holds 617 tracks (doc/integration.rst, The derivative aln_wide).
- In the floorplan check's copy with the second column turned R0, the
  bit-order rule also fails lanes 5 and 6, so only lanes 4 and 7 rest on
  the lane-order rule alone (doc/design_review.rst, W3).
- The grade's setup at SS (+21.8 ps) rests on the ECO on OpenROAD's
  extraction, which gained 34 ps over global routing in the run that set
  the global-route floor back to 20 ps.
- The macro part of the power rests on the views' charge for a deselected
  clock edge and is an upper bound; timing, power and IR drop through the
  SRAM macros are estimates (typical views only).
- The sign-off RTL check prints "not a full proof: 975 of 44561 compare
  points rest on 20000 random cycles" for `aln` (44,567 for the grade); the
  rest is proved, and the final netlists are proved equal to the
  synthesized ones register by register (own check).
- The bench does not set up a restart with a complete edge set that no
  started tile owns (the last row of the interface document's restart
  table), nor an event in the access cycle of a clear made in the first
  cycle after a configuration reset, nor a first-cycle access to
  `POINTS_DROPPED`, `EDGES_DROPPED` or `FRAMING_ERRORS`, nor a core reset
  with `STATUS.FRAMING_HALT` set. The configuration resets that repeat
  until a result transfers read `ID` only.
- `make bench-periods` runs the list at 0.9, 0.833 and 0.8 ns on the RTL
  alone, so 0.9 and 0.8 ns are tried on no netlist, and the netlists of
  `aln` only at 1.0 ns. The grade's sign-off runs the whole list at
  0.833 ns on the grade's synthesized and final netlists (gate-level
  simulation without delays).
- The interface's outcomes at the start of a core reset (the edges S1 and
  S1 + 1) and the cycles at which `FRAMING_ERRORS`, `STATUS`,
  `EDGES_DROPPED` and `POINTS_DROPPED` change, a write of `CTRL` against a
  framing error included, were read from the RTL; the bench aims no access
  at those cycles.
- The reference model stops on a post-fit square sum `E` of 2^63 or more,
  the bound for normals of unit length, while the block divides `E` as a
  68-bit value and the specification bounds it below 2^65 for every
  record. A case with longer normals would stop the model rather than
  compare; the cases use unit normals.
- Carried from earlier releases: the line buffer's read word must stay on
  the macro outputs while no read is issued; a bench request raised at a
  rising `cfg_clk` edge is taken a cycle apart by the two simulators.

## Targets and results

Figures of the release runs of 1.5 (3427ce6, from a clean checkout), which
the release runs of 1.5.1 (76f0a22) gave again on the same layouts, against
release 1.4.1 (80d4fbf, the layout of 1.4). The `aln_wide` column comes
from its release run of 1.6 (36104a9) and the own checks of that build,
which equal those of the `--record` run at 5ce872a. The sign-off command measures the rows
without a note; "own" marks the project's own scripts. The grade's targets
are those of the architecture's revision 1.5.

| Target | Specification (aln and aln_wide; aln_1g2) | 1.4.1, aln | 1.5, aln | 1.5, aln_1g2 | 1.6, aln_wide |
|---|---|---|---|---|---|
| core_clk | 1.0 GHz; 833 ps | 1.0 GHz | 1.0 GHz | 833 ps | 1.0 GHz |
| Setup at SS (func, scan) | 30 ps uncertainty, 5% OCV; at least +25.0 ps; at least +10.0 ps | +39.6, +735.7 ps | +50.1, +771.0 ps | +21.8, +602.4 ps | +46.8, +710.0 ps |
| Setup at TT and FF (func) | | +161.8, +229.7 ps | +213.0, +261.8 ps | +100.8, +135.3 ps | +199.0, +248.3 ps |
| Hold at SS, TT, FF (func and scan alike) | 10 ps uncertainty; FF at least +19.0 ps | +45.3, +28.9, +19.2 ps | +43.5, +27.3, +19.1 ps | +44.9, +28.9, +19.1 ps | +45.5, +28.8, +19.1 ps |
| cfg_clk and crossings | 250 MHz, crossings bounded at the core_clk period | met | met (1.0 ns) | met (0.833 ns) | met (1.0 ns) |
| Port budgets and port skew | pixels 400 ps, edges 550 ps, results 450 ps, register port 40% | met; 12.5 ps | met; 14.5 ps | met; 8.7 ps | met; 15.3 ps |
| core_clk insertion (own) | at most 350 ps | 285.6 ps SS, 184.4 ps FF | 288.5 ps SS, 185.4 ps FF | 293.2 ps SS, 178.9 ps FF | 276.0 ps SS, 172.4 ps FF |
| core_clk skew (own) | at most 80 ps | 32.7 ps SS, 29.3 ps FF | 29.2 ps SS, 29.3 ps FF | 35.6 ps SS, 21.7 ps FF | 36.5 ps SS, 34.5 ps FF |
| Macro clock pins (own) | reported | 252.9 to 274.2 ps SS | 259.2 to 266.8 ps SS, 156.1 to 164.4 ps FF | 257.6 to 272.0 ps SS, 157.2 to 169.8 ps FF | 239.5 to 253.5 ps SS, 137.8 to 154.2 ps FF |
| Power (typical, workload, at the level's clock) | at most 78.0 mW; 89.6 mW | 72.2 mW | 72.1 mW, estimate | 82.4 mW, estimate | 72.0 mW, estimate |
| Registers, clock tree and logic (own split) | at most 22.5 mW; 27.0 mW | 20.3 mW (11.8, 5.2, 3.4) | 20.2 mW (11.7, 5.2, 3.3) | 24.4 mW (14.1, 6.1, 4.2) | 20.1 mW (11.7, 5.1, 3.3) |
| Macros (own split) | upper bound, views | 31.9 mW + 20.0 allowance | 31.9 mW + 20.0 allowance | 38.0 mW + 20.0 allowance | 31.9 mW + 20.0 allowance |
| Static IR drop | at most 3% per rail | VDD 1.25%, VSS 1.16% | VDD 1.25% (8.72 mV), VSS 1.16% (8.15 mV) | VDD 1.43% (10.0 mV), VSS 1.33% (9.3 mV) | VDD 1.42% (9.96 mV), VSS 1.25% (8.72 mV) |
| Clock gates (own) | every gated clock within its enable and duty | 60 gates, PASS | 60 gates, PASS, broken copy fails | 60 gates, PASS | 60 gates, PASS |
| Hold buffers and delay cells (own) | at most 3,388; 3,480 | 3,162 (1,301 on macro pins) | 3,169 (1,235 on macro pins) | 3,309 (1,288 on macro pins) | 3,034 (1,233 on macro pins) |
| SLVT share (own) | at most 35% of cells | 8.7% | 6.6% (4,469 of 68,039) | 10.3% (7,457 of 72,137) | 6.9% (4,648 of 67,786) |
| Throughput (bench_tile_cycles) | 32,864 (goal at most 32,896) | 32,864 | 32,864 | 32,864 at 0.833 ns | 32,864 |
| Result latency | at most 5,200 cycles | 5,044 seen | no cycle added | no cycle added | no cycle added |
| Cells | about 50,000 placed; 100,000 ceiling | 67,758 placed, 58,811 synthesized | 68,039 placed, 59,305 synthesized, 14,299 registers | 72,137 placed, 63,585 synthesized, 14,301 registers | 67,786 placed, 59,305 synthesized, 14,299 registers |
| Outline | aln: die at most 32,742 um2; aln_wide: die at most 160.0 um tall and 1.30:1, core 31,040 to 31,360 um2 | 179.39 x 182.52 um | 179.39 x 182.52 um (32,742 um2) | same as aln | 205.96 x 159.03 um (1.295:1), core 31,195 um2 |
| Spare cells (own) | 1% to 2%, every site within 30 um of a complete group | 969, worst 27.43 um | 935 (1.37%), worst 27.54 um | 952 (1.32%), worst 27.54 um | 935 (1.38%), worst 27.38 um |
| DRC, LVS, routing | no error beyond a stock block's | clean | clean, 0 router violations | clean, 0 router violations | clean, 0 router violations |
| Scan (own) | full scan, shift at 100 MHz | 16 chains | 16 chains of up to 950 flops, shifted through every chain | 16 chains of up to 950 flops, shifted through every chain | 16 chains of up to 950 flops, shifted through every chain |
| Four-state reset check (own) | no control output unknown after reset | pass | pass | pass | pass |
| Equivalence | final netlist equal to the RTL | pass | pass (`equiv`, `rtl`; own proofs) | pass (`equiv`, `rtl`; own proofs) | pass (`equiv`, `rtl`; own proofs) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8%, 98.0%; 29 of 30, 15 of 20 | 99.8%, 98.0%; 29 of 30, 14 of 20 (1.5); 15 of 20 (1.5.1) | same RTL and draw | same RTL and draw: 99.8%, 98.0%; 29 of 30, 15 of 20 |
| Bench at other core_clk periods (own) | whole list at 0.9, 0.833 and 0.8 ns | 36 of 36 | 36 of 36 | same RTL and list | same RTL and list |
| Views check (own) | models within the bounds of the flat block | pass | pass at SS and FF | pass at SS and FF | pass at SS and FF |

## Releases

| Release | Commit | What changed | Sign-off |
|---|---|---|---|
| 1.0 | ed65642 | first release | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release.rst](runs/release.rst)) |
| 1.1 | 4d16787 | layout only: chains ordered along the clock tree, hold repaired under the margins, input buffers at their pins | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.1.rst](runs/release-1.1.rst)) |
| 1.2 | 18d7455 | layout only: 57 spare groups (969 cells) for metal-only fixes | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.2.rst](runs/release-1.2.rst)) |
| 1.3 | eaa1a89 | metal only: `EVENTS` at 0x0D on 34 spare cells in V1 and M2 to M4, RTL and bench as patches in `eco/` | `aln` SIGNOFF PASS, `aln_eco` one item open (`frozen` M1, a fault of the plan) ([runs/release-1.3.rst](runs/release-1.3.rst)) |
| 1.3.1 | cedc778 | the 1.3 layout, signed off: `[frozen]` layers V4 to M9, M1 held by the mask comparison | `make signoff` and `--release` SIGNOFF PASS for `aln` and `aln_eco` from a clean checkout ([runs/release-1.3.1.rst](runs/release-1.3.1.rst)) |
| 1.4 | 0a0aaaa | all layers: 60 clock gates on the macros and rarely loaded register banks, `EVENTS` as RTL, metal-fix flow retired | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.4.rst](runs/release-1.4.rst)) |
| 1.4.1 | 80d4fbf | bench only: `cfg_clk` offset in eleven runs, exact cycles from the edges seen, accesses in the first cycle out of each reset, the list at 0.9, 0.833 and 0.8 ns; layout of 1.4 | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.4.1.rst](runs/release-1.4.1.rst)) |
| 1.5 | 3427ce6 | all layers, two levels: the 1.2 GHz grade `aln_1g2` beside `aln`, the north port registered at its pins, the comparators' factor copies | `make signoff` and `--release` SIGNOFF PASS for `aln` and `aln_1g2` from a clean checkout ([runs/release-1.5.rst](runs/release-1.5.rst)) |
| 1.5.1 | 76f0a22 | bench and CI only: the restart case, first-cycle accesses on every kind of register, rows rendered once, CI parts side by side; layouts of 1.5 | `make signoff` and `--release` SIGNOFF PASS for `aln` and `aln_1g2` from a clean checkout ([runs/release-1.5.1.rst](runs/release-1.5.1.rst)) |
| 1.6 | 36104a9 | a third level: `aln_wide`, the 1.0 GHz block in a 205.96 x 159.03 um outline with the line buffer in two facing columns; `aln` and `aln_1g2` rebuilt unchanged | `make signoff` and `--release` SIGNOFF PASS for all three levels from a clean checkout ([runs/release-1.6.rst](runs/release-1.6.rst)) |

Each release builds from its own commit. Beside today's lock, releases
before 1.6 miss the derivative's limits file, and those before 1.5 the
grade's as well, which they predate.

## Using the repository

The project needs the sign-off command `signoff`, which judges every build,
and the four tools listed with their versions and steps in
[tools/README.rst](tools/README.rst). OpenROAD draws the layout pictures
and extracts the routed layout for the ECO and the hand-off SPEF,
KLayout's Python module merges the GDS, Verilator runs the testbench in
the sign-off command (the simulator of the tools list runs it at the
shorter periods), and Python 3 runs the reference model and its tests (pytest). The ASAP7
platform is read where it is installed (`PLATFORM_DIR`, default
`/opt/orfs/flow/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command, whose parts run side by side with their logs in `build/ci/`: model and script unit tests, the testbench with coverage and mutants (and the grade's bench at 0.833 ns), its list at three shorter `core_clk` periods and the broken copy that fails there, the four-state reset check, the clock-gate duty check and its broken copy, and for each of the three levels the flow through placement with its floorplan and spare check, the failure demonstrations (broken spare groups, broken floorplan copies, an unclocked endpoint), the equivalence proof of the placed netlist and early sign-off |
| `make` | The hand-off views of the three levels in `build/LEVEL/views/`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC, spare list |
| `make LEVEL=aln_1g2 TARGET` | Any target below for one level (`aln` by default, or `aln_1g2` or `aln_wide`), in `build/LEVEL/` |
| `make signoff` | For each level, the whole build, the sign-off command on `signoff/LEVEL.toml` (on `SIGNOFF_JOBS`, 7, cores), the project's own checks, the duty check and the power by class, with `aln` and `aln_1g2` one after the other beside `aln_wide`; then the bench at the shorter periods with its broken copy |
| `make bench-periods`, `make bench-periods-broken` | The testbench built once and its whole list run at `core_clk` periods of 0.9, 0.833 and 0.8 ns (`BENCH_PERIODS`); the list on a copy whose acknowledge is a four-cycle pulse, passing at the nominal relation and failing at the shorter periods |
| `make gate-duty`, `make gate-duty-broken` | Each gated clock's edges on the workload run against its reference enable and expected duty; the same check failing on a copy with the candidate gates enabled by bank ownership |
| `make power-classes` | The workload power by class and unit from the sign-off power report, with the macro part and the allowance apart |
| `make check-final`, `make check-spares-broken`, `make check-floorplan-broken`, `make endpoints-broken` | Checks of the final and placed layout and their failure demonstrations |
| `make LEVEL=aln_wide channel-tracks` | The pins on each edge of the LEF abstract and the tracks that the north and south pins need in a 10 um channel between rows (`CHANNEL_UM`) |
| `make clock-report`, `make hold-classes`, `make port-nets`, `make spare-join`, `make spare-picture` | Clock insertion and skew with the macro pins, hold buffers by class, port nets, the spare join trial, the spare groups |
| `make LEVEL=NAME setup-groups` | Setup endpoints of a stage by unit under steps of slack (`STAGE`, default `7_eco`) |
| `scripts/named_paths.tcl`, `scripts/placement_map.py` | The worst setup path of each group that the derivative's distances lengthen, and the area by unit in each region of the ring arrangement with a density map, as used in [runs/derivative.rst](runs/derivative.rst) |

Each stage reruns only when the content of its inputs changes. Make
`build/` a link to a folder outside the checkout; nothing under it is
committed. The layout stages run on `THREADS` cores (8 by default), and
the recorded figures come from 8; placement gives the same DEF at 3, 4
and 8. CI's mutant check takes `MUTANT_JOBS` (6) and each level's layout
part `CI_LAYOUT_THREADS` (3). `HOME= .ci/run` on a clean clone
of 5ce872a, alone on the machine, took 695 s (11.6 minutes) and up to
15 GB: the mutants part 684 s and each layout part 669 to 692 s.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with sizing, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and result fields
- [doc/design_review.rst](doc/design_review.rst): the plan's review findings and what covers each
- [doc/integration.rst](doc/integration.rst): notes for the chip top
- [doc/floorplan.rst](doc/floorplan.rst) and [doc/clocking.rst](doc/clocking.rst): the layout and the clock tree
- [runs/](runs/): the run table, run records and the sign-off figures
