#!/usr/bin/env bash
# Four-state reset simulation of the top
#
# Usage: scripts/four_state.sh [RTL_DIR]   (default rtl)

set -u -o pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
time_limit=${FOUR_STATE_TIME_LIMIT:-1200}
rtl=${1:-rtl}
out=$build/scripts/four_state
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "four state: FAIL, $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[[ -f $rtl/fce_pkg.sv && -f $rtl/erie_fce.sv ]] || fail "$rtl holds no erie_fce RTL"
models=("$srams"/RM_IHPSG13_1P_256x48_c2_bm_bist.v "$srams"/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  "$srams"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$cells"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v)
for file in "${models[@]}"; do
  [[ -f $file ]] || fail "$file is missing"
done
mkdir -p "$out"

# Compile the RTL with the SRAM models and the cells behind the clock gate and mux wrappers
sources=("$rtl"/fce_pkg.sv $(ls "$rtl"/*.sv | grep -v '/fce_pkg\.sv$' | sort))
echo "four state: compiling ${#sources[@]} files of $rtl with icarus"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" \
  scripts/four_state_tb.sv "${sources[@]}" "${models[@]}" >"$out/compile.log" 2>&1
compile_status=$?
# The kit's specify blocks draw one "sorry" a cell; leave them out of the listing
grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'sorry: constant selects in always_\* processes' "$out/compile.log" | head -n 20
[[ $compile_status -eq 0 ]] || fail "icarus cannot compile $rtl, see $out/compile.log"

# Reset, release and run traffic
start=$SECONDS
timeout "$time_limit" vvp -n "$out/four_state.vvp" 2>&1 | tee "$out/simulation.log"
status=$?
echo "four state: simulated in $((SECONDS - start)) s"
[[ $status -eq 124 ]] && fail "the simulation ran past $time_limit s"
grep -q "^four state: simulation PASS" "$out/simulation.log" || status=1
[[ $status -eq 0 ]] || fail "erie_fce from $rtl, see $out/simulation.log"
echo "four state: PASS, erie_fce from $rtl"
