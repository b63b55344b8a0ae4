# Top level sign-off
include = "signoff/erie_fce.limits.toml"
design = "designs/erie_fce.json"

# The flow's build folder and the stage whose layout is judged
[vars]
build = "build"
stage = "10_final"

[files]
synth = "${build}/erie_fce/1_synth.v"
odb = "${build}/erie_fce/${stage}.odb"
gds = "${build}/erie_fce/${stage}.gds"

[[mode]]
name = "func"
sdc = ["constraints/erie_fce.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erie_fce.sdc"]

# Tester budget in shift, for every data port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "fce_channel"
lef = "${build}/fce_channel/views/fce_channel.lef"
gds = "${build}/fce_channel/10_final.gds"
lib = { slow = "${build}/fce_channel/views/fce_channel_slow.lib", typical = "${build}/fce_channel/views/fce_channel_typ.lib", fast = "${build}/fce_channel/views/fce_channel_fast.lib" }

# Clock-domain crossings
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_ch0.rst_n", "u_ch1.rst_n", "u_ch2.rst_n", "u_ch3.rst_n"]
reason = "chip reset into each partition, which releases it through its own synchronizer on each of its clocks; the partition's sign-off checks those synchronizers (crossings, reset scheme)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "chip reset, asserted asynchronously and released by each clock's own synchronizer"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_ch0.scan_in"]
reason = "scan data: in func mode scan_en is held at 0, so no scan flop loads it; it moves only in shift mode, on clk_scan, within the tester's port budget"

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
reason = "lockup latches join scan chain segments where a chain changes clock root or level, so that shift keeps hold"
