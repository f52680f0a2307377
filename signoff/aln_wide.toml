include = "signoff/aln_wide.limits.toml"
design = "design.json"

[files]
synth = "build/aln_wide/synth/aln.v"
def = "build/aln_wide/final/aln.def"
gds = "build/aln_wide/final/aln.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/aln_func.sdc"]
vars = { CORE_PERIOD_PS = "1000", CROSSING_BOUND_PS = "1000" }

[[mode]]
name = "scan"
sdc = ["constraints/aln_scan.sdc"]
vars = { CORE_PERIOD_PS = "1000", CROSSING_BOUND_PS = "1000" }

# Ports that the interface limits leave out, driven as the interfaces are
[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# Scan ports in func mode, at 40% of their chain's clock period
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Macros, with the project's own simulation models
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and scan_en only shifts them"

[power]
mode = "func"
workload = "case=workload"

# Crossings between cfg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_q*"]
reason = "four-phase request from the cfg_clk side of the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q*"]
reason = "four-phase acknowledge from the core_clk side of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.write_q*", "u_cfg_port.addr_q*", "u_cfg_port.wdata_q*"]
reason = "the command is held from the request until the acknowledge falls, and the core takes it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q*"]
reason = "the read data is held with the acknowledge, and the cfg_clk side takes it on the synchronised acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronised in every domain that it resets, cfg_rst_n also into core_clk"


# Unread write-data bits
[[allow]]
what = "unread_input"
names = ["s_cfg_wdata[13]", "s_cfg_wdata[14]", "s_cfg_wdata[15]", "s_cfg_wdata[16]", "s_cfg_wdata[17]", "s_cfg_wdata[18]", "s_cfg_wdata[19]", "s_cfg_wdata[20]", "s_cfg_wdata[21]", "s_cfg_wdata[22]", "s_cfg_wdata[23]", "s_cfg_wdata[24]", "s_cfg_wdata[25]", "s_cfg_wdata[26]", "s_cfg_wdata[27]", "s_cfg_wdata[28]", "s_cfg_wdata[29]", "s_cfg_wdata[30]", "s_cfg_wdata[31]"]
reason = "no register has a writable bit above 12, and the register port keeps the full 32-bit word of the interface"
