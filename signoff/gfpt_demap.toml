include = "signoff/gfpt_demap.limits.toml"
design = "design.json"
# the design is near twice the planned size, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/synth/gfpt_demap.v"
def = "build/final/gfpt_demap.def"
gds = "build/final/gfpt_demap.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# scan is stitched after placement and compared in functional mode
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# clocks and resets come from chip-level buffers
[[timing.port]]
name = "*clk*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

# scan ports are held or unused in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# in shift every port is timed to scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# management handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt_port.req", "u_mgmt_port.reg_ready"]
to = ["u_reg_engine.u_req_sync.stage"]
stages = 3
reason = "the request and the register side's ready flag enter core_clk through the register engine's three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_engine.ack", "u_reg_engine.core_ready"]
to = ["u_mgmt_port.u_ack_sync.stage"]
stages = 2
reason = "the acknowledge and the core side's ready flag enter reg_clk through the management port's two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_port.req_write", "u_mgmt_port.req_addr", "u_mgmt_port.req_wdata"]
to = ["u_reg_engine.cmd_write", "u_reg_engine.cmd_addr", "u_reg_engine.cmd_wdata"]
gated_by = ["u_reg_engine.u_req_sync.stage[2][1]", "u_reg_engine.u_req_sync.stage[2][0]"]
reason = "the command is loaded at the edge that raises req and frozen until the handshake is idle again, and the engine takes it while the synchronized req and ready flag are high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_engine.rdata"]
to = ["u_mgmt_port.mgmt_rdata"]
gated_by = ["u_mgmt_port.u_ack_sync.stage[1][1]", "u_mgmt_port.u_ack_sync.stage[1][0]"]
reason = "the read data is written at the edge that raises ack and held until the next access, and the port takes it while the synchronized ack and core ready flag are high"

# egress buffer pointers and ready flags
[[crossing]]
scheme = "synchroniser"
from = ["g_client[*].u_egress.u_read.read_gray"]
to = ["g_client[*].u_egress.u_read_gray_sync.stage"]
stages = 3
reason = "the read pointer is registered in Gray code on the tile clock and enters core_clk through a three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_client[*].u_egress.tx_ready"]
to = ["g_client[*].u_egress.u_tx_ready_sync.stage"]
stages = 3
reason = "the tile side's ready flag enters core_clk through a three-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_client[*].u_egress.write_gray"]
to = ["g_client[*].u_egress.u_write_gray_sync.stage"]
stages = 2
reason = "the write pointer is registered in Gray code on core_clk and enters the tile clock through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_client[*].u_egress.core_ready"]
to = ["g_client[*].u_egress.u_core_ready_sync.stage"]
stages = 2
reason = "the core side's ready flag enters the tile clock through a two-stage synchronizer"

# reset inputs
# only the functional mode is searched, since in shift every reset input is timed against scan_clk
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.u_sync.stage"]
stages = 3
modes = ["func"]
reason = "the core reset input is sampled by a three-stage reset synchronizer on core_clk and used as a synchronous reset from its last stage"

[[crossing]]
scheme = "reset"
from = ["rst_tx_a_n", "rst_tx_b_n", "rst_tx_c_n", "rst_reg_n"]
to = ["u_tx_a_reset.u_sync.stage", "u_tx_b_reset.u_sync.stage", "u_tx_c_reset.u_sync.stage", "u_reg_reset.u_sync.stage"]
stages = 2
modes = ["func"]
reason = "each tile and register reset input is sampled by a two-stage reset synchronizer on its own clock and used as a synchronous reset from its last stage"

# reserved register bits
[[allow]]
what = "unread_input"
names = ["mgmt_wdata[2]", "mgmt_wdata[3]", "mgmt_wdata[4]", "mgmt_wdata[5]", "mgmt_wdata[6]", "mgmt_wdata[7]"]
reason = "bits 7:2 of a provisioning word are reserved, written as anything and read as 0, so no register holds them"

# standard-cell power on the workload, 30% below release 1.0's 90.3 mW
[[goal]]
figure = "standard_cell_power_mw"
value = "sequential_power_mw + clock_power_mw + combinational_power_mw"
max = 63.0
