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

The routed partition `fce_channel` with fill (run ch-eco1): the four 256x32 delay-line banks sit at the north edge
in two facing pairs, and the read data land in the logic channel between each pair.

![Routed top erie_fce](runs/erie_fce.png)

The routed top `erie_fce` (run top-route1): the four partitions (outlines) in two rows, the 500 um spine between
them with the three 256x48 SRAMs east of the centre, the noise lanes west of it and the capture stages at the two
ends of the spine.

## Status

The design is **not signed off**. The partition `fce_channel` is signed off: `signoff run` gave SIGNOFF PASS
(runs ch-signoff2 and ch-signoff3, the latter on the final GDS and RTL). The top `erie_fce` is routed to GDS and has
had full sign-off runs (top-signoff2, top-signoff3: SIGNOFF OPEN, 26 checks passed); DRC and LVS of the whole
block pass, and it misses setup and hold, two capacitance limits, one reset crossing and gate-level simulation from
one random start, each listed in `signoff/pending` with its figure. The RTL
is frozen (see `doc/verification.rst`, RTL freeze). The table gives the specification's targets against what has
been measured, each with its run and the commit whose flow made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput per channel | at least 8.75 MS/s | 11.667 MS/s (`FIGURE channel_msps`) | ch-signoff2, 1ce043b |
| testbench runs | all pass | 12 of 12 | ch-signoff2, 1ce043b |
| line and branch coverage | 90 percent each | 99.2 and 99.5 percent | ch-signoff2, 1ce043b |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | ch-signoff2, 1ce043b |
| setup, slow corner, 5 percent OCV, partition | no negative slack | +0.157 ns | ch-signoff2, 1ce043b |
| hold, fast corner, partition | no negative slack | +0.032 ns | ch-signoff2, 1ce043b |
| setup, slow corner, top (partitions by their views) | no negative slack | -1.378 ns, 49 endpoints (packet registers to the noise lanes' seed state, engine accumulators) | top-signoff2, 32a4f95 |
| hold, fast corner, top | no negative slack | -0.021 ns, one SRAM data input | top-signoff2, 32a4f95 |
| flat timing, both levels, both modes | no negative slack | boundary paths all met; the top's setup -1.378 ns and hold -0.021 ns (func), -0.100 ns (shift, cap_in) | flat-final2, bb22f64 |
| DRC and LVS, partition | no marker | 0 and clean | ch-signoff2, 1ce043b |
| DRC and LVS, top with the partitions' GDS | no marker | 0 and clean | top-signoff3, 32a4f95 |
| static IR drop | 1.5 percent per level | partition 0.10 percent, top 0.25 percent | ch-signoff2, top-signoff3 |
| workload power | no limit given | partition 66.7 mW; top 320.0 mW | ch-signoff2, top-signoff3 |
| partition utilization | 52 percent on the final placed design | 49.9 percent routed, without fill | ch-eco1, 5b85cc7 |
| partition aspect | at most 1.4:1 | 1.394:1 (1506.72 x 1081.08 um) | ch-eco1, 5b85cc7 |
| top aspect and channels | 2:1, channels at most 40 um | 2:1 (5405.76 x 2702.70 um), 20 um | top-route1, 7ff46fe |
| clk_core insertion and skew, both levels | 6.0 ns and 0.7 ns | 4.28 ns, skew 0.59 ns (slow) | clock-final1, f8de517 |
| clk_ch insertion and skew | 4.6 ns and 0.5 ns | 1.11 ns, skew 0.20 ns | clock-final1, f8de517 |
| clk_bus insertion and skew | 2.7 ns and 0.5 ns | 3.94 ns, skew 2.60 ns (0.68 ns between the capture stages) | clock-final1, f8de517 |
| clk_scan skew, both levels | 0.5 ns | 2.60 ns | clock-final1, f8de517 |
| cells | about 84,000 planned | about 144,000 (4 x 29,962 + 24,233 without buffers, synthesis) | synth-paths, a0fdcac |
| control outputs after reset | never unknown | none unknown (Icarus, four-state) | four-state-final, bb22f64 |
| scan shift | every chain shifts | 4 chains shift at both routed levels | scan-final1, f8de517 |

Open items, each listed in `signoff/pending` with its figure: the top's setup and hold, its two capacitance misses,
the scan stitching that follows a reset synchronizer's first stage with a lockup latch, the gate-level run that
fires a partition assertion from one random start, the clock insertion and skew of `clk_bus` and `clk_scan`, and
flat timing. The cell count is far above the plan's 84,000 at every allowed path count; four paths came nearest,
and the plan's size is corrected in the specification. The top's spine is 500 um, not the plan's 350 um, because
the noise lanes did not route in 350 um (specification, Floorplan).

## Building

You need the installed tools of this machine: the `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout, with the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the flow platform in
`$FLOW_HOME/platforms/ihp-sg13g2`. Nothing from the kit is copied into the repository.

| command | what it does |
|---|---|
| `make ci` | the test command: locked limits, design, bench, coverage and mutants at both levels, the partition through detailed placement, `signoff --early` at both levels, the four-state run and the floorplan check |
| `make all` | both levels from RTL through the final stage (`10_final`: database, GDS, DEF, netlist, SPEF), with an ECO stage on each routed database and the partition's views from its routed layout; about 45 minutes for the partition and 60 for the top at 8 threads (runs ch-eco1, top-route1) |
| `make signoff` | `make all`, then the `signoff` command at both levels and the project's own checks (scan shift, four-state, flat timing, clock report, utilization); takes hours |
| `make fce_channel-<stage>` | one level up to one stage (`synth`, `scan`, `floorplan`, `pdn`, `global_place`, `detail_place`, `cts`, `global_route`, `detail_route`, `eco`, `final`) |
| `signoff run signoff/<level>.toml --out build/signoff/<name>` | the sign-off checks of one level |

Results go to `build/`, which is best made a link to a folder outside the checkout. A stage is
rebuilt only when the content of its inputs changes (a hash of the input files, the level's
settings and the previous stage's stamp).

The project's own sign-off scripts, each of which ends with PASS or FAIL and fails on a bad input
in `tests/cases/`:

| script | what it checks |
|---|---|
| `scripts/scan_shift.sh LEVEL STAGE` | shifts a pattern through every scan chain of a level's netlist |
| `scripts/four_state.sh` | no control output unknown after reset (Icarus, four-state) |
| `STAGE=10_final sta -exit scripts/flat_timing.tcl` | both levels timed flat (one SPEF merged by `scripts/merge_spef.py`), both modes, both corners |
| `STAGE=10_final sta -exit scripts/clock_report.tcl` | clock insertion and skew per clock across both levels against the specification |
| `DATABASE=... MAX_UTILIZATION=52 openroad -exit scripts/utilization.tcl` | utilization of a placed database |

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
