# Channel partition sign-off
include = "signoff/fce_channel.limits.toml"
design = "designs/fce_channel.json"

# The flow's build folder and the stage whose layout is judged
[vars]
build = "build"
stage = "10_final"

[files]
synth = "${build}/fce_channel/1_synth.v"
odb = "${build}/fce_channel/${stage}.odb"
gds = "${build}/fce_channel/${stage}.gds"

[[mode]]
name = "func"
sdc = ["constraints/fce_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fce_channel.sdc"]

# Port budgets, derived from the top's
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 14.5]
output_ns = [0.0, 14.5]

[[timing.port]]
name = "ctl_gate_en"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ctl_run"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "gain_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 3.5]

# Tester budget in shift, for every data port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The top's state and coefficient memories, for the top's bench that tests this partition
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_stop_detect.toggle"]
to = ["u_stop_detect.u_sync_toggle.stage1*"]
reason = "the stop detector's toggle flop, which flips on every converter clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["sts_stopped"]
to = ["u_clocking.u_sync_stop.stage1*"]
reason = "the stop flag, inverted, which resets the converter side on a clk_ch edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.ch_run"]
to = ["u_clocking.u_sync_live.stage1*"]
reason = "the converter side out of reset, so that a stop flag clears, and the buffers' core sides clear, only once it is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["overflow"]
to = ["u_status.u_sync_overflow.stage1*"]
reason = "the sticky input overflow flag, a level that only chip or channel reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_in.*"]
to = ["u_fifo_in.u_sync_wr_pointer.stage1*"]
reason = "Gray write pointer of the input buffer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_in.*"]
to = ["u_fifo_in.u_sync_rd_pointer.stage1*"]
reason = "Gray read pointer of the input buffer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_out.*"]
to = ["u_fifo_out.u_sync_wr_pointer.stage1*"]
reason = "Gray write pointer of the output buffer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_out.*"]
to = ["u_fifo_out.u_sync_rd_pointer.stage1*"]
reason = "Gray read pointer of the output buffer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_in.memory*"]
to = ["u_delay_line.bank_din*"]
reason = "input buffer words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_out.memory*"]
to = ["ch_out_data*"]
reason = "output buffer words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clocking.u_reset_toggle.stage*"]
reason = "chip reset, asserted asynchronously and released by the converter clock's own synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin and stitches the chains after synthesis"

[power]
workload = "test=workload"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chain segments where a chain changes clock root, so that shift keeps hold"

[[allow]]
what = "unread_input"
names = ["cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "no channel register uses bits 31 to 28 of the configuration word; the bus keeps the packet's full 32-bit data word"
