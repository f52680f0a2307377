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

The block is signed off: the whole sign-off run on a fresh checkout of
commit 14a83fa, built from an empty build folder, ended in SIGNOFF PASS
(record in [runs/signoff-pass.rst](runs/signoff-pass.rst)), and the
project's own checks passed on the same build. The RTL is frozen at that
commit, with the outline below. All figures in the table come from that
build and run, unless a row names another.

Open items and known weaknesses:

- Timing, power and IR drop through the SRAM macros are estimates, because
  the macros have typical views only (derated by 10%).
- Hold margin is thin at the fast corner (+11.8 ps); a flat top-level run
  can read a block's hold a few ps worse.
- Mutants: 27 of 30 caught over all modules and 15 of 20 in control logic
  (bars 26 and 14). The eight survivors are shown, one by one, to change no
  output ([runs/mutants.rst](runs/mutants.rst)); that rests on reading the
  RTL and the mutated netlist, not on a proof.
- The compactor keeps one point per 8-pixel group, so a tile whose edges
  crowd into few groups keeps fewer points than the 256 entries hold.
- `LANES` is 8 (63,976 placed cells) rather than the 4 that would come
  nearer the planned 50,000, because 4 lanes halve the throughput.

## Targets and results

| Target | Specification | Measured |
|---|---|---|
| core_clk, setup at SS (func, scan) | 1.0 GHz, 30 ps uncertainty, 5% OCV | +46.7 ps, +785 ps |
| Hold at FF (func, scan) | 10 ps uncertainty | +11.8 ps, +11.8 ps |
| cfg_clk and crossings | 250 MHz, crossings bounded at 1.0 ns | met (slack, constrained) |
| Port budgets | pixels 400 ps, edges 550 ps, results 450 ps, register port 40% | met; port skew 10.9 ps |
| core_clk insertion at SS (own script) | at most 350 ps | 268.6 ps (mean 254.2 ps; macros 237 to 250 ps) |
| core_clk skew (own script, SS and FF) | at most 80 ps | 31.8 ps at SS, 23.7 ps at FF (sign-off: 25.7 ps) |
| Static IR drop | at most 3% per rail, 2 mW per macro | 1.30% (9.1 mV) |
| SLVT share (own script) | at most 35% of cells | 6.3% (4,023 of 63,976) |
| Throughput (bench_tile_cycles) | at most 32,896 cycles a tile | 32,768 |
| Cells | about 50,000 placed; 100,000 ceiling | 54,541 synthesized, 63,976 placed, 10 macros |
| Outline | square to 1.3:1, 53% starting utilization | core 175.07 x 178.20 um (1.02), die 179.39 x 182.52 um, 53.0% at the floorplan, 57.3% placed |
| Layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 |
| DRC, LVS, routing | no error beyond a stock block's | 0 judged markers, LVS clean, 0 router violations |
| Scan | full scan, shift at 100 MHz | 16 chains, 12,784 flops, shift simulated through every chain |
| Power (typical, workload) | | 85.4 mW (estimate) |

## Using the repository

The project needs the sign-off command `signoff`, which judges every build,
and the four tools listed with their versions and steps in
[tools/README.rst](tools/README.rst). OpenROAD draws the layout pictures,
KLayout's Python module merges the GDS, Verilator runs the testbench, and
Python 3 runs the reference model and its tests (pytest). The ASAP7 platform
is read where it is installed (`PLATFORM_DIR`, default
`/opt/orfs/flow/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model unit tests, the testbench with coverage and mutants, the four-state reset check, and the flow through placement with its floorplan check, equivalence proof and early sign-off |
| `make` | Synthesis, floorplan, placement, clock tree, routing, ECO and the GDS in `build/aln/final/` |
| `make views` | Hand-off views in `build/aln/views/`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | The whole build, the sign-off command, then the project's own checks |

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
