# Franeker-ALN sign-off limits (aln_wide, the flat block in an outline at most 160 um tall and at most 1.3:1)

kind = "block"
kit = "asap7"

# planned 50,000 placed cells; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x256 = 2.0

[timing]
# longest bound on a core_clk and cfg_clk crossing: the faster period
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

# scan shift, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# west, pixel stream from the adjacent deskew block
[[timing.port]]
name = "w_pix_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# north, edge records routed across the die
[[timing.port]]
name = "n_edge_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# east, results to the adjacent classifier
[[timing.port]]
name = "e_res_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# south, register port on cfg_clk
[[timing.port]]
name = "s_cfg_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload, one 512 x 512 tile per 32,768 cycles plus two lines of fill
[[goal]]
figure = "bench_tile_cycles"
max = 32896

# outline of the derivative: at most 160 um tall, at most 1.3:1, the core area of aln within 0.5% (53% starting utilization)
[[goal]]
figure = "die_height_um"
max = 160.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
max = 1.30

[[goal]]
figure = "core_area_um2"
min = 31040
max = 31360
