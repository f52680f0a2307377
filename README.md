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

Release 1.0 is commit ed65642, and it is signed off. From a clean checkout
of that commit with an empty build folder, `make signoff` gave SIGNOFF PASS
from the whole sign-off command (29 checks passed, 5 with nothing to
judge), the hand-off views passed their check at SS and FF, and the
project's own checks passed (floorplan check, SLVT share, scan shift
through all 16 chains, the four-state reset check and the clock report).
`signoff run signoff/aln.toml --release` then passed on the same build
([runs/release.rst](runs/release.rst)). The recorded figures are in
[runs/signoff.csv](runs/signoff.csv). Later commits change documents only.

The point compactor keeps every point of a tile up to the bank's 256
entries, through a 32-entry point queue and a stall budget of 96 cycles a
tile ([runs/compactor-closure.rst](runs/compactor-closure.rst)). Hold at FF
was raised from +8.8 to +17.8 ps by repairing to 25 ps before routing and
20 ps in the ECO ([runs/hold-ff.rst](runs/hold-ff.rst)).

Open items and known weaknesses:

- Hold repair costs 13,516 buffers (17% of the 77,510 placed cells), most
  of them on scan shift links where one flop's QN drives the next flop's SI
  directly. Such a link holds about 21 ps at FF with no skew, under the
  25 ps repair margin, so nearly every link gets a buffer. A trial with a
  15 ps margin on the scan inputs saved 4,468 buffers but left hold at FF
  +13.5 ps and setup at SS +17.7 ps, and was not taken
  ([runs/hold-ff.rst](runs/hold-ff.rst)). Chains ordered along the tree's
  leaves have not been tried.
- Setup at SS is met by +19.7 ps, on the edge-record input (`n_edge_valid`
  into the edge loader, 550 ps outside the block).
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
- The input buffer of `e_res_ready` was placed 63 um from its pin, near its
  loads. The port meets its budget, but the net is the longest port net.
- `LANES` is 8 rather than the 4 that would come nearer the planned 50,000
  cells, because 4 lanes halve the throughput.

## Targets and results

Figures from the release run of commit ed65642 (the same layout and
figures as run q3, commit fbf030c). The sign-off command measures the rows
without a note; "own" marks the project's own scripts.

| Target | Specification | Measured (release 1.0) |
|---|---|---|
| core_clk setup at SS (func, scan) | 1.0 GHz, 30 ps uncertainty, 5% OCV | +19.7 ps, +772 ps |
| Setup at TT and FF (func) | | +150 ps, +214 ps |
| Hold at SS, TT, FF (func and scan alike) | 10 ps uncertainty | +48.7 ps, +33.5 ps, +17.8 ps |
| cfg_clk and crossings | 250 MHz, crossings bounded at 1.0 ns | met (slack, crossings, constrained) |
| Port budgets and port skew | pixels 400 ps, edges 550 ps, results 450 ps, register port 40% | met; port register skew 9.3 ps at SS (limit 50) |
| core_clk insertion at SS (own) | at most 350 ps | 275.5 ps (mean 260.4 ps; macros 245.0 to 256.0 ps); 174.3 ps at FF |
| core_clk skew (own) | at most 80 ps | 30.5 ps at SS, 25.2 ps at FF |
| Static IR drop | at most 3% per rail, 2 mW per macro | VDD 1.31% (9.17 mV), VSS 1.22% (8.56 mV), estimate |
| Power (typical, workload) | | 88.4 mW, estimate |
| SLVT share (own) | at most 35% of cells | 5.0% (3,841 of 77,510) |
| Throughput (bench_tile_cycles) | at most 32,896 cycles a tile | 32,864 (every workload tile uses the 96 stall cycles) |
| Cells | about 50,000 placed; 100,000 ceiling | 59,464 synthesized (14,081 flops), 77,510 placed with 13,516 hold buffers, 10 macros |
| Outline | square to 1.3:1, 53% starting utilization, frozen | core 175.07 x 178.20 um (1.02), die 179.39 x 182.52 um (32,742 um2), 60.3% placed (own) |
| Layers | signals M1 to M7, supply M8 and M9 | signals M2 to M7, supply pins on M9 |
| DRC, LVS, routing | no error beyond a stock block's | 0 judged markers, LVS clean, 0 router violations |
| Scan | full scan, shift at 100 MHz | 16 chains, 14,081 flops, shift simulated through every chain (own) |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.8% lines, 98.2% branches; 29 of 30 and 15 of 20 |

## Release 1.0

| Item | Value |
|---|---|
| Commit | ed65642 |
| Sign-off | `make signoff` and `signoff run signoff/aln.toml --release` on a clean checkout, both SIGNOFF PASS ([runs/release.rst](runs/release.rst)) |
| Hand-off views | `make views`: GDS, LEF, Liberty at SS and FF (core_clk insertion 275.8 ps and 174.4 ps), netlist, SPEF, func and scan SDC; check passed, worst model-against-flat gap -20.1 ps ([doc/integration.rst](doc/integration.rst)) |
| Known weaknesses | the open items listed under Status |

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
