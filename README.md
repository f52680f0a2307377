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

The point compactor was changed after the first sign-off (commit 14a83fa):
it now keeps every point of a tile up to the bank's 256 entries, through a
32-entry point queue and a stall budget of 96 cycles a tile (commit
a61d3ea). The changed design was taken through the whole flow inside the
frozen outline (run q1, [runs/compactor-closure.rst](runs/compactor-closure.rst))
and through the whole sign-off command; the table below comes from that
build unless a row names another. The hold repair targets were raised after
that run (commit fe38c71, [runs/hold-ff.rst](runs/hold-ff.rst)), and the
build of that commit has so far passed only the timing, electrical, routing
and clock checks (run q2).

The whole sign-off run on the q1 build (`signoff run signoff/aln.toml`)
ended in SIGNOFF FAIL with 28 checks passed and one failed: `record`,
because the main figures moved with the change (cell area 10,902 against
9,928 um2, synthesized cells 59,464 against 54,541, setup +22.7 against
+46.7 ps) and `runs/signoff.csv` still holds those of 14a83fa. A run with
`--record` on the final build renews them; it has not been run, so the
block is not signed off at this commit.

Open items and known weaknesses:

- The whole sign-off of the latest commit, from a clean checkout with an
  empty build folder, has not been run since the hold change (q2 is such a
  build, checked for slack, electrical, routing and clocks only); the
  release run (`--release`) has not been run, and release 1.0 is not
  declared.
- Hand-off views: `make views` writes the GDS, LEF, Liberty at SS and FF,
  netlist, SPEF and the plain-timer SDC of each mode, and checks them
  ([runs/views-check.rst](runs/views-check.rst), on the 14a83fa layout). On
  the q2 layout the check fails on 4 ports: the models read hold on
  `e_res_ready` and `e_res_data[55:56]` 10 to 26 ps better than the flat
  block, beyond the 10 ps tolerance. The cause has not been found.
- Setup margin at SS fell to +22.7 ps (comparator multipliers of the pair
  loop), and the raised hold targets cost setup in the flow's own report.
- Timing, power and IR drop through the SRAM macros are estimates, because
  the macros have typical views only (derated by 10%).
- Mutants: 29 of 30 caught over all modules and 14 of 20 in control logic
  (bars 85% and 70%). Survivors 25, 93, 94, 99, 103 and 106 are argued in
  [runs/mutants.rst](runs/mutants.rst) to change no output, which rests on
  reading the RTL, not on a proof; 100 needs a directed solver case with a
  small determinant.
- The r2 case no longer shows the fault of review finding R2, because the
  queued compactor keeps a different 256 of its points; its model test is
  an expected failure until the tile is rebuilt.
- No case shows the 15th bit of q - s (review finding R9).
- The line buffer's read word must stay on the macro outputs while no read
  is issued (the compactor's stall relies on it); the project's own macro
  model does this.
- `LANES` is 8 (69,154 cells in the routed block) rather than the 4 that
  would come nearer the planned 50,000, because 4 lanes halve the throughput.

## Targets and results

| Target | Specification | Measured (q1, commit a61d3ea RTL) |
|---|---|---|
| core_clk, setup at SS (func, scan) | 1.0 GHz, 30 ps uncertainty, 5% OCV | +22.7 ps, +780 ps |
| Hold at FF (func, scan) | 10 ps uncertainty | +8.8 ps, +8.8 ps; +17.8 ps, +17.8 ps after the hold change (q2, setup at SS then +19.7 ps) |
| cfg_clk and crossings | 250 MHz, crossings bounded at 1.0 ns | met (slack, crossings, constrained) |
| Port budgets | pixels 400 ps, edges 550 ps, results 450 ps, register port 40% | met (slack) |
| core_clk insertion at SS (own script) | at most 350 ps | 275.3 ps (mean 260.6 ps; macros 244 to 256 ps) |
| core_clk skew (own script, SS and FF) | at most 80 ps | 31.1 ps at SS, 24.9 ps at FF |
| Static IR drop | at most 3% per rail, 2 mW per macro | 1.22% (8.55 mV) at 87.7 mW typical workload power (estimate) |
| SLVT share (own script) | at most 35% of cells | 5.2% (3,616 of 69,154) |
| Throughput (bench_tile_cycles) | at most 32,896 cycles a tile | 32,864 (every workload tile uses the 96 stall cycles) |
| Cells | about 50,000 placed; 100,000 ceiling | 59,464 synthesized (compactor 5,968), 69,154 routed, 10 macros |
| Outline | square to 1.3:1, 53% starting utilization, frozen | core 175.07 x 178.20 um (1.02), die 179.39 x 182.52 um (32,742 um2), 60.5% placed |
| Layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 |
| DRC, LVS, routing | no error beyond a stock block's | 0 judged markers, LVS clean, 0 router violations (q1) |
| Scan | full scan, shift at 100 MHz | 16 chains, 14,081 flops |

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
