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

Release 1.4.1 is the layout of release 1.4 with a new testbench. The RTL,
cases, constraints and flow are those of 1.4, and a clean build gives 1.4's
final DEF (SHA-256 25427c33…). The 1.4 bench ran `cfg_clk` at exactly four
`core_clk` periods, so every `cfg_clk` edge met `core_clk` at one phase,
and its timed clears of `EVENTS` assumed a whole number of `core_clk`
cycles in a `cfg_clk` period: at 0.833 ns it failed (`[182781] ERROR event
in the access cycle of a clear: cfg_clk edge 1 in cycle 182752 gives
access cycle 182756, planned 182757`), and at 0.9 ns too. The 1.4.1 bench:

- runs `cfg_clk` with an offset of `+cfg_ppm=N` (-460 to +450 ppm) in eleven
  of its twelve runs, so that its edges sweep every phase of `core_clk`; the
  workload run keeps the nominal 4.0 ns;
- computes every exact cycle that it aims at from the edge times that it has
  seen, and aims only where `cfg_clk` edge 1 lies at least 100 ps from every
  `core_clk` rising edge;
- aims a read and a write, in each of the 14 phase rounds of the
  port-reset run, at the last cycle in a core reset, the first cycle out of
  it and the one after, with `CTRL.ENABLE` set before the reset (and a tile
  and an edge set in flight for the first cycle). In the first cycle out of
  reset it offers a pixel beat and an edge record, which must be refused,
  with `e_res_ready` high, checks that `s_cfg_ack` rises at the third
  `cfg_clk` edge after the cycle in which the access is performed, and
  shows that no tile starts from the refused beat when `CTRL.ENABLE` is set
  again. It then holds a result over a core reset, which must not be
  offered again;
- applies, in every case run, configuration resets halfway through the
  first tile with a write and a read for a request held through the reset,
  one first sampled at the edge that ends the first cycle out of it and one
  a cycle later, and from the end of the first tile repeats configuration
  resets with a read until a result transfers during one.

The outcomes are in the interface document's table (First access after a
reset), and the specification's section Verification says how the bench
drives the two clocks. `make bench-periods` builds the bench once and runs
the whole list at 0.9, 0.833 and 0.8 ns; `make bench-periods-broken` shows
the bench failing at the shorter periods on a copy whose acknowledge to
`cfg_clk` is a pulse of four `core_clk` cycles, while the whole list
passes on it at the nominal relation. Both run in `make ci` and `make
signoff`.

Release 1.4 (0a0aaaa, [runs/release-1.4.rst](runs/release-1.4.rst)) is
the all-layer revision of release 1.3 that saves power by clock gating: 60
clock gates on the macros and on rarely loaded register banks, listed with
their enables and expected duties in the specification (section Clock
gating) and in [doc/clock_gates.csv](doc/clock_gates.csv). On the workload
the block draws 72.2 mW against 87.5 mW in release 1.3.1; the registers,
clock tree and other logic fell from 23.1 to 20.3 mW, and the macros'
views from 44.4 to 31.9 mW, an upper bound that rests on the 1.345 pJ that
a view charges for a deselected clock edge. `make gate-duty` counts every
gated clock's edges on the workload run against its reference enable, and
`make gate-duty-broken` shows it failing on a copy with the candidate
gates enabled by bank ownership. Releases 1.3 and 1.3.1 are rebuilt from
their own commits (cedc778 gave both 1.3.1 final DEFs again on
2026-12-23).

Release 1.4.1 is commit 80d4fbf, and it is signed off. From a clean
checkout of that commit with an empty build folder, `make signoff
THREADS=8` gave SIGNOFF PASS for `aln` (29 checks passed, `record` against
[runs/signoff.csv](runs/signoff.csv) among them) in 28 minutes, and every
own check passed, the bench at the three shorter periods and its broken
copy among them. The final DEF has 1.4's SHA-256 (25427c33…). `signoff run
signoff/aln.toml --release` on the same build gave SIGNOFF PASS. The
record is [runs/release-1.4.1.rst](runs/release-1.4.1.rst). Later commits
change records and documents only.

Open items and known weaknesses:

- The macro part of the power (31.9 mW) and the saving in it (12.5 mW)
  rest on the views' charge for a deselected clock edge. The
  registers, clock tree and logic part (20.3 mW) does not.
- For the register banks, the duty check's reference enable is the same
  expression as the gate's own enable, so it catches a later edit to one
  of them, not a wrong definition of both. For the macros it compares
  with the pin that the macro samples.
- The sign-off RTL check prints "not a full proof: 947 of 43913 compare
  points rest on 20000 random cycles (u_compactor.class_primary_q,
  u_compactor.op_mask_q[17], u_compactor.op_mask_q[20] and 944 more)"
  in the 1.4.1 release run; the rest is proved. The 1.4 README gave 953 of 14,099 register next states, figures
  that the command's note does not print. The final netlist is proved equal to the synthesized one
  register by register (own check).
- The shorter `core_clk` periods run on the RTL alone. The command's gate
  runs on the synthesized and final netlists are at 1.0 ns, which divides
  4.0 ns, so in their zero-delay simulation the `cfg_clk` offset changes
  the order of the two clocks' edges only where edges come within its
  drift. The broken copy of `make bench-periods-broken` is caught at 0.9,
  0.833 and 0.8 ns, not at 1.0 ns.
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

Figures of releases 1.4 (0a0aaaa) and 1.4.1, which share one layout (the
same final DEF), from `make signoff` and the release run of each from a
clean checkout, against the release build of 1.3.1 (cedc778). Where the
two releases differ, the cell says so. The sign-off command measures the
rows without a note; "own" marks the project's own scripts.

| Target | Specification | 1.3.1 (cedc778) | 1.4 (0a0aaaa) and 1.4.1 |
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
| Bench at other core_clk periods (own) | whole list at 0.9, 0.833 and 0.8 ns | not run | 1.4: fails at 0.9 and 0.833 ns; 1.4.1: 36 of 36 runs pass, broken copy fails |
| Views check (own) | models within the bounds of the flat block | pass, worst -18.0 ps | pass at SS and FF, worst -18.6 ps |

## Releases

| Release | Commit | What changed | Sign-off |
|---|---|---|---|
| 1.0 | ed65642 | first release | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release.rst](runs/release.rst)) |
| 1.1 | 4d16787 | layout only: chains ordered along the clock tree, hold repaired under the margins, input buffers at their pins | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.1.rst](runs/release-1.1.rst)) |
| 1.2 | 18d7455 | layout only: 57 spare groups (969 cells) for metal-only fixes | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.2.rst](runs/release-1.2.rst)) |
| 1.3 | eaa1a89 | metal only: `EVENTS` at 0x0D on 34 spare cells in V1 and M2 to M4, RTL and bench as patches in `eco/` | `aln` SIGNOFF PASS, `aln_eco` one item open (`frozen` M1, a fault of the plan) ([runs/release-1.3.rst](runs/release-1.3.rst)) |
| 1.3.1 | cedc778 | the 1.3 layout, signed off: `[frozen]` layers V4 to M9, M1 held by the mask comparison | `make signoff` and `--release` SIGNOFF PASS for `aln` and `aln_eco` from a clean checkout ([runs/release-1.3.1.rst](runs/release-1.3.1.rst)) |
| 1.4.1 | 80d4fbf | bench only: `cfg_clk` offset in eleven runs, exact cycles from the edges seen, accesses in the first cycle out of each reset, the list at 0.9, 0.833 and 0.8 ns; layout of 1.4 | `make signoff` and `--release` SIGNOFF PASS from a clean checkout ([runs/release-1.4.1.rst](runs/release-1.4.1.rst)) |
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
KLayout's Python module merges the GDS, Verilator runs the testbench in
the sign-off command (the simulator of the tools list runs it at the
shorter periods), and Python 3 runs the reference model and its tests (pytest). The ASAP7
platform is read where it is installed (`PLATFORM_DIR`, default
`/opt/orfs/flow/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | The test command: model and script unit tests, the testbench with coverage and mutants, its list at three shorter `core_clk` periods and the broken copy that fails there, the four-state reset check, the clock-gate duty check and its broken copy, and the flow through placement with its floorplan and spare check, the failure demonstrations, the equivalence proof and early sign-off |
| `make` | The layout in `build/aln/final/` |
| `make views` | Hand-off views in `build/aln/views/`: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC, spare list |
| `make signoff` | The whole build, the sign-off command on `aln`, the project's own checks, the duty check, the bench at the shorter periods with its broken copy, and the power by class |
| `make bench-periods`, `make bench-periods-broken` | The testbench built once and its whole list run at `core_clk` periods of 0.9, 0.833 and 0.8 ns (`BENCH_PERIODS`); the list on a copy whose acknowledge is a four-cycle pulse, passing at the nominal relation and failing at the shorter periods |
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
