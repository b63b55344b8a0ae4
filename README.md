# ERIE-FCE

ERIE-FCE is the four-channel multipath fading emulator of a wireless test-set baseband chip, in
IHP SG13G2 at a 140 MHz core clock. Each channel takes complex 16-bit samples on its own converter
clock, delays them along four paths with a cubic Farrow filter, multiplies each path by a
time-varying complex fading gain and returns the sum on the same clock. The gains are made in the
shared top: two Gaussian noise lanes feed a time-shared biquad engine that runs a Doppler-shaping
IIR and a 16x interpolating IIR for all 16 paths, and each channel lifts its gains to the sample
rate with two cascaded CIC interpolators. The design has two levels: the partition `fce_channel`,
hardened once and placed four times (`u_ch0` to `u_ch3`), and the top `erie_fce`.

![Routed top erie_fce](runs/erie_fce.png)

The routed top `erie_fce` (run top-final4, the layout of release 1.0): the four partitions in two rows, the 350 um
spine between them with the three 256x48 SRAMs east of the centre and the engine along the spine west of them, the
noise lanes in the open bays at the west end, and both capture stages at the west end of the capture corridor. The
routed partition is in `runs/fce_channel.png` (run ch-freeze1).

## Status

The `signoff` command passes at both levels: release 1.0 gave **SIGNOFF PASS** under the release bars (`signoff run
signoff/NAME.toml --release`, 30 checks for `fce_channel` and 31 for `erie_fce`, DRC and LVS of the whole block
included), on a build made by `make signoff` from a clean clone into an empty build folder (runs/release-1.0.rst). The
design is not closed against all of its targets, though: three of the project's own checks still fail, each in
`signoff/pending` with its figure and cause, namely the `clk_scan` skew across both levels, the shift-mode hold in
flat timing that follows from it, and the partition's utilization. Each target below names its run and the commit of
the flow that made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput per channel | at least 8.75 MS/s | 11.667 MS/s (`FIGURE channel_msps`) | ch-signoff5, release-1.0 |
| testbench runs | all pass | 12 of 12 (21 items), the rounding edges included | bench-round1, release-1.0 |
| line and branch coverage | 90 percent each | partition 99.2 and 99.5 percent, top 98.9 and 98.6 percent | ch-signoff5, bench-round1 |
| mutants caught | 85 percent, 70 percent control | partition 29 of 30 and 20 of 20, top 29 of 30 (96.7 percent) and 19 of 20 | ch-signoff5, bench-round1 |
| setup and hold, partition, 5 percent OCV | no negative slack | +0.080 ns slow, +0.030 ns fast | ch-signoff5, 959f96f |
| DRC and LVS, partition | no marker | 0 and clean | ch-signoff5, 959f96f |
| partition die area | at most 1,563,723 um2 | 1,563,722 um2 (1,477.44 x 1,058.40 um, 1.396:1) | ch-signoff5, 959f96f |
| partition utilization | 52 percent on the final placed design | 52.08 percent | ch-signoff4, 81928a5 |
| top die area and aspect | at most 14,125,144 um2, 2:1 | 12,599,397 um2 (5,019.84 x 2,509.92 um), 2:1, 20 um channels | top-final4, 1e58764 |
| setup, top, slow corner | no negative slack | +0.029 ns | release-1.0, 7253fb1 |
| hold, top, fast corner | no negative slack | +0.037 ns | release-1.0, 7253fb1 |
| DRC, LVS and antennas, top with the partitions' GDS | no marker | DRC 0, LVS clean, no antenna net (the partitions' inputs are not checked, for want of antenna values in their LEF) | release-1.0, 7253fb1 |
| static IR drop | 1.5 percent per level | partition 0.12 percent, top 0.21 percent | release-1.0 |
| workload power | no limit given | partition 67.1 mW, top 325.9 mW with the partitions | release-1.0 |
| flat timing, both levels, both modes | no negative slack | every functional path meets (setup +0.029 ns, hold +0.030 ns); shift hold -0.077 ns slow and -0.059 ns fast | flat-final5, 7253fb1 |
| recovery and removal, both levels, both corners | no negative slack | all 20,516 pins met; worst recovery +0.078 ns slow (u_engine.state_write_i[18]), removal +0.198 ns fast; the core reset reaches the farthest partition flop with +0.717 ns | reset-timing3, 7253fb1 |
| port budgets (packet, channel, capture) | met at both corners | all met; worst pkt_data setup +0.733 ns and hold +0.043 ns fast, partition spine inputs hold +0.060 ns fast, cap_out setup +0.653 ns | reset-timing3, 7253fb1 |
| clk_core insertion and skew, both levels | 6.0 ns and 0.7 ns | 4.891 to 5.454 ns, skew 0.563 ns (slow); 0.215 ns (fast) | clock-final4, 7253fb1 |
| clk_ch insertion and skew | 4.6 ns and 0.5 ns | 0.90 to 1.11 ns, skew 0.20 ns | clock-final4, 7253fb1 |
| clk_bus insertion and skew | 2.7 ns and 0.5 ns | 1.122 to 1.465 ns, skew 0.343 ns | clock-final4, 7253fb1 |
| clk_scan skew, both levels | 0.5 ns | 0.941 ns slow, 0.353 ns fast | clock-final4, 7253fb1 |
| scan shift | every chain shifts | 4 chains shift at both routed levels, synchronizer stages adjacent | release-1.0, scan-final3 |
| control outputs after reset | never unknown | none unknown (Icarus, four-state) | release-1.0 |
| stop and restart of every channel | no mismatch, stop within 32 core cycles, output within 64 clk_ch cycles | 92 stops and restarts a run, 0 mismatches, stop shown within 24 core cycles, first output within 28 clk_ch cycles; RTL seeds 1 to 8, and the final netlists of both levels of release 1.0 from nine starts (36 runs, all BENCH PASS) | stop-restart, release-1.0 |
| cells | about 84,000 planned | 146,830 cells at both levels without the mapper's buffers (4 x 30,406 + 25,206), 183,894 with them (synthesis) | release-1.0 |

Open, each in `signoff/pending` with its figure and cause:

* `clk_scan` skew across both levels is 0.941 ns at the slow corner against 0.5 ns (0.353 ns at the fast corner,
  clock-final4). The clock tree matches the partitions' `clk_scan` pins to one another and to the top's registers on
  the placement estimate of the clock wires, which put `u_ch0` latest where extraction puts it earliest. Three builds
  missed it (0.883, 0.718 and 0.941 ns); a match on the extracted layout, in the ECO, is the remaining step.
* Flat timing of both levels (flat-final5) meets every functional check, but shift hold misses by 0.077 ns at the
  slow corner and 0.034 ns at the fast at `u_gain_dist.consume_q[3]`, where a partition launches before the top's
  registers capture, and by 0.059 ns at the fast corner from `pkt_data[16]` against the tester's hold budget, which
  the constraints refer to the mean `clk_scan` arrival. Sign-off, which times the partitions by their Liberty views,
  meets hold in shift mode; the flat figures follow from the `clk_scan` skew above.
* The partition's utilization is 52.08 percent against the specification's 52 percent at the outline that its
  die-area goal fixes.

The top's Liberty model from `make views` reads up to 0.45 ns optimistic at its ports against flat timing, because
the timing-model writer leaves out the OCV derates (measured on top-signoff3's views), so integration should time the
block's ports flat. Limits that differ from the requirements are listed in the specification: the locked cell
counts are twice the plan's estimate.

## Release 1.0

Release 1.0 is the layout of top-final4 on the partition of ch-freeze1, made by the flow of commit 7253fb1 and
signed off at commit 573f8c5, which changed only the pending list, the record and documents (runs/release-1.0.rst).
`make signoff` rebuilt both levels from a clean clone in an empty build folder (partition 29 minutes, top 84
minutes at 8 threads), and both levels passed `signoff run --release`. Its two `signoff` steps inside `make signoff`
had stopped at once, because signoff takes `--record` only in a run of its own; `make signoff` now passes
`SIGNOFF_ARGS` alone. The open items above are the project's own targets, which the release bars do not judge.

## Building

You need the installed tools of this machine: the `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout, with the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` and the flow platform in
`$FLOW_HOME/platforms/ihp-sg13g2`. Nothing from the kit is copied into the repository.

| command | what it does |
|---|---|
| `make ci` | the test command: locked limits, design, bench, coverage and mutants at both levels, the partition through detailed placement, `signoff --early` at both levels, the SPEF merge test, the four-state run and the floorplan check |
| `make all` | both levels from RTL through the final stage (`10_final`: database, GDS, DEF, netlist, SPEF), with an ECO stage on each routed database and the partition's views from its routed layout; about 30 minutes for the partition and 85 for the top at 8 threads (run release-1.0) |
| `make signoff` | both levels from RTL to GDS, the `signoff` command at both levels (the partition's while the top is built), the hand-off views and the project's own checks (scan shift, four-state, the final netlists from nine random starts, the MAC equivalence, flat timing, clock report, reset timing, utilization); `SIGNOFF_ARGS=--release make signoff` applies the release bars; about three hours at 8 threads (run release-1.0) |
| `make views` | the hand-off views of both levels in `build/LEVEL/handoff/`: GDS, LEF, Liberty per corner, netlists with and without supply pins, SPEF per corner, SDC per mode and a manifest with sizes and hashes |
| `make fce_channel-<stage>` | one level up to one stage (`synth`, `scan`, `floorplan`, `pdn`, `global_place`, `detail_place`, `cts`, `global_route`, `detail_route`, `eco`, `final`) |
| `signoff run signoff/<level>.toml --out build/signoff/<name>` | the sign-off checks of one level |

Results go to `build/`, which is best made a link to a folder outside the checkout. A stage is
rebuilt only when the content of its inputs changes: its stamp hashes the content of its scripts,
the level's settings and the previous stage's output, never paths or dates, so a stage that reruns
with an identical output leaves the later stages alone.

The project's own sign-off scripts, each of which ends with PASS or FAIL and fails on a bad input
in `tests/cases/`:

| script | what it checks |
|---|---|
| `scripts/scan_shift.sh LEVEL STAGE` | shifts a pattern through every scan chain of a level's netlist |
| `scripts/four_state.sh` | no control output unknown after reset (Icarus, four-state) |
| `STAGE=10_final sta -exit scripts/flat_timing.tcl` | both levels timed flat (one SPEF merged by `scripts/merge_spef.py`, which stitches each net that crosses a partition's edge into one network; `scripts/merge_spef_test.sh` tests it), both modes, both corners |
| `STAGE=10_final sta -exit scripts/clock_report.tcl` | clock insertion and skew per clock across both levels against the specification |
| `STAGE=10_final sta -exit scripts/reset_timing.tcl` | recovery and removal at every asynchronous reset pin, the core reset's release and the port budgets, both levels, both corners |
| `DATABASE=... MAX_UTILIZATION=52 openroad -exit scripts/utilization.tcl` | utilization of a placed database |
| `tb/run_netlists.sh TOP PARTITION RUNS...` | testbench runs on the final netlists of both levels from several random starts |
| `scripts/mac_equivalence.sh [REVISION] [FILE]` | sequential equivalence of the MAC lane against an earlier revision (Yosys `equiv_induct`) |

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
