#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${NUM_THREADS:-8}
passed=0
failed=0
failures=()
mkdir -p "$build/ci"

# Run one step, log it, and count it
step() {
  local name=$1
  shift
  local log="$build/ci/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 15 "$log" | sed 's/^/   | /'
  fi
}

# Locked files
step lock signoff lock

# Sources and bench at both levels
for level in fce_channel erie_fce; do
  step "$level-function" signoff run "signoff/$level.toml" -j "$threads" --only lock,design,bench,coverage,mutants --out "$build/ci/$level"
done

# Partition flow through detailed placement
step fce_channel-place make "fce_channel-detail_place" NUM_THREADS="$threads" BUILD="$build"

# Constraints of the placed partition and of the top's netlist
step fce_channel-early signoff run signoff/fce_channel.toml -j "$threads" \
  --early "$build/fce_channel/6_detail_place.odb" --out "$build/ci/fce_channel.early"
step erie_fce-synth make "erie_fce-synth" NUM_THREADS="$threads" BUILD="$build"
step erie_fce-early signoff run signoff/erie_fce.toml -j "$threads" \
  --early "$build/erie_fce/1_synth.v" --out "$build/ci/erie_fce.early"

# The SPEF merge of the flat timing and clock reports, on small cases with a bad input
step merge-spef bash scripts/merge_spef_test.sh

# The reset timing report's grouping of rst_ch_n, on small cases with a bad input
step reset-groups tclsh scripts/reset_groups_test.tcl

# Control outputs known after reset, four-state RTL simulation
step four-state bash scripts/four_state.sh

# Floorplan and scan targets of the placed partition
step fce_channel-floorplan env LEVEL=fce_channel DB="$build/fce_channel/6_detail_place.odb" BUILD_DIR="$build" \
  openroad -no_splash -threads "$threads" -exit scripts/check_floorplan.tcl

if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
