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

The routed top `erie_fce` (release 1.3, the layout of commit d7f2ac3 from its clean run): the four partitions in two
rows with 37.8 um channels at the north and south edges, the 350 um spine between them with the three 256x48 SRAMs
east of the centre and the engine along the spine west of them, the noise lanes in the open bays at the west end, and
both capture stages at the west end of the capture corridor. The routed partition of the same run is in
`runs/fce_channel.png`.

## Status

Release 1.3 gives SIGNOFF PASS at both levels, and it removes the strict antenna deck's marker that release 1.2 left
at `u_ch2`'s `cfg_addr[4]`. It is the layout of commit d7f2ac3: the partition with a diode beside each input port, and
the top with useful skew at the multiplier's stage-1 registers and 37.8 um edge channels, sized for the channel ports'
buffers, delay cells and diodes (runs/top-edge1.rst). `SIGNOFF_ARGS=--record make signoff` rebuilt both levels from
a clean clone of d7f2ac3 into an empty build folder at 8 threads on a machine shared with a second clean run; both of
its `signoff` steps gave SIGNOFF PASS, writing the record (`fce_channel` 29 checks, `erie_fce` 30), and `signoff run
--release` then gave **SIGNOFF PASS** at both levels on that build (`fce_channel` 30 checks, `erie_fce` 31 checks, DRC
and LVS of the whole block included, the record compared; runs/release-1.3.rst). Of the project's own checks in that
run, 13 of 14 steps passed (scan shift, four-state, the final netlists from nine starts, MAC equivalence, flat timing,
clock report and utilization among them); **`scripts/reset_timing.tcl` failed**: every timed reset pin meets recovery
and removal, but three lockup latches' RESET_B pins hang on a buffer that placement repair put on their tie-high net
(`place27603`, `sg13g2_buf_2`; release 1.2's tie net had none), so the script finds them neither timed nor tied off. That miss is open; its fix, a tie cell of
its own beside each lockup latch so that no repair buffers a tie net, needs a rebuild of the top and has not been made. The kit's antenna deck, made stricter as `signoff help closing` gives
it, finds one net in the top's GDS, at a cumulative ratio of 200.6, within the 220 that may stand. `signoff/pending`
is empty. On this machine, which replaced the one that built release 1.2, the same command from a clean clone of
release 1.2's commit gave SIGNOFF PASS at both levels with release 1.2's record compared, the same figures to the
digits that `signoff` prints (runs/signoff-clean2.rst). Each target names its run and the commit of the flow that
made it.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput per channel | at least 8.75 MS/s | 11.667 MS/s (`FIGURE channel_msps`) | release-1.2 |
| testbench runs | all pass | 12 of 12 (21 items), the rounding edges included | bench-round1, release-1.2 |
| line and branch coverage | 90 percent each | partition 99.2 and 99.5 percent, top 98.9 and 98.6 percent | release-1.2 |
| mutants caught | 85 percent, 70 percent control | partition 29 of 30 and 20 of 20, top 29 of 30 (96.7 percent) and 19 of 20 | release-1.2 |
| setup and hold, partition, 5 percent OCV | no negative slack | +0.078 ns slow, +0.040 ns fast | release-1.3, d7f2ac3 |
| DRC and LVS, partition | no marker | 0 and clean | release-1.3, d7f2ac3 |
| partition die area | at most 1,563,723 um2 | 1,563,722 um2 (1,477.44 x 1,058.40 um, 1.396:1) | release-1.3, d7f2ac3 |
| partition utilization | 52 percent on the final placed design | 51.32 percent | release-1.3, d7f2ac3 |
| top die area and aspect | at most 14,125,144 um2, 2:1 | 12,943,567 um2 (5,088.00 x 2,543.94 um), 2:1, 37.8 um edge channels | release-1.3, d7f2ac3 |
| setup, top, slow corner | no negative slack | +0.033 ns | release-1.3, d7f2ac3 |
| hold, top, fast corner | no negative slack | +0.060 ns | release-1.3, d7f2ac3 |
| DRC, LVS and antennas, top with the partitions' GDS | no marker | DRC 0, LVS clean, no antenna net (the partitions' inputs are not checked by `signoff`, for want of antenna values in their LEF; the stricter deck finds one net at 200.6 in the top's own logic, within 220) | release-1.3, d7f2ac3 |
| static IR drop | 1.5 percent per level | partition 0.11 percent, top 0.21 percent | release-1.3 |
| workload power | no limit given | partition 60.4 mW, top 300.2 mW with the partitions | release-1.3 |
| flat timing, both levels, both modes | no negative slack | met: func setup +0.033 ns slow, hold +0.040 ns fast; shift hold +0.159 ns slow and +0.040 ns fast | release-1.3, d7f2ac3 |
| recovery and removal, both levels, both corners | no negative slack | **missed as a check**: all 20,502 timed pins met (worst recovery +0.133 ns slow at u_engine.u_mac_q.state_capture[45], removal +0.198 ns fast; the core reset reaches the farthest partition flop with +1.658 ns), but `scripts/reset_timing.tcl` fails because three lockup latches' RESET_B pins (`scan_lockup_0`, `_3`, `_5`) hang on a buffer that placement repair put on the tie-high net, so they are neither timed nor seen as tied off; release 1.2 passed with all 14 lockup latches tied directly (signoff-clean2) | release-1.3, d7f2ac3 |
| port budgets (packet, channel, capture) | met at both corners | all met; packet inputs (`pkt_data`, `pkt_valid`) setup +0.616 ns slow and hold +0.238 ns fast, partition core inputs hold +0.101 ns fast, `cap_out` setup +0.628 ns | release-1.3, d7f2ac3 |
| clk_core insertion and skew, both levels | 6.0 ns and 0.7 ns | 5.113 to 5.616 ns, skew 0.503 ns (slow); 0.226 ns (fast) | release-1.3, d7f2ac3 |
| clk_ch insertion and skew | 4.6 ns and 0.5 ns | 0.998 to 1.202 ns, skew 0.200 ns | release-1.3, d7f2ac3 |
| clk_bus insertion and skew | 2.7 ns and 0.5 ns | 1.104 to 1.266 ns, skew 0.162 ns | release-1.3, d7f2ac3 |
| clk_scan skew, both levels | 0.5 ns | 0.397 ns slow (6.328 to 6.725 ns), 0.176 ns fast | release-1.3, d7f2ac3 |
| scan shift | every chain shifts | 4 chains shift at both routed levels, synchronizer stages adjacent | release-1.3 |
| control outputs after reset | never unknown | none unknown (Icarus, four-state) | release-1.3 |
| stop and restart of every channel | no mismatch, stop within 32 core cycles, output within 64 clk_ch cycles | 92 stops and restarts a run, 0 mismatches, stop shown within 24 core cycles, first output within 28 clk_ch cycles; RTL seeds 1 to 8, and the final netlists of both levels of releases 1.0, 1.1, 1.2 and 1.3 from nine starts (36 runs each, all BENCH PASS) | stop-restart, release-1.3 |
| cells | about 84,000 planned | 146,830 cells at both levels without the mapper's buffers (4 x 30,406 + 25,206), 183,894 with them (synthesis) | release-1.0 (synthesis unchanged since) |

Closed in this release: the strict antenna deck's marker at `u_ch2`'s `cfg_addr[4]`. The partition's input diodes
cost the top 0.019 ns of setup at the multiplier's stage 1 (antenna-guard2); after the tree, `sg13g2_buf_2` cells
ahead of that stage's clock leaf groups (one a group and pass, 43 in all) move its clock later, to within 0.1 ns past
the top's latest core register (top-skew1). The top's global route then overflowed Metal5 once in the 22.68 um edge channel by `u_ch2`,
where two rows under each partition's 67 channel pins held 128 um of row for 318 um of port buffers, hold delay cells
and diodes; 37.8 um channels (six rows, the widest within the requirements' 40 um) route at the first try, and the
top closed at +0.033 ns setup and +0.060 ns hold (runs/top-edge1.rst). Release 1.2's closure of the partition's
utilization (`sg13g2_buf_8` clock leaves, runs/util-leaf1.rst) and the ECO's joint setup and electrical rounds
(runs/top-leaf2.rst) stand.

Not done, and known weaknesses:

* `scripts/reset_timing.tcl` fails on release 1.3 (above): `scan_lockup_0`, `scan_lockup_3` and `scan_lockup_5` take
  RESET_B from `place27603`, a buffer that repair at global placement put on `scan_lockup_tie_high`, the one tie-high
  net of all 14 lockup latches. The pins are held high and have no recovery or removal arc, but the script counts only
  pins driven by a tie cell as tied off. The fix is in the flow, a tie cell beside each lockup latch, and takes a
  rebuild; the check itself was not changed.

* Metal and active fill are not inserted, and the kit's density rules are not part of sign-off (the `signoff`
  command leaves density out on a design of this size). The kit's own density check (`run_drc.py --density_only`)
  fails on the partition's GDS of release 1.2: Metal1 26.1 percent, Metal2 to Metal5 5.0 to 14.8 percent against a
  35 percent minimum, Activ 34.1 against 35, TopMetal1 5.8 and TopMetal2 0 against 25. Fill is left to the chip's
  assembly, and the block's timing does not include its capacitance.
* Antennas across the partitions' edges are checked only by the kit's antenna deck made stricter (as `signoff help
  closing` gives it), which is not part of `signoff`: the `signoff` antenna check passes, but it does not check the
  partitions' inputs, whose LEF has no antenna values. Release 1.2's top GDS had two nets over the 200 limit there
  (`u_ch2`'s `cfg_addr[4]` at 269.5, over the 220 that may stand, and an SRAM input at 204.0). Release 1.3 puts a
  diode beside each of the partition's input ports (antenna-guard2) and adds useful skew at the multiplier's stage-1
  registers, whose stage bound the top with those diodes (top-skew1), with edge channels wide enough for the channel
  ports' cells (top-edge1); the deck then finds one net in the top's own logic, two gates at (686.29, 817.13) um at a
  cumulative ratio of 200.6 on Metal2 and Metal3, within 220, and nothing inside the partitions (runs/release-1.3.rst).
* The top's Liberty model from `make views` reads up to 0.349 ns optimistic at its ports against flat timing with
  the derates (`flow/handoff_flat.tcl` on release 1.3's views, 2 threads: FAIL against its 0.010 ns, `pkt_ready`
  hold at the slow corner; 0.350 ns on release 1.2's), because the
  timing-model writer leaves out the OCV derates, so integration should time the block's ports flat. Derating the
  model cell itself does not cover it (still 0.347 ns optimistic with 5 percent on its cell delays, on release 1.2's
  views; doc/integration.rst).
* `doc/integration.rst` gives release 1.3's outline, partition and SRAM placement and signal pins, read from its
  routed database; its supply-strap table, power split, flat timing figures and model comparison are release 1.2's
  and were not measured again on release 1.3.
* The top's IR figure gives the partition instances no power; the partitions' own drop is measured in their own
  sign-off.
* Limits that differ from the requirements are listed in the specification: the locked cell counts are twice the
  plan's estimate.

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
| `make ci` | the test command: locked limits, design, bench, coverage and mutants at both levels, the partition through detailed placement, `signoff --early` at both levels, the SPEF merge test, the four-state run and the floorplan check |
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
