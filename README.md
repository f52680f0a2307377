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

Release 1.2 is commit 18d7455, and it is signed off. From a clean checkout
of that commit with an empty build folder, `make signoff` gave SIGNOFF PASS
from the whole sign-off command (29 checks passed, 5 with nothing to
judge), the hand-off views passed their check at SS and FF, and the
project's own checks passed (floorplan and spare check of the placed and
the final layout with their failure demonstrations, the endpoint check's
demonstration, SLVT share, scan shift through all 16 chains, the four-state
reset check, the equivalence proof of the final netlist, the clock report,
the hold buffer classes, the port nets and the spare join trial). `signoff
run signoff/aln.toml --release` then passed on the same build
([runs/release-1.2.rst](runs/release-1.2.rst)). The recorded figures are in
[runs/signoff.csv](runs/signoff.csv). Later commits change documents only.

Release 1.2 adds 57 groups of spare cells (969 cells, 122 um2, 1.42% of
the placed cells) to the layout of release 1.1, so that a later functional
fix can change metal and vias only. Each group holds two RVT scan
flip-flops and 13 LVT gates with tie cells of its own, every input tied
low and every output open, and a complete group stands within 27.4 um of
every standard-cell site. The plan is in
[doc/floorplan.rst](doc/floorplan.rst) (Spare cells), and the hand-off
views carry a spare list. The RTL, the testbench and its cases are those
of release 1.0.

Open items and known weaknesses:

- Hold at FF is met by +19.1 ps. The ECO repairs every end to 20 ps before
  it routes its new cells, and sign-off reads less at a few pins.
- The clock insertion at SS rose from 267.8 ps in 1.1 to 286.1 ps, and the
  mean from 257.2 to 272.7 ps, because the tree builder made one more level
  (8 against 7) on the placement with the spare groups. It stays inside the
  350 ps limit, and the views carry it.
- The hold buffers rose from 2,931 to 3,080, mostly on register-to-register
  D pins (445 to 666), with the new placement.
- A spare flip-flop joined to a chain next to its capture flip-flop leaves
  that link 16.1 to 18.2 ps of hold at FF on placement estimates, under the
  19 ps scan margin of the ECO. The join trial times the change on
  estimates and does not route it. The spare share rule was seen to fail by
  hand only, on a copy of the settings.
- 753 one-leaf scan links still need one cell each, and 1,295 delay cells
  remain on macro pins.
- The pixel inputs' buffers stand 10 to 15 um from their pins, because the
  line-buffer macros stand against the west edge.
- Timing, power and IR drop through the SRAM macros are estimates, because
  the macros have typical views only (derated by 10%) and 2 mW each.
- Mutants: 29 of 30 caught over all modules and 15 of 20 in control logic
  (bars 85% and 70%). Survivor 25 is proved equivalent by the equivalence
  checker. Survivors 93, 94, 99, 103 and 106 are argued in
  [runs/mutants.rst](runs/mutants.rst) to change no output, which rests on
  reading the RTL, not on a proof: the checker gave no proof (93, 99, 106)
  or cannot compare a clock-gate enable (94, 103). Control logic is one
  mutant above its bar, and mutant 100 is caught by one small-determinant
  tile of the `corner` case only.
- The line buffer's read word must stay on the macro outputs while no read
  is issued (the compactor's stall relies on it); the project's own macro
  model does this.
- `LANES` is 8 rather than the 4 that would come nearer the planned 50,000
  cells, because 4 lanes halve the throughput.

## Targets and results

Figures from the release run of commit 18d7455. The sign-off command
measures the rows without a note; "own" marks the project's own scripts.

| Target | Specification | Measured (release 1.2) |
|---|---|---|
| core_clk setup at SS (func, scan) | 1.0 GHz, 30 ps uncertainty, 5% OCV | +30.8 ps, +740.1 ps |
| Setup at TT and FF (func) | | +155.4 ps, +223.4 ps |
| Hold at SS, TT, FF (func and scan alike) | 10 ps uncertainty | +43.2 ps, +29.0 ps, +19.1 ps |
| cfg_clk and crossings | 250 MHz, crossings bounded at 1.0 ns | met (slack, crossings, constrained) |
| Port budgets and port skew | pixels 400 ps, edges 550 ps, results 450 ps, register port 40% | met; port register skew 10.4 ps at SS (limit 50) |
| core_clk insertion at SS (own) | at most 350 ps | 286.1 ps (mean 272.7 ps; macros 257.7 to 262.7 ps); 180.0 ps at FF |
| core_clk skew (own) | at most 80 ps | 28.4 ps at SS, 23.3 ps at FF |
| Static IR drop | at most 3% per rail, 2 mW per macro | VDD 1.31% (9.15 mV), VSS 1.22% (8.53 mV), estimate |
| Power (typical, workload) | | 87.5 mW, estimate |
| SLVT share (own) | at most 35% of cells | 6.2% (4,249 of 68,337) |
| Throughput (bench_tile_cycles) | at most 32,896 cycles a tile | 32,864 (every workload tile uses the 96 stall cycles) |
| Cells | about 50,000 placed; 100,000 ceiling | 59,464 synthesized (14,081 flops), 68,337 placed with 3,080 hold buffers and delay cells and 969 spare cells (own), 10 macros |
| Spare cells (own) | 1% to 2% of the placed cells, a group within 30 um of every site | 57 groups, 969 cells (1.42%), 122.2 um2 (1.13% of the cell area); worst site 27.4 um from a group |
| Outline | square to 1.3:1, 53% starting utilization, frozen | core 175.07 x 178.20 um (1.02), die 179.39 x 182.52 um (32,742 um2), 60.8% placed, 61.9% final (own) |
| Layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 |
| DRC, LVS, routing | no error beyond a stock block's | 0 judged markers, LVS clean, 0 router violations |
| Scan | full scan, shift at 100 MHz | 16 chains (934 to 935 flops, and 61), 14,081 flops, shift simulated through every chain (own); the 114 spare flops are on no chain |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% lines, 98.2% branches; 29 of 30 and 15 of 20 |

## Releases

| Release | Commit | What changed | Sign-off |
|---|---|---|---|
| 1.0 | ed65642 | first release | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release.rst](runs/release.rst)) |
| 1.1 | 4d16787 | layout only: chains ordered along the clock tree, hold repaired under the margins, 2,931 hold buffers in place of 13,516, input buffers at their pins | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.1.rst](runs/release-1.1.rst)) |
| 1.2 | 18d7455 | layout only: 57 spare groups (969 cells) for metal-only fixes, spare list in the views, scan-out buffers at their pins | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.2.rst](runs/release-1.2.rst)) |

Each commit builds as it is (a clean checkout of 4d16787 gave the placed
DEF of its release run again). The hand-off views (`make views`) are GDS,
LEF, Liberty at SS and FF (core_clk insertion carried 286.4 ps and
180.2 ps in 1.2), netlist, SPEF, the func and scan SDC and, from 1.2, the
spare list; their check passed in every release, with a worst
model-against-flat gap of -18.0 ps in 1.2
([doc/integration.rst](doc/integration.rst)).

## Using the repository

The project needs the sign-off command `signoff`, which judges every build,
and the four tools listed with their versions and steps in
[tools/README.rst](tools/README.rst). OpenROAD draws the layout pictures
and extracts the routed layout for the ECO and the hand-off SPEF, KLayout's Python module merges the GDS, Verilator runs the testbench, and
Python 3 runs the reference model and its tests (pytest). The ASAP7 platform
is read where it is installed (`PLATFORM_DIR`, default
`/opt/orfs/flow/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, the testbench with coverage and mutants, the four-state reset check, and the flow through placement with its floorplan and spare check, the two failure demonstrations, the equivalence proof and early sign-off |
| `make` | Synthesis, floorplan, placement, clock tree, routing, ECO and the GDS in `build/aln/final/` |
| `make views` | Hand-off views in `build/aln/views/`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC, spare list |
| `make signoff` | The whole build, the sign-off command, then the project's own checks |
| `make hold-classes`, `make port-nets` | Hold buffers by endpoint class, cell count and area; the longest port nets (`STAGE=7_eco` by default) |
| `make check-final` | The floorplan, scan and spare check on the final layout, with the chains as ordered along the tree |
| `make check-spares-broken`, `make endpoints-broken` | The spare rules and the endpoint check, each shown failing on broken copies of the placed design |
| `make spare-join`, `make spare-picture` | A spare flip-flop of five groups joined to a clock leaf and a chain in memory and timed; a picture of the spare groups |
| `make views-spares-broken` | The views check's spare rules shown failing on a broken list and netlist |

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
