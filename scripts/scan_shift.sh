#!/usr/bin/env bash
# Scan shift simulation of a level

set -u -o pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${NUM_THREADS:-3}
time_limit=${SCAN_TIME_LIMIT:-3600}
chains=4
partition=fce_channel
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

database_of() {
  local level=$1 stage=$2
  case $stage in
    *.odb) echo "$stage" ;;
    *) echo "$build/$level/$stage.odb" ;;
  esac
}

# Take a stage under build/LEVEL or a database path; the top also takes the partition's, which serves all four instances
level=${1:-}
[[ $level == fce_channel || $level == erie_fce ]] \
  || fail "usage: scripts/scan_shift.sh fce_channel|erie_fce [STAGE|DATABASE] [PARTITION_STAGE|PARTITION_DATABASE]"
database=$(database_of "$level" "${2:-10_final}")
out=$build/scripts/scan_shift/$level
mkdir -p "$out"
for tool in openroad yosys verilator timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
for file in "$database" "$sram_models"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$platform"/lib/sg13g2_stdcell_typ_1p20V_25C.lib; do
  [[ -f $file ]] || fail "$file is missing"
done

# Trace the partition's chains, which the top's chains pass through
sources=()
partition_table=""
partition_trace_status=0
if [[ $level == erie_fce ]]; then
  partition_database=$(database_of $partition "${3:-${2:-10_final}}")
  echo "scan shift: partition $partition from $partition_database"
  DATABASE=$partition_database OUT_DIR=$out/$partition SCAN_CHAINS=$chains \
    openroad -no_splash -no_init -threads "$threads" -exit scripts/scan_shift.tcl 2>&1 | grep -v '^\[INFO'
  partition_trace_status=$?
  [[ -f $out/$partition/chains.txt ]] || fail "the partition's chain trace wrote no table"
  DATABASE=$partition_database NETLIST=$out/$partition/$partition.v \
    openroad -no_splash -no_init -threads "$threads" -exit scripts/write_netlist.tcl 2>&1 | grep -v '^\[INFO' \
    || fail "cannot write the partition's netlist"
  partition_table=$out/$partition/chains.txt
  sources+=("$out/$partition/$partition.v")
fi

# Trace the level's chains; a broken chain is reported again by the simulation
echo "scan shift: $level from $database"
DATABASE=$database OUT_DIR=$out SCAN_CHAINS=$chains PARTITION_CHAINS=$partition_table \
  openroad -no_splash -no_init -threads "$threads" -exit scripts/scan_shift.tcl 2>&1 | grep -v '^\[INFO'
trace_status=$?
[[ -f $out/expected.svh && -f $out/dut.svh ]] || fail "the chain trace wrote no table"
DATABASE=$database NETLIST=$out/$level.v \
  openroad -no_splash -no_init -threads "$threads" -exit scripts/write_netlist.tcl 2>&1 | grep -v '^\[INFO' \
  || fail "cannot write the netlist"
sources=("$out/$level.v" "${sources[@]}")

# Build cell models from the Liberty functions, and add the clock gates by hand
echo "scan shift: cell models from $(basename $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib)"
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
  || fail "yosys cannot read the Liberty"
grep -q "^module sg13g2_sdfrbp_1" "$out/cells.v" || fail "the Liberty import has no scan flop"

# Compile the bench
echo "scan shift: compiling with verilator, $threads jobs"
start=$SECONDS
timeout "$time_limit" verilator --binary --timing -j "$threads" -O1 --x-assign fast \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-LATCH -Wno-COMBDLY \
  -DFUNCTIONAL -I"$out" -Mdir "$out/obj" --top-module scan_shift_tb \
  scripts/scan_shift_tb.sv "${sources[@]}" "$out/cells.v" scripts/scan_shift_cells.v \
  "$sram_models"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram_models"/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  "$sram_models"/RM_IHPSG13_1P_core_behavioral_bm_bist.v >"$out/compile.log" 2>&1 \
  || { tail -n 20 "$out/compile.log"; fail "verilator did not build the bench, see $out/compile.log"; }
echo "scan shift: compiled in $((SECONDS - start)) s"

# Shift
start=$SECONDS
timeout "$time_limit" "$out/obj/Vscan_shift_tb" 2>&1 | tee "$out/simulation.log"
simulation_status=$?
echo "scan shift: simulated in $((SECONDS - start)) s"
grep -q "^scan shift: simulation PASS" "$out/simulation.log" || simulation_status=1
if [[ $simulation_status -ne 0 ]]; then
  fail "$level at $database, see $out/simulation.log"
fi
if [[ $trace_status -ne 0 || $partition_trace_status -ne 0 ]]; then
  fail "$level at $database, the chains shift in simulation but the database trace failed"
fi
echo "scan shift: PASS, $level at $database, $chains chains"
