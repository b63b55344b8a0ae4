# ERIE-FCE

ERIE-FCE is the four-channel multipath fading emulator of a wireless test-set baseband chip, in
IHP SG13G2 at a 140 MHz core clock. Each channel takes complex 16-bit samples on its own converter
clock, delays them along four paths with a cubic Farrow filter, multiplies each path by a
time-varying complex fading gain and returns the sum on the same clock. The gains are made in the
shared top: two Gaussian noise lanes feed a time-shared biquad engine that runs a Doppler-shaping
IIR and a 16x interpolating IIR for all 16 paths, and each channel lifts its gains to the sample
rate with two cascaded CIC interpolators. The design has two levels: the partition `fce_channel`,
hardened once and placed four times (`u_ch0` to `u_ch3`), and the top `erie_fce`.

![Placed partition fce_channel](runs/fce_channel_placed.png)

The picture is the partition `fce_channel` after detailed placement (run place-p4): the four
256x32 delay-line banks sit at the north edge in two facing pairs.

## Status

The design is **not signed off**. RTL, testbench, constraints and both levels through detailed
placement are in place; clock trees, routing, GDS and full sign-off runs are not yet done. The
table gives the specification's targets against what has been measured so far. Figures from
placement use estimated parasitics and ideal clocks, so they are estimates.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput per channel | at least 8.75 MS/s | 11.667 MS/s (`FIGURE channel_msps`) | bench +test=workload, e559783 |
| testbench runs | all pass | 12 of 12 | signoff bench, e559783 |
| line and branch coverage | 90 percent each | 98.9 and 98.5 percent | signoff coverage, e559783 |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | signoff mutants, e559783 |
| setup at the slow corner, partition | no negative slack | +0.009 ns after detailed placement | place-p4, f98750c |
| setup at the slow corner, top | no negative slack | +0.006 ns after global placement | top-noise2, 56feef8 |
| partition utilization | 52 percent on the final placed design | 46.9 percent at placement | place-p4, f98750c |
| partition aspect | at most 1.4:1 | 1.395:1 (1503.36 x 1077.30 um) | place-p4, f98750c |
| top aspect | 2:1 | 2:1 (5095.68 x 2547.72 um) | top-place1, f98750c |
| cells | about 84,000 planned | about 144,000 (4 x 29,962 + 24,233 without buffers, synthesis) | synth-paths, a0fdcac |
| control outputs after reset | never unknown | none unknown (Icarus, four-state) | scripts/four_state.sh, 2a714a8 |
| hold, insertion, skew, IR drop, DRC, LVS | as the specification | not measured yet | |

Open items: the clock trees of both levels and their insertion and skew, hold repair, routing,
antennas, GDS, the partition's hand-off views from the routed layout, IR drop, DRC and LVS, flat
timing across both levels on routed databases, and the scan shift simulation on final netlists.
The cell count is far above the plan's 84,000 at every allowed path count; four paths came
nearest, and the plan's size is corrected in the specification.

## Building

You need the installed tools of this machine: the `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout, with the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the flow platform in
`$FLOW_HOME/platforms/ihp-sg13g2`. Nothing from the kit is copied into the repository.

| command | what it does |
|---|---|
| `make ci` | the test command: locked limits, design, bench, coverage and mutants at both levels, the partition through detailed placement, `signoff --early` at both levels, the four-state run and the floorplan check |
| `make all` | both levels from RTL through detailed placement, with the partition's views |
| `make fce_channel-<stage>` | one level up to one stage (`synth`, `scan`, `floorplan`, `pdn`, `global_place`, `detail_place`) |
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
