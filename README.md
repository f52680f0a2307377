# Franeker-ALN

Franeker-ALN is the edge-to-design aligner of a multi-beam e-beam inspection
image processor. For each 512 x 512 tile it extracts subpixel edge points
from the pixel stream (eight lanes of Sobel, non-maximum suppression and a
parabolic peak), pairs each point with the nearest design edge of its bin, and
solves a weighted least-squares offset with outlier rejection in up to four
passes. The block is hardened flat on ASAP7 at 1.0 GHz with ten SRAM macros,
between the image deskew block (west) and the defect classifier (east).

![Routed layout](runs/layout.png)

## Status

Release 1.4 is an all-layer revision of release 1.3 that saves power by
clock gating. Each candidate and edge-bin macro is clocked through a gate
enabled by its chip enable, each line-buffer register file through gates
on its read and write enables, and 38 gates clock rarely loaded register
banks of the compactor, the tile control and the result register (60
clock gates in all, listed with their enables and expected duties in the
specification, section Clock gating, and in
[doc/clock_gates.csv](doc/clock_gates.csv)). The function is that of 1.3:
the `EVENTS` register is now ordinary RTL, and the testbench is the 1.3
bench, locked as released. The outline, pins, floorplan, spare-cell plan,
modes, clocks and port budgets are those of 1.3.

On the workload the block draws 72.2 mW against 87.5 mW in release 1.3.1.
The registers, clock tree and other logic, which do not depend on the
macro views, fell from 23.1 to 20.3 mW. The macros' views fell from 44.4
to 31.9 mW; that part is an upper bound, because it rests on the 1.345 pJ
that a view charges for a deselected clock edge, which a compiled SRAM's
would not match. The 2 mW a macro that the specification allows for IR is
on top in both releases. `make gate-duty` counts every gated clock's edges
on the workload run against its reference enable and fails on any excess
(design review P2), and `make gate-duty-broken` shows it failing on a copy
with the candidate gates enabled by bank ownership.

The metal-fix flow of release 1.3 has left the working tree. Releases 1.3
and 1.3.1 are rebuilt from their own commits: `make THREADS=6` in a clean
checkout of cedc778 with an empty build folder (2026-12-23, 7 minutes)
gave the base's final DEF (SHA-256 ef84e467…) and the fix's final DEF
(679cdb59…) of the 1.3.1 release build again.

Release 1.4 is commit 0a0aaaa, and it is signed off. From a clean checkout of that
commit with an empty build folder, `make signoff THREADS=8` gave SIGNOFF
PASS for `aln` (29 checks passed, `record` against
[runs/signoff.csv](runs/signoff.csv) among them) in 33 minutes, and every
own check passed. The final DEF (SHA-256 25427c33…) is the development
build's, from which `runs/signoff.csv` was recorded. `signoff
run signoff/aln.toml --release` on the same build gave SIGNOFF PASS. The
record is [runs/release-1.4.rst](runs/release-1.4.rst). Later commits
change records and documents only.

Open items and known weaknesses:

- The macro part of the power (31.9 mW) and the saving in it (12.5 mW)
  rest on the views' charge for a deselected clock edge. The
  registers, clock tree and logic part (20.3 mW) does not.
- For the register banks, the duty check's reference enable is the same
  expression as the gate's own enable, so it catches a later edit to one
  of them, not a wrong definition of both. For the macros it compares
  with the pin that the macro samples.
- The sign-off RTL check proves 13,152 of 14,099 register next states
  and rests the other 953 on 20,000 random cycles; the outputs, clocks,
  resets and macro inputs are all proved. The final netlist is proved
  equal to the synthesized one register by register (own check).
- Hold at FF is met by +19.2 ps, 0.2 ps above the target, held by the ECO
  margin of 19 ps on scan links.
- The macro clock pins arrive at 252.9 to 274.2 ps at SS, against 257.7
  to 262.7 ps in 1.3; the hold cells on macro inputs stay at 1,301 (1,295).
- Carried from earlier releases: timing, power and IR drop through the
  SRAM macros are estimates (typical views only); mutants 29 of 30 and 15
  of 20 in control logic, with the survivors argued in
  [runs/mutants.rst](runs/mutants.rst), not proved (94 and 103 hold the
  extractor's clock gate open); the line buffer's read word must stay on
  the macro outputs while no read is issued; `LANES` is 8 for throughput.
- A bench request raised at a rising `cfg_clk` edge is taken at that edge
  in Verilator and at the next one in the four-state simulator, so the
  timed clears of the `EVENTS` test raise their request at a falling edge.

## Targets and results

Figures of release 1.4 (0a0aaaa, `make signoff` and the release run from a
clean checkout, sign-off command and own scripts) against the release
build of 1.3.1 (cedc778). The sign-off command measures the rows without a
note; "own" marks the project's own scripts.

| Target | Specification | 1.3.1 (cedc778) | 1.4 (0a0aaaa) |
|---|---|---|---|
| core_clk setup at SS (func, scan) | 1.0 GHz, 30 ps uncertainty, 5% OCV; at least +25.0 ps | +30.8 ps, +739.6 ps | +39.6 ps, +735.7 ps |
| Setup at TT and FF (func) | | +155.2 ps, +223.2 ps | +161.8 ps, +229.7 ps |
| Hold at SS, TT, FF (func and scan alike) | 10 ps uncertainty; FF at least +19.0 ps | +43.2, +29.0, +19.1 ps | +45.3, +28.9, +19.2 ps |
| cfg_clk and crossings | 250 MHz, crossings bounded at 1.0 ns | met | met |
| Port budgets and port skew | pixels 400 ps, edges 550 ps, results 450 ps, register port 40% | met; 10.4 ps at SS | met; 12.5 ps at SS |
| core_clk insertion (own) | at most 350 ps | 286.1 ps SS, 180.0 ps FF | 285.6 ps SS, 184.4 ps FF |
| core_clk skew (own) | at most 80 ps | 28.4 ps SS, 23.3 ps FF | 32.7 ps SS, 29.3 ps FF |
| Macro clock pins (own) | kept where they were | 257.7 to 262.7 ps SS | 252.9 to 274.2 ps SS, 155.6 to 174.2 ps FF |
| Power (typical, workload) | at most 78.0 mW | 87.5 mW, estimate | 72.2 mW, estimate |
| Registers, clock tree and logic (own split) | at most 22.5 mW | 23.1 mW (13.7, 6.1, 3.3) | 20.3 mW (11.8, 5.2, 3.4) |
| Macros (own split) | upper bound, views | 44.4 mW views + 20.0 allowance | 31.9 mW views + 20.0 allowance |
| Static IR drop | at most 3% per rail | VDD 1.31%, VSS 1.22%, estimate | VDD 1.25% (8.72 mV), VSS 1.16% (8.15 mV), estimate |
| Clock gates (own) | every gated clock within its enable and expected duty | 4 gates | 60 gates, `gate-duty` PASS, broken copy fails |
| Hold buffers and delay cells (own) | at most 3,388 | 3,080 (1,295 on macro pins) | 3,162 (1,301 on macro pins) |
| SLVT share (own) | at most 35% of cells | 6.2% | 8.7% (5,888 of 67,758) |
| Throughput (bench_tile_cycles) | exactly 32,864 cycles a tile | 32,864 | 32,864 |
| Cells | about 50,000 placed; 100,000 ceiling | 68,337 placed | 67,758 placed, 14,083 registers, 58,811 synthesized |
| Spare cells (own) | 1% to 2% of the cells, every site within 30 um of a complete group | 969 (1.42%) | 969 (1.43%), worst site 27.43 um |
| DRC, LVS, routing | no error beyond a stock block's | clean | clean, 0 router violations |
| Scan | full scan, shift at 100 MHz | 16 chains | 16 chains of up to 935 flops, shift simulated through every chain (own) |
| Four-state reset check (own) | no control output unknown after reset | pass | pass |
| Equivalence | final netlist equal to the RTL | pass | pass (`equiv`, `rtl`; own proofs of synthesis and final netlist) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8%, 98.2%; 29 of 30, 15 of 20 | 99.8%, 98.0%; 29 of 30, 15 of 20 |
| Views check (own) | models within the bounds of the flat block | pass, worst -18.0 ps | pass at SS and FF, worst -18.6 ps |

## Releases

| Release | Commit | What changed | Sign-off |
|---|---|---|---|
| 1.0 | ed65642 | first release | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release.rst](runs/release.rst)) |
| 1.1 | 4d16787 | layout only: chains ordered along the clock tree, hold repaired under the margins, input buffers at their pins | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.1.rst](runs/release-1.1.rst)) |
| 1.2 | 18d7455 | layout only: 57 spare groups (969 cells) for metal-only fixes | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.2.rst](runs/release-1.2.rst)) |
| 1.3 | eaa1a89 | metal only: `EVENTS` at 0x0D on 34 spare cells in V1 and M2 to M4, RTL and bench as patches in `eco/` | `aln` SIGNOFF PASS, `aln_eco` one item open (`frozen` M1, a fault of the plan) ([runs/release-1.3.rst](runs/release-1.3.rst)) |
| 1.3.1 | cedc778 | the 1.3 layout, signed off: `[frozen]` layers V4 to M9, M1 held by the mask comparison | `make signoff` and `--release` SIGNOFF PASS for `aln` and `aln_eco` from a clean checkout ([runs/release-1.3.1.rst](runs/release-1.3.1.rst)) |
| 1.4 | 0a0aaaa | all layers: 60 clock gates on the macros and rarely loaded register banks, `EVENTS` as RTL, metal-fix flow retired | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.4.rst](runs/release-1.4.rst)) |

Each release builds from its own commit. In a clean checkout of cedc778
(1.3.1) `make` gives both final DEFs of 1.3.1 again (checked for 1.4, see
Status), and `make all` in ed65642, 4d16787 and 18d7455 gives their final
DEFs (checked at release 1.3). In those three commits plain `make` runs
synthesis only. Beside today's lock their sign-off misses only files that
they predate.

## Using the repository

The project needs the sign-off command `signoff`, which judges every build,
and the four tools listed with their versions and steps in
[tools/README.rst](tools/README.rst). OpenROAD draws the layout pictures
and extracts the routed layout for the ECO and the hand-off SPEF,
KLayout's Python module merges the GDS, Verilator runs the testbench, and
Python 3 runs the reference model and its tests (pytest). The ASAP7
platform is read where it is installed (`PLATFORM_DIR`, default
`/opt/orfs/flow/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model and script unit tests, the testbench with coverage and mutants, the four-state reset check, the clock-gate duty check and its broken copy, and the flow through placement with its floorplan and spare check, the failure demonstrations, the equivalence proof and early sign-off |
| `make` | The layout in `build/aln/final/` |
| `make views` | Hand-off views in `build/aln/views/`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC, spare list |
| `make signoff` | The whole build, the sign-off command on `aln`, the project's own checks, the duty check and the power by class |
| `make gate-duty`, `make gate-duty-broken` | Each gated clock's edges on the workload run against its reference enable and expected duty; the same check failing on a copy with the candidate gates enabled by bank ownership |
| `make power-classes` | The workload power by class and unit from the sign-off power report, with the macro part and the allowance apart |
| `make check-final`, `make check-spares-broken`, `make endpoints-broken` | Checks of the final and placed layout and their failure demonstrations |
| `make clock-report`, `make hold-classes`, `make port-nets`, `make spare-join`, `make spare-picture` | Clock insertion and skew with the macro pins, hold buffers by class, port nets, the spare join trial, the spare groups |

Each stage reruns only when the content of its inputs changes. Make
`build/` a link to a folder outside the checkout; nothing under it is
committed. Use `THREADS=8` to repeat the recorded figures.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with sizing, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and result fields
- [doc/design_review.rst](doc/design_review.rst): the plan's review findings and what covers each
- [doc/integration.rst](doc/integration.rst): notes for the chip top
- [doc/floorplan.rst](doc/floorplan.rst) and [doc/clocking.rst](doc/clocking.rst): the layout and the clock tree
- [runs/](runs/): the run table, run records and the sign-off figures
