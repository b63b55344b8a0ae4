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

The routed top `erie_fce` (release 1.6, built from RTL): the four partitions in two rows with 37.8 um channels at the
north and south edges, the 350 um spine between them with the three 256x48 SRAMs east of the centre and the engine
along the spine west of them, the noise lanes in the open bays at the west end, and both capture stages at the west
end of the capture corridor. The routed partition of the same run is in `runs/fce_channel.png`.

## Status

Release 1.6 gives SIGNOFF PASS at both levels. It is a new layout of both levels from RTL, whose partition clears a
clock stop's flag only on a `clk_chN` edge that was seen after the flag set and left the converter side in reset, and
whose top ECO sizes the packet inputs' paths for the flat block (runs/release-1.6.rst). In a fresh checkout with an
empty build folder, at 8 threads, `make fce_channel` and `make erie_fce` built both levels (the top's ECO and final
stages again at 2d42f67, after flat timing had found a packet input at -0.001 ns), and `signoff run --record` gave
**SIGNOFF PASS** at both levels, writing the record (`fce_channel` 29 checks, `erie_fce` 30). `signoff run --release`
then gave **SIGNOFF PASS** at both levels on that build (`fce_channel` 30 checks, `erie_fce` 31, the record
compared; the top's DRC and LVS take each partition as a black box that passed in its own run). The partition's utilization is 51.44 percent, within the 52
of the requirements. All ten of the project's own checks passed: utilization, scan shift at both levels, four-state,
MAC equivalence, flat timing, the clock report, reset timing, the final netlists from nine starts and `make views`.
The kit's antenna deck made stricter was not run on release 1.6, nor the density check or `flow/handoff_flat.tcl`.
`signoff/pending` is empty. Each target names its run and the commit of the flow that made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput per channel | at least 8.75 MS/s | 11.667 MS/s (`FIGURE channel_msps`) | release-1.6 |
| testbench runs | all pass | 12 of 12 at both levels (17 and 21 items), `restart_stop`, `stop_window` and `rate_full` included | release-1.6 |
| one value of each register per output sample | no torn sample | none in `+test=torn` (live writes at 48 phases, two-path writes on every channel, writes while gated) | release-1.6 |
| converter outputs on a running `clk_chN` | change only at `clk_chN` rising edges | none off the edge over 32 rate-change restarts at 16 phases (`+test=restart_phase`) and 52 clock pauses across the stop threshold at 40 and 10 MHz (`+test=stop_window`); release 1.4's RTL fails `stop_window` | release-1.6 |
| no push into a full output buffer | `out_room_check` holds | holds over 210 rate-change restarts aimed at the ninth push (`+test=rate_full`); release 1.4's RTL fails it | release-1.6 |
| a clock stop's flag | clears only once the converter side is reset; no sample offered while `pkt_status[N]` is high enters the new run | held in `+test=restart_stop` (452 pauses of 128 to 184 ns on channels 0 and 3 at 40 MHz, at the first or second edge after a restart's flag falls or at the second returning edge), on the RTL and on the final netlists from two starts; on release 1.5's RTL its first 113 pauses a channel give 41 errors | release-1.6 |
| line and branch coverage | 90 percent each | partition 99.2 and 99.5 percent, top 98.9 and 98.6 percent | release-1.6 |
| mutants caught | 85 percent, 70 percent control | partition 29 of 30 (96.7 percent) and 20 of 20, top 29 of 30 (96.7 percent) and 18 of 20 | release-1.6 |
| setup and hold, partition, 5 percent OCV | no negative slack | +0.350 ns slow, +0.022 ns fast | release-1.6, 30b7af8 |
| DRC and LVS, partition | no marker | 0 and clean | release-1.6, 30b7af8 |
| partition die area | at most 1,644,149 um2 | 1,643,953 um2 (1,515.36 x 1,084.86 um, 1.397:1) | release-1.6, 30b7af8 |
| partition utilization | 52 percent on the final placed design | 51.44 percent (637,531 um2 of cells and 197,954 um2 of SRAM on 1,624,224 um2 of core) | release-1.6, 30b7af8 |
| top die area and aspect | at most 14,125,144 um2, 2:1 | 13,489,545 um2 (5,194.56 x 2,596.86 um), 2:1, 37.8 um edge channels, 20.16 um between the partitions of a row | release-1.6, 2d42f67 |
| setup, top, slow corner | no negative slack | +0.049 ns | release-1.6, 2d42f67 |
| hold, top, fast corner | no negative slack | +0.034 ns | release-1.6, 2d42f67 |
| DRC, LVS and antennas, top | no marker | DRC 0, LVS clean, no antenna net, the partitions taken as black boxes checked in their own run (the partitions' inputs are not checked by `signoff`, for want of antenna values in their LEF; the stricter deck was not run on release 1.6) | release-1.6, 2d42f67 |
| static IR drop | 1.5 percent per level | partition 0.12 percent, top 0.28 percent | release-1.6 |
| workload power | no limit given | partition 64.4 mW, top 318.0 mW with the partitions | release-1.6 |
| flat timing, both levels, both modes | no negative slack | met: func setup +0.049 ns slow, hold +0.022 ns fast; shift hold +0.093 ns slow and +0.022 ns fast | release-1.6, 2d42f67 |
| recovery and removal, both levels, both corners | no negative slack | met: 22,150 of 22,164 reset pins timed and the 14 lockup latches tied off, none untimed; worst recovery +0.056 ns slow, removal +0.343 ns fast; the core reset reaches the farthest partition flop with +2.314 ns | release-1.6, 2d42f67 |
| port budgets (packet, channel, capture) | met at both corners | all met; packet inputs setup +0.575 ns slow and hold +0.199 ns fast, partition core inputs hold +0.102 ns fast, `cap_out` setup +0.738 ns | release-1.6, 2d42f67 |
| clk_core insertion and skew, both levels | 6.0 ns and 0.7 ns | 5.095 to 5.651 ns, skew 0.556 ns (slow); 0.232 ns (fast) | release-1.6, 2d42f67 |
| clk_ch insertion and skew | 4.6 ns and 0.5 ns | 1.019 to 1.254 ns, skew 0.233 ns | release-1.6, 2d42f67 |
| clk_bus insertion and skew | 2.7 ns and 0.5 ns | 1.145 to 1.420 ns, skew 0.275 ns | release-1.6, 2d42f67 |
| clk_scan skew, both levels | 0.5 ns | 0.460 ns slow (5.754 to 6.214 ns), 0.242 ns fast | release-1.6, 2d42f67 |
| scan shift | every chain shifts | 4 chains shift at both routed levels, synchronizer stages adjacent (21 in the partition, 2 in the top) | release-1.6 |
| control outputs after reset | never unknown | none unknown (Icarus, four-state) | release-1.6 |
| stop and restart of every channel | no mismatch, stop within 32 core cycles, output within 64 clk_ch cycles | 92 stops and restarts a run, 0 mismatches, stop shown within 24 core cycles, first output within 29 clk_ch cycles; RTL seeds 1 to 8, and the final netlists of both levels of release 1.6 from nine starts (seed 1, all BENCH PASS) | stop-restart, release-1.6 |
| cells | about 84,000 planned | 194,287 cells as `signoff` counts them after synthesis (4 x 41,705 + 27,467, buffers included) | release-1.6 |

Not done, and known weaknesses:

* A restart still sends the samples already in the output buffer until the converter reset asserts, at most two: at
  the second or third `clk_chN` edge after the flag for a rate change, and after the clock returns for a clock stop.
  While a stopped clock stays stopped, `chN_out_valid` and `chN_out_data` hold their last values. The bench checks the
  bound from `pkt_status[N]`, which lags the partition's flag by a cycle, so a reset one stage later could pass.
* `+test=rate_full` aims its rate writes at the ninth push since a restart with the present input-to-push latency, so
  a change of that latency by more than about two `clk_ch` cycles would leave it passing without reaching the case. It
  relies on the `out_room_check` assertion, which gate-level runs do not have. `+test=stop_window` holds clocks low
  only, on channels 0 and 2 (doc/verification.rst).
* `+test=torn` checks that each sample is wholly old or wholly new and that the switch happens once, not the
  documented switch point (the last old period starts in cycle 3 of the data word), because period starts are not
  visible at the ports. The gated trials infer the frozen sample from the count of old samples after GATE(0).
* `+test=restart_phase` sees a change of `chN_out_*` off the edge only when it falls at another time step than a
  `clk_chN` rising edge; a `clk_core` edge in the same time step would not be seen.
* `+test=restart_stop` runs at 40 MHz on channels 0 and 3 only, and holds the clock only at the first or second edge
  after a restart's flag falls or at the second returning edge of a clock-stop restart, never before a rate-change
  restart's flag falls. It accepts a flag that clears after one edge when the converter side stayed in reset from the
  previous flag, so a fault in the flag's six-cycle hold shows only where the clock returns before the flag sets. Its
  sweep is set around the present detection threshold. It ran on the final netlists from two starts, outside
  `scripts/signoff.sh`, whose netlist runs do not include it.
* Mutant survivors: in the partition, the channel clock mux's scan input stuck at 1 (shift mode only, which
  `scripts/scan_shift.sh` covers on the netlists); in the top, `sts_consume[0]` and `op_last` inverted, as since
  bench-round1, and channel 0's `dp_run` never reset, which only delays the datapath's reset to the first `clk_core`
  edge of a chip reset. Release 1.5's draw also left the gain buffer's push-and-pop branch at one entry on path 1
  alive; release 1.6 does not draw it, and `+test=gain_race` still takes that branch on path 0 only
  (doc/verification.rst).
* Metal and active fill are not inserted, and the kit's density rules are not part of sign-off (the `signoff`
  command leaves density out on a design of this size). The kit's own density check (`run_drc.py --density_only`)
  fails on the partition's GDS of release 1.2: Metal1 26.1 percent, Metal2 to Metal5 5.0 to 14.8 percent against a
  35 percent minimum, Activ 34.1 against 35, TopMetal1 5.8 and TopMetal2 0 against 25. It was not run on release 1.6.
  Fill is left to the chip's assembly, and the block's timing does not include its capacitance.
* Antennas across the partitions' edges are checked only by the kit's antenna deck made stricter (as `signoff help
  closing` gives it), which is not part of `signoff`: the `signoff` antenna check passes, but it does not check the
  partitions' inputs, whose LEF has no antenna values. Each partition input has a diode beside its port. The deck was not
  run on release 1.6. On release 1.4's top GDS it found one net, two
  gates at (539.6, 1034.7) and (541.0, 1032.8) um in the west bay of the top's own logic, at a cumulative ratio of
  202.5 to Metal4 (177.2 of it on Metal4), within 220, and nothing inside the partitions (runs/release-1.4.rst).
* The top's Liberty model from `make views` reads optimistic at its ports against flat timing with the derates,
  because the timing-model writer leaves out the OCV derates, so integration should time the block's ports flat.
  `flow/handoff_flat.tcl` on release 1.4's views (2 threads, not run on releases 1.5 and 1.6) fails against its 0.010 ns: the model reads up to
  0.352 ns optimistic (`pkt_valid` setup at the slow corner; 0.349 ns on release 1.3's views). Derating the model cell itself does not cover it (still 0.347 ns optimistic with 5 percent on its
  cell delays, on release 1.2's views; doc/integration.rst).
* `doc/integration.rst` gives release 1.6's outline, partition and SRAM placement, signal pins, reset timing and port
  budgets' slacks; its supply-strap table, power split, clock and flat timing figures and model comparison are from
  release 1.2 or top-leaf2 and were not measured again.
* The top's setup slack is +0.049 ns at the slow corner after three setup rounds of its ECO, and the core reset's
  recovery inside the top has +0.056 ns, so a small change to the top may need closing work again.
* The flow times the top on the partitions' views, whose mean `clk_core` arrival leaves out the partitions' registers
  and so sits earlier than the flat block's (5.189 against 5.409 ns in release 1.6). The top's ECO sizes the packet
  inputs' paths to 0.30 ns on the views for this reason. Other ports are not sized this way, and their flat slacks are
  in the targets table.
* `scripts/reset_timing.tcl` counts a check of `rst_ch_n` with `rst_ch_tog_n` when that group holds exactly the pins
  that the other check gives both groups. `scripts/reset_groups_test.tcl` tests the rule on three small cases, one of
  them bad; it was not run on a bad database.
* The top's IR figure gives the partition instances no power; the partitions' own drop is measured in their own
  sign-off.
* Limits that differ from the requirements are listed in the specification: the locked cell counts are twice the
  plan's estimate.

## Release 1.6

Release 1.6 is a new layout of both levels from RTL (runs/release-1.6.rst). The partition's stop detector takes the
converter side's state from `ch_run`, which changes on the same `clk_chN` edge as its toggle, judges a toggle change
a cycle late and holds a flag six core cycles before it may clear, so a flag clears only on an edge that left the
converter side in reset. The top's ECO then sizes the packet inputs' paths for the flat block (`flow/erie_fce/eco.tcl`).
The stages ran in a fresh checkout with an empty build folder at 8 threads: `make fce_channel` took about 20 minutes
at 30b7af8, and `make erie_fce` about 55 minutes there, and its ECO and final stages were run again at 2d42f67 after
flat timing had found the packet input at -0.001 ns. `signoff run --record` passed at the partition (29 checks,
about 22 minutes at 6 threads) and at the top (30 checks, 2,130 s at 8 threads); `signoff run --release`
passed at the partition (30 checks, about 16 minutes at 6 threads) and at the top (31 checks, 519 s at 14 threads). A
full `make signoff` of this release in one run was not made.

## Release 1.5

Release 1.5 is a new layout of both levels from RTL (runs/release-1.5.rst). The partition's converter side is reset
only on `clk_chN` edges, its buffers' core sides are cleared only after it, and its outline is 1,515.36 x 1,084.86 um.
The flow keeps repair off the nets between synchronizer stages, sizes the top's clock repeaters at `sg13g2_buf_16`
and lets the multiplier's stage-1 registers lie 0.2 ns past the top's latest register. The stages ran in a clean clone
at 8 threads: `make fce_channel` took 1,276 s at d06a92c, and the top was built at dccfdd6 and again from its tree
stage at 9c2636c, whose first build had ended its ECO at -0.080 ns. The later commits of that clone change documents
and project scripts, and no input of a flow stage. `signoff run --record` passed at the partition (29 checks, about 21 minutes at 6 threads) and the top (30 checks,
2,190 s at 10 threads); `signoff run --release` passed at the partition (30 checks, 851 s) and the top (31 checks, 561 s at 14
threads). A full `make signoff` of this release in one run was not made.

## Release 1.4

Release 1.4 is the layout of commit 0d8b7da, from RTL (runs/release-1.4.rst). The partition holds each sample's
configuration for the whole sample, its converter-side reset asserts on a `clk_chN` edge for a rate-change restart
while a stopped clock still clears it at once, and its core datapath reset waits for the converter side; each lockup
latch has its own tie cell. The stages ran in a clean clone of 0d8b7da with an empty build folder at 8 threads:
`make fce_channel` took 1,423 s and `make erie_fce` 5,097 s. The later commits of that clone change benches,
documents, the partition's crossing names and a pattern of the reset timing script, and no input of a flow stage.
`signoff run --record` passed at the partition (29 checks, 1,341 s, at 26a1e1c) and the top (30 checks, 2,405 s, at
af905de); `make views` passed (329 s); the project's own checks ran with the command lines of `scripts/signoff.sh`;
`signoff run --release` passed at the partition (30 checks, 1,257 s, 4 threads) and the top (31 checks, 1,050 s, 6
threads), both at 466eebb with the record compared. A full `make signoff` of this release in one run was not made.

## Release 1.3

Release 1.3 is the layout of commit d7f2ac3: release 1.2's flow with a diode beside each of the partition's input
ports (antenna-guard2), useful skew at the multiplier's stage-1 registers in the top's tree stage (top-skew1) and
37.8 um edge channels (top-edge1). `SIGNOFF_ARGS=--record make signoff NUM_THREADS=8` ran from a clean clone of
d7f2ac3 into an empty build folder from 23:59 on a machine that also ran signoff-clean2 (8 threads) throughout and
CI and the strict antenna deck for part of the time: the partition's build took 2,189 s and its `signoff` step passed
(2,548 s, 29 checks, the record written); the top's build took 8,915 s and its `signoff` step passed (5,473 s, 30
checks, the record written). Both levels then passed `signoff run --release` on that build, each with an output folder of its own
(`fce_channel` 30 checks in 2,027 s at 4 threads, started while the top was built; `erie_fce` 31 checks in 1,955 s at
6 threads, beside the project checks). The record, with the project checks and the top's release run, is runs/release-1.3.rst.

## Release 1.2

Release 1.2 is the layout of top-leaf2: the partition with `sg13g2_buf_8` clock leaves (util-leaf1) and the top on
its views with the ECO of commit 5d5ca0c (runs/release-1.2.rst). `SIGNOFF_ARGS=--record make signoff` ran from a
clean clone of 1b192da into an empty build folder at 8 threads, on a machine shared with a trial, CI and the antenna
deck for part of the time: the partition's build took 1,747 s and its `signoff` step passed (1,589 s, 29 checks, the
record written and unchanged); the top's build took 4,559 s and its `signoff` step passed (2,715 s, 30 checks, the
record written, commit f20faba); the nine project checks passed (1,646 s); `make views` failed on the top's model
(183 minutes in all). Both levels then passed `signoff run --release` on that build (`fce_channel` 30 checks in 1,363
s at 3 threads, `erie_fce` 31 checks in 1,073 s at 6 threads), and `make views` passed there at commit 4bda2f2 after
the model's fix (304 s). The partition's files equal those of util-leaf1, and the top's figures those of top-leaf2.
The first `make signoff` of this layout, from 5d5ca0c, was cut off by a machine restart and its build lost.

## Release 1.1

Release 1.1 is top-final6 on the partition of ch-freeze1: the layout of release 1.0 with the ECO of commit cd48a7d,
which matches the partitions' shift clock on the extracted layout (runs/release-1.1.rst). `make signoff` ran from a
clean clone of cd48a7d into an empty build folder in 205 minutes at 8 threads on a shared machine: both `signoff`
steps passed (`fce_channel` 30 checks, `erie_fce` 31, each comparing its record), the views passed, and the project's
checks passed except utilization. Both levels then passed `signoff run --release` on that build, in the same
clone (`fce_channel` 30 checks, `erie_fce` 31 checks). Its database, netlist, DEF and SPEF equal top-final6's, whose
`--record` run wrote the top's row of `runs/signoff.csv` (commit a141923); the partition's files equal ch-freeze1's.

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
| `make ci` | the test command: locked limits, design, bench, coverage and mutants at both levels, the partition through detailed placement, `signoff --early` at both levels, the SPEF merge test, the reset-group test, the four-state run and the floorplan check |
| `make all` | both levels from RTL through the final stage (`10_final`: database, GDS, DEF, netlist, SPEF), with an ECO stage on each routed database and the partition's views from its routed layout; about 30 minutes for the partition and 85 for the top at 8 threads on an idle machine (run release-1.0) |
| `make signoff` | both levels from RTL to GDS, the `signoff` command at both levels (the partition's while the top is built), the hand-off views and the project's own checks (scan shift, four-state, the final netlists from nine random starts, the MAC equivalence, flat timing, clock report, reset timing, utilization); `SIGNOFF_ARGS=--release make signoff` applies the release bars; two and a half hours at 8 threads on an idle machine (release-1.0), three to three and a half on a shared one (release-1.2, release-1.1) |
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
| `STAGE=10_final sta -exit scripts/reset_timing.tcl` | recovery and removal at every asynchronous reset pin, the core reset's release and the port budgets, both levels, both corners (its grouping of `rst_ch_n` is tested by `tclsh scripts/reset_groups_test.tcl`) |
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
