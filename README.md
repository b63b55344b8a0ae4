# ERIE-FCE

ERIE-FCE is the four-channel multipath fading emulator of a wireless test-set baseband chip, in
IHP SG13G2 at a 140 MHz core clock. Each channel takes complex 16-bit samples on its own converter
clock, delays them along four paths with a cubic Farrow filter, multiplies each path by a
time-varying complex fading gain and returns the sum on the same clock. The gains are made in the
shared top: two Gaussian noise lanes feed a time-shared biquad engine that runs a Doppler-shaping
IIR and a 16x interpolating IIR for all 16 paths, and each channel lifts its gains to the sample
rate with two cascaded CIC interpolators. The design has two levels: the partition `fce_channel`,
hardened once and placed four times (`u_ch0` to `u_ch3`), and the top `erie_fce`.

![Routed partition fce_channel](runs/fce_channel.png)

The picture is the routed partition `fce_channel` with fill (run ch-final1): the four 256x32
delay-line banks sit at the north edge in two facing pairs, and the read data land in the logic
channel between each pair.

## Status

The design is **not signed off**. The partition `fce_channel` is routed to GDS and has had one
full sign-off run (ch-signoff1): 23 of 29 checks pass, DRC and LVS among them. The top `erie_fce`
is placed and has its clock trees, but its global route still overflows (runs top-grt, top-spine500),
so it has no layout and no sign-off run yet. The table gives the specification's targets against
what has been measured. Figures marked placement use estimated parasitics and ideal clocks.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput per channel | at least 8.75 MS/s | 11.667 MS/s (`FIGURE channel_msps`) | bench +test=workload, e559783 |
| testbench runs | all pass | 12 of 12 | ch-signoff1, 7a48e37 |
| line and branch coverage | 90 percent each | 99.2 and 99.5 percent (partition instance) | ch-signoff1, 7a48e37 |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (partition) | ch-signoff1, 7a48e37 |
| setup, slow corner, 5 percent OCV, partition | no negative slack | -0.085 ns routed (ch-signoff1); +0.097 ns after the flow fixes (ch-fix1) | 7a48e37 |
| hold, fast corner, partition | no negative slack | -0.044 ns (ch-signoff1); -0.015 ns, one endpoint (ch-fix1) | 7a48e37 |
| setup, slow corner, top | no negative slack | +0.041 ns after the clock tree (placement parasitics) | top-cts2, 7a48e37 |
| DRC and LVS, partition | no marker | 0 and clean | ch-signoff1, 7a48e37 |
| partition utilization | 52 percent on the final placed design | 49.9 percent routed, without fill | ch-signoff1, 7a48e37 |
| partition aspect | at most 1.4:1 | 1.395:1 (1503.36 x 1077.30 um) | place-p4, f98750c |
| top aspect | 2:1 | 2:1 (5095.68 x 2547.72 um) | top-place1, f98750c |
| clk_core insertion and skew, both levels | 6.0 ns and 0.7 ns | skew 1.19 ns at slow (top before routing, figures disputed) | clock-cts1, 7a48e37 |
| clk_ch insertion and skew | 4.6 ns and 0.5 ns | 0.88 to 1.24 ns, skew at most 0.26 ns | clock-cts1, 7a48e37 |
| clk_bus insertion and skew | 2.7 ns and 0.5 ns | up to 3.05 ns east stage, skew 1.39 ns | top-cts2, clock-cts1 |
| cells | about 84,000 planned | about 144,000 (4 x 29,962 + 24,233 without buffers, synthesis) | synth-paths, a0fdcac |
| control outputs after reset | never unknown | none unknown (Icarus, four-state) | scripts/four_state.sh, 2a714a8 |
| scan shift | every chain shifts | 4 chains of 1,046 flops shift in the routed partition | scripts/scan_shift.sh, 7a48e37 |
| static IR drop | 1.5 percent per level | not computed (power did not run) | ch-signoff1 |

Open items, each listed in `signoff/pending`: the partition's port nets with partial parasitics, its
power and IR drop, one hold endpoint and one SRAM output over its capacitance limit; the top's
routing congestion, its clock skew on clk_core, clk_bus and clk_scan, and its whole sign-off;
flat timing across both levels on routed databases. The cell count is far above the plan's 84,000 at
every allowed path count; four paths came nearest, and the plan's size is corrected in the
specification.

## Building

You need the installed tools of this machine: the `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout, with the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the flow platform in
`$FLOW_HOME/platforms/ihp-sg13g2`. Nothing from the kit is copied into the repository.

| command | what it does |
|---|---|
| `make ci` | the test command: locked limits, design, bench, coverage and mutants at both levels, the partition through detailed placement, `signoff --early` at both levels, the four-state run and the floorplan check |
| `make all` | both levels from RTL through the final stage (`10_final`: database, GDS, DEF, netlist, SPEF), with the partition's views from its routed layout; the top stops at its global route while that overflows |
| `make signoff` | `make all`, then the `signoff` command at both levels and the project's own checks (scan shift, four-state, flat timing, clock report, utilization); takes hours |
| `make fce_channel-<stage>` | one level up to one stage (`synth`, `scan`, `floorplan`, `pdn`, `global_place`, `detail_place`, `cts`, `global_route`, `detail_route`, `eco`, `final`) |
| `signoff run signoff/<level>.toml --out build/signoff/<name>` | the sign-off checks of one level |

Results go to `build/`, which is best made a link to a folder outside the checkout. A stage is
rebuilt only when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the reference model, its self-test and the top-level testbench |
| `constraints/` | SDC for both levels, both modes (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and per-level settings |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design descriptions that `signoff` reads |
| `scripts/` | CI, the floorplan check and the project's own sign-off scripts |
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | bad inputs on which the project's own checks are seen to fail |
