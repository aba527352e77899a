# what every layout of the block shares: macros, scan, port budgets beside the specification's and crossings

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# scan ports in func, which the specification leaves to the plan
[[timing.port]]
name = "scan_in[16]"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[16]"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# shift: every budget keeps its share of the 10 ns period
[[timing.port]]
name = "arr_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "deq_*"
modes = ["shift"]
output_ns = [0.0, 3.52]

[[timing.port]]
name = "xbar_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "cfg_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port: a mid-size driver and the wire to the neighbouring block
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# control handshake between cfg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_cfg.request_level", "u_control.u_core.acknowledge_level"]
reason = "four-phase request and acknowledge levels, each through a two-flop mcs_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_cfg.held_write", "u_control.u_cfg.held_addr", "u_control.u_cfg.held_wdata"]
to = ["u_control.u_core.access_write", "u_control.u_core.access_addr", "u_control.u_core.access_wdata"]
reason = "held from the request level's rise until the acknowledge; the core side loads them on the synchronized request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_core.core_rdata"]
to = ["u_control.u_cfg.ctl_rdata"]
reason = "held by the core side from before the acknowledge level rises until the request falls; the cfg side loads it on the synchronized acknowledge"
