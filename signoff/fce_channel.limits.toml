# Channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = "clk_ch"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline: 52 percent utilization of the final placed design. Re-derived from release 1.4, whose RTL holds each
# sample's configuration: 638,124 um2 of cells and 197,954 um2 of SRAM need 1,607,842 um2 of core, 1,627,871 um2 of
# die with the core margin of the freeze outline (1,544,483 of 1,563,722), and 1 percent more for the tree and repair
# of the larger outline
[[goal]]
figure = "die_area_um2"
max = 1644149
