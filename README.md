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

Release 1.1 is commit 4d16787, and it is signed off. From a clean checkout
of that commit with an empty build folder, `make signoff` gave SIGNOFF PASS
from the whole sign-off command (29 checks passed, 5 with nothing to
judge), the hand-off views passed their check at SS and FF, and the
project's own checks passed (floorplan check of the placed and the final
layout, SLVT share, scan shift through all 16 chains, the four-state reset
check, the equivalence proof of the final netlist, the clock report, the
hold buffer classes and the port nets). `signoff run signoff/aln.toml
--release` then passed on the same build
([runs/release-1.1.rst](runs/release-1.1.rst)). The recorded figures are in
[runs/signoff.csv](runs/signoff.csv). Later commits change documents only.

Release 1.1 changes the layout of release 1.0 and the scripts that build
it, and keeps the RTL, the testbench and its cases. The scan
chains are ordered along the leaves of the built clock tree, hold is
repaired only where an end misses its margin, slack-rich LVT flops take
RVT, a macro pin or link that needs delay gets one delay cell, the input
buffers stand at their pins, and the ECO is timed on the same extraction
as sign-off. Hold buffers fall from 13,516 to 2,931 and the cells from
77,510 to 66,931 ([runs/hold-classes.rst](runs/hold-classes.rst) and
[runs/release-1.1.rst](runs/release-1.1.rst)).

Open items and known weaknesses:

- Hold at FF is met by +18.3 ps, at the write address of line buffer 0.
  The ECO repairs every end to 20 ps before it routes its new cells, and
  sign-off reads 1.7 ps less at that pin.
- 764 one-leaf scan links still need one cell each. Of all the scan-input
  cells, 637 follow an RVT launch flop and 166 an LVT or SLVT flop that
  kept its Vt for setup slack.
- The macro inputs take 1,359 hold cells against their 50 ps hold time.
  Two trials that gave the macros a different clock arrival failed
  ([doc/clocking.rst](doc/clocking.rst)).
- The pixel inputs' buffers stand 10 to 17 um from their pins, because the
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

Figures from the release run of commit 4d16787. The sign-off command
measures the rows without a note; "own" marks the project's own scripts.

| Target | Specification | Measured (release 1.1) |
|---|---|---|
| core_clk setup at SS (func, scan) | 1.0 GHz, 30 ps uncertainty, 5% OCV | +25.0 ps, +767.7 ps |
| Setup at TT and FF (func) | | +156.6 ps, +222.2 ps |
| Hold at SS, TT, FF (func and scan alike) | 10 ps uncertainty | +46.8 ps, +29.1 ps, +18.3 ps |
| cfg_clk and crossings | 250 MHz, crossings bounded at 1.0 ns | met (slack, crossings, constrained) |
| Port budgets and port skew | pixels 400 ps, edges 550 ps, results 450 ps, register port 40% | met; port register skew 12.1 ps at SS (limit 50) |
| core_clk insertion at SS (own) | at most 350 ps | 267.8 ps (mean 257.2 ps; macros 243.5 to 256.9 ps); 168.5 ps at FF |
| core_clk skew (own) | at most 80 ps | 26.8 ps at SS, 22.2 ps at FF |
| Static IR drop | at most 3% per rail, 2 mW per macro | VDD 1.31% (9.15 mV), VSS 1.31% (9.20 mV), estimate |
| Power (typical, workload) | | 87.3 mW, estimate |
| SLVT share (own) | at most 35% of cells | 6.6% (4,404 of 66,931) |
| Throughput (bench_tile_cycles) | at most 32,896 cycles a tile | 32,864 (every workload tile uses the 96 stall cycles) |
| Cells | about 50,000 placed; 100,000 ceiling | 59,464 synthesized (14,081 flops), 66,931 placed with 2,931 hold buffers and delay cells (own), 10 macros |
| Outline | square to 1.3:1, 53% starting utilization, frozen | core 175.07 x 178.20 um (1.02), die 179.39 x 182.52 um (32,742 um2), 60.4% placed, 61.5% final (own) |
| Layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 |
| DRC, LVS, routing | no error beyond a stock block's | 0 judged markers, LVS clean, 0 router violations |
| Scan | full scan, shift at 100 MHz | 16 chains (934 to 935 flops, and 61), 14,081 flops, shift simulated through every chain (own) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% lines, 98.2% branches; 29 of 30 and 15 of 20 |

## Releases

| Release | Commit | What changed | Sign-off |
|---|---|---|---|
| 1.0 | ed65642 | first release | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release.rst](runs/release.rst)) |
| 1.1 | 4d16787 | layout only: chains ordered along the clock tree, hold repaired under the margins, 2,931 hold buffers in place of 13,516, input buffers at their pins | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.1.rst](runs/release-1.1.rst)) |

Both commits build as they are. The hand-off views (`make views`) are
GDS, LEF, Liberty at SS and FF (core_clk insertion carried 268.0 ps and
168.7 ps in 1.1), netlist, SPEF and the func and scan SDC; their check
passed in both releases, with a worst model-against-flat gap of -20.2 ps in
1.1 ([doc/integration.rst](doc/integration.rst)).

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
| `make ci` | The test command: model unit tests, the testbench with coverage and mutants, the four-state reset check, and the flow through placement with its floorplan check, equivalence proof and early sign-off |
| `make` | Synthesis, floorplan, placement, clock tree, routing, ECO and the GDS in `build/aln/final/` |
| `make views` | Hand-off views in `build/aln/views/`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | The whole build, the sign-off command, then the project's own checks |
| `make hold-classes`, `make port-nets` | Hold buffers by endpoint class, cell count and area; the longest port nets (`STAGE=7_eco` by default) |
| `make check-final` | The floorplan and scan check on the final layout, with the chains as ordered along the tree |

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
