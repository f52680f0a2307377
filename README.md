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

Release 1.3 is a metal-only revision of release 1.2. It adds the `EVENTS`
register at 0x0D, two sticky bits cleared by writing 1 (`SINK_WAIT`: a
result was offered and not taken; `BACKLOG`: a finished result waited
behind a full output register), so that the chip's firmware can tell when
the defect classifier held the block back. The logic is built from 34
spare cells of the 1.2 layout, joined in V1 and M2 to M4 alone. The cells,
their places, the pins, the outline, M1 and every layer from V4 up are
those of 1.2.

The 1.3 RTL is the 1.2 RTL with [eco/rtl.patch](eco/rtl.patch) applied, and
its testbench is the 1.2 bench with [eco/tb.patch](eco/tb.patch), which only
adds checks; `make` applies both to copies in `build/aln_eco/`. The RTL,
bench, cases, constraints and flow of 1.2 are kept as they are, and `make`
rebuilds the 1.2 layout exactly, which the fix checks (final DEF SHA-256,
GDS hash with its time stamps cleared) before it runs. The fix is a script
on the base's routed database (`make eco-layout`, scripts in [eco/](eco/)),
and [signoff/aln_eco.toml](signoff/aln_eco.toml) signs it off with the same
locked limits and a `[frozen]` table whose start is the 1.2 final layout.
The table names the layers that the fix leaves alone in the database, V4
and M5 to M9. M1 is held at the mask level by the project's mask
comparison (`make eco-masks`), which merges the cells' shapes with the
wiring and fails on any M1 polygon that differs; `make eco-masks-broken`
shows it failing on two broken copies of the fix's GDS.
The method and the map of the new logic are in
[doc/floorplan.rst](doc/floorplan.rst) (Metal fix of release 1.3).

Release 1.3.1 is the layout of 1.3 signed off as a whole. Only the fix's
sign-off configuration and documents change: release 1.3 listed M1 in the
`[frozen]` layers, which no metal fix on this kit can meet, because the
command counts a via on both metals that it joins and every new
connection lands a V1 via on a cell's M1 pin. The layout, RTL, patches,
bench, cases, limits and flow are those of 1.3, and the fix's final DEF
keeps 1.3's SHA-256 (679cdb59…).

Release 1.3.1 is commit cedc778, and it is signed off. From a clean
checkout of that commit with an empty build folder, `make signoff` gave
SIGNOFF PASS for the base (`aln`, 29 checks passed) and for the fix
(`aln_eco`, 30 checks passed, `frozen` 15 of 15), and every own check of
both passed (floorplan and spare checks with their failure
demonstrations, the fix's used-spare check, new-path timing, the mask
comparison and its broken copies, EVENTS mutants, scan shift through all
16 chains, the four-state reset check, SLVT share, clock report, both
equivalence chains and both views checks). `signoff run
signoff/aln_eco.toml --release` and `signoff run signoff/aln.toml
--release` on the same build both gave SIGNOFF PASS. The record is
[runs/release-1.3.1.rst](runs/release-1.3.1.rst); no recorded figure
moved, so [runs/signoff.csv](runs/signoff.csv) is as recorded for 1.3.
Later commits change records and documents only.

Release 1.3 is commit eaa1a89. From a clean checkout of that commit with
an empty build folder, `make signoff` gave SIGNOFF PASS for the base
(`aln`, 29 checks passed) and SIGNOFF OPEN for the fix (`aln_eco`, 29
checks passed and one item open, below), and every own check of both
passed (floorplan and spare checks with their failure demonstrations, the
fix's used-spare check, new-path timing, mask comparison, EVENTS mutants,
scan shift through all 16 chains, the four-state reset check, SLVT share,
clock report, both equivalence chains and both views checks). `signoff run
signoff/aln_eco.toml --release` on the same build gave SIGNOFF FAIL on that
item alone, since a release run allows nothing open (29 checks passed). The
record is [runs/release-1.3.rst](runs/release-1.3.rst).

Open items and known weaknesses:

- Release 1.3 itself stays open on `frozen` `layer/M1` (60 new V1 vias):
  its table asked for M1 unchanged in the database, a fault of the plan
  (review finding E6), corrected in 1.3.1. M1 is held by the project's mask
  comparison, not by the command.
- The command reports `cells_added` 2 for the two spare flip-flops that
  became registers; `base_layers` finds 0 changes, so no cell was added,
  removed, moved or resized.
- The fix took the complete groups nearest its logic, two of them grid
  groups beside the register file, so the nearest wholly unused complete
  group is now up to 52.2 um from a site at the south edge (30 um before).
  The spare check reports this and does not hold it.
- The specification's bound on a finished result was corrected to 5,200
  cycles: a pass takes about 1,250 cycles, not the plan's figure, and
  5,044 was the longest seen. Throughput is not affected.
- Hold at FF is met by +19.1 ps, as in 1.2. Every new and rewired path end
  keeps at least 20.8 ps at FF on the flow's own extraction.
- A bench request raised at a rising `cfg_clk` edge is taken at that edge
  in Verilator and at the next one in the four-state simulator. The timed
  clears of the `EVENTS` test therefore raise their request at a falling
  edge; the 1.2 checks are not affected.
- Carried from 1.2: 753 one-leaf scan links need one cell each and 1,295
  delay cells remain on macro pins; timing, power and IR drop through the
  SRAM macros are estimates (typical views only); mutants 29 of 30 and 15
  of 20 in control logic, with survivors 93, 94, 99, 103 and 106 argued in
  [runs/mutants.rst](runs/mutants.rst), not proved; the line buffer's read
  word must stay on the macro outputs while no read is issued; `LANES` is 8
  for throughput.

## Targets and results

Figures of the 1.3 layout from the release build of 1.3.1, cedc778 (`make
signoff` and the release run, sign-off command on `aln_eco`, and own
scripts), against the 1.2 release run. The release build of 1.3 (eaa1a89)
gave the same figures. The sign-off command measures the rows without a note; "own"
marks the project's own scripts.

| Target | Specification | 1.2 (18d7455) | 1.3.1 (cedc778) |
|---|---|---|---|
| core_clk setup at SS (func, scan) | 1.0 GHz, 30 ps uncertainty, 5% OCV; not below 1.2 | +30.8 ps, +740.1 ps | +30.8 ps, +739.6 ps |
| Setup at TT and FF (func) | | +155.4 ps, +223.4 ps | +155.2 ps, +223.2 ps |
| Hold at SS, TT, FF (func and scan alike) | 10 ps uncertainty; FF not below 1.2 | +43.2, +29.0, +19.1 ps | +43.2, +29.0, +19.1 ps |
| New and rewired path ends at FF (own) | at least 19 ps of hold | | worst +20.8 ps (scan link into `EVENTS[0]`) |
| cfg_clk and crossings | 250 MHz, crossings bounded at 1.0 ns | met | met |
| Port budgets and port skew | pixels 400 ps, edges 550 ps, results 450 ps, register port 40% | met; 10.4 ps at SS | met; 10.4 ps at SS |
| core_clk insertion at SS (own) | at most 350 ps | 286.1 ps; 180.0 ps at FF | 286.1 ps; 180.0 ps at FF |
| core_clk skew (own) | at most 80 ps | 28.4 ps SS, 23.3 ps FF | 28.4 ps SS, 23.3 ps FF |
| Static IR drop | at most 3% per rail | VDD 1.31%, VSS 1.22%, estimate | VDD 1.31% (9.15 mV), VSS 1.22% (8.53 mV), estimate |
| Power (typical, same workload) | | 87.5 mW, estimate | 87.5 mW (87.506), estimate |
| SLVT share (own) | at most 35% of cells | 6.2% | 6.2% (4,249 of 68,337) |
| Throughput (bench_tile_cycles) | at most 32,896 cycles a tile | 32,864 | 32,864 |
| Frozen base | cells, pins, outline and clock tree of 1.2; V4 to M9 unchanged; M1 mask unchanged | | base layers, pins, outline, clock tree (2 new sinks excepted), V4 to M9: 0 changes; M1 mask: 0 polygons differ (own) |
| Metal fix | spares and metal only | | 34 spare cells, 63 nets rerouted (34 new, 21 extended, 8 routed again); masks changed V1, M2, V2, M3, V3, M4 (own) |
| Cells | about 50,000 placed; 100,000 ceiling | 68,337 placed | 68,337 placed, 14,083 registers |
| Spare cells (own) | 1% to 2% of the placed cells | 969 (1.42%) | 969 (1.42%), 935 left unused |
| DRC, LVS, routing | no error beyond a stock block's | clean | 0 judged markers, LVS clean, 0 router violations |
| Scan | full scan, shift at 100 MHz | 16 chains | 16 chains, chain 11 at 937 flops, shift simulated through every chain (own) |
| Four-state reset check (own) | no control output unknown after reset | pass | pass, on the patched RTL |
| Equivalence | final netlist equal to the RTL | pass | pass (`equiv`, `rtl`; own proof of the fix's netlist against the patched synthesis) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.8%, 98.2%; 29 of 30, 15 of 20 | 99.8%, 98.2%; 29 of 30, 15 of 20; own mutants of the new logic 10 of 10 caught |
| Views check (own) | models within the bounds of the flat block | pass, worst -18.0 ps | pass at SS and FF, worst -18.0 ps |

## Releases

| Release | Commit | What changed | Sign-off |
|---|---|---|---|
| 1.0 | ed65642 | first release | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release.rst](runs/release.rst)) |
| 1.1 | 4d16787 | layout only: chains ordered along the clock tree, hold repaired under the margins, input buffers at their pins | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.1.rst](runs/release-1.1.rst)) |
| 1.2 | 18d7455 | layout only: 57 spare groups (969 cells) for metal-only fixes | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.2.rst](runs/release-1.2.rst)) |
| 1.3 | eaa1a89 | metal only: `EVENTS` at 0x0D on 34 spare cells in V1 and M2 to M4, RTL and bench as patches in `eco/` | `aln` SIGNOFF PASS, `aln_eco` one item open (`frozen` M1, a fault of the plan), see Status ([runs/release-1.3.rst](runs/release-1.3.rst)) |
| 1.3.1 | cedc778 | the 1.3 layout, signed off: `[frozen]` layers V4 to M9, M1 held by the mask comparison | `make signoff` and `--release` SIGNOFF PASS for `aln` and `aln_eco` from a clean checkout ([runs/release-1.3.1.rst](runs/release-1.3.1.rst)) |

`make all` in a clean checkout of each of ed65642, 4d16787 and 18d7455
gives its final DEF again (checked today: 18d7455 gives its release
build's DEF, 4d16787 an earlier clean build's, ed65642 the cell count of
its release record). In those commits plain `make` runs synthesis only.
Beside today's lock their sign-off misses only the locked
`signoff/aln_eco.limits.toml`, which they predate.

## Using the repository

The project needs the sign-off command `signoff`, which judges every build,
`patch`, which forms the 1.3 copies, and the four tools listed with their versions and steps in
[tools/README.rst](tools/README.rst). OpenROAD draws the layout pictures
and extracts the routed layout for the ECO and the hand-off SPEF, KLayout's Python module merges the GDS, Verilator runs the testbench, and
Python 3 runs the reference model and its tests (pytest). The ASAP7 platform
is read where it is installed (`PLATFORM_DIR`, default
`/opt/orfs/flow/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, the testbench with coverage and mutants on the 1.2 RTL and on the patched 1.3 copies, the four-state reset check of both, the mutants of the `EVENTS` logic, and the flow through placement with its floorplan and spare check, the failure demonstrations, the equivalence proof and early sign-off |
| `make` | The 1.2 layout in `build/aln/final/`, then the metal fix of 1.3 in `build/aln_eco/final/` |
| `make views` | Hand-off views of 1.2 in `build/aln/views/` and of 1.3 in `build/aln_eco/views/`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC, spare list |
| `make signoff` | The whole build, the sign-off command on `aln` and on `aln_eco`, and the project's own checks of each |
| `make eco-layout`, `make eco-timing`, `make eco-masks`, `make eco-picture` | The metal fix on the 1.2 database; its new and rewired path ends at SS and FF; the masks it changes, failing on a held layer; a picture of its new wires |
| `make eco-masks-broken`, `make power-classes` | The mask comparison shown failing on broken copies of the fix's GDS; the workload power by class and unit from the fix's sign-off power report |
| `make check-eco`, `make check-eco-spares-broken` | The floorplan and spare check of the fix with its used list, and the spare rules shown failing on broken copies |
| `make eco-mutants`, `make eco-equiv` | Ten mutants of the `EVENTS` logic against the bench; equivalence of the patched RTL, its synthesis and the fix's netlist |
| `make check-final`, `make check-spares-broken`, `make endpoints-broken` | The 1.2 checks of the final and placed layout and their failure demonstrations |
| `make hold-classes`, `make port-nets`, `make spare-join`, `make spare-picture` | 1.2 measurements: hold buffers by class, port nets, the spare join trial, the spare groups |

Each stage reruns only when the content of its inputs changes. Make
`build/` a link to a folder outside the checkout; nothing under it is
committed.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with sizing, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and result fields
- [doc/design_review.rst](doc/design_review.rst): the plan's review findings and what covers each
- [doc/integration.rst](doc/integration.rst): notes for the chip top
- [doc/floorplan.rst](doc/floorplan.rst) and [doc/clocking.rst](doc/clocking.rst): the layout and the clock tree
- [runs/](runs/): the run table, run records and the sign-off figures
