#!/usr/bin/env bash
# Full sign-off of both levels

set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${NUM_THREADS:-8}
# A release run passes "--release" here. The release compares its figures with runs/signoff.csv, which a run of its
# own writes (--record), so the two never go together.
read -r -a signoff_args <<<"${SIGNOFF_ARGS:-}"
passed=0
failed=0
failures=()
mkdir -p "$build/signoff"

# Run one check, log it, and count it, with its time
check() {
  local name=$1
  shift
  local log="$build/signoff/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 8 "$log" | sed 's/^/   | /'
  fi
}

# Start a check in the background; finish_check waits for it and counts it
start_check() {
  local name=$1
  shift
  echo "== $name (in the background): $*"
  (
    start=$SECONDS
    if "$@" >"$build/signoff/$name.log" 2>&1; then
      echo "passed $((SECONDS - start))" >"$build/signoff/$name.status"
    else
      echo "FAILED $((SECONDS - start))" >"$build/signoff/$name.status"
    fi
  ) &
  background_pid[$name]=$!
}

finish_check() {
  local name=$1
  wait "${background_pid[$name]}"
  local status
  status=$(cat "$build/signoff/$name.status" 2>/dev/null || echo "FAILED 0")
  if [ "${status%% *}" = passed ]; then
    passed=$((passed + 1))
    echo "== $name: passed in ${status#* } s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED in ${status#* } s, last lines of $build/signoff/$name.log:"
    tail -n 8 "$build/signoff/$name.log" | sed 's/^/   | /'
  fi
}
declare -A background_pid

# Rebuild the partition, then sign it off while the top, which needs only its views, is built. The partition's
# signoff runs on fewer threads, so that the two together stay within the machine's cores.
check build_fce_channel make fce_channel NUM_THREADS="$threads" BUILD="$build"
start_check fce_channel signoff run signoff/fce_channel.toml "${signoff_args[@]}" -j "${SIGNOFF_THREADS:-6}" --out "$build/signoff/fce_channel"
check build_erie_fce make erie_fce NUM_THREADS="$threads" BUILD="$build"
finish_check fce_channel
check erie_fce signoff run signoff/erie_fce.toml "${signoff_args[@]}" -j "$threads" --out "$build/signoff/erie_fce"

# The hand-off views of both levels
check views make views NUM_THREADS="$threads" BUILD="$build"

# The project's own checks
check scan_shift_fce_channel bash scripts/scan_shift.sh fce_channel 10_final
check scan_shift_erie_fce bash scripts/scan_shift.sh erie_fce 10_final
check four_state bash scripts/four_state.sh
check netlist_starts env STARTS="1 2 3 4 5 6 7 8 ones" OUT="$build/netlist_bench" bash tb/run_netlists.sh \
  "$build/erie_fce/10_final.v" "$build/fce_channel/10_final.v" "+test=stop_restart +seed=1" "+test=seed_race" \
  "+test=reset" "+test=full_rate"
check mac_equivalence bash scripts/mac_equivalence.sh
check flat_timing env STAGE=10_final sta -no_splash -exit scripts/flat_timing.tcl
check clock_report env STAGE=10_final sta -no_splash -exit scripts/clock_report.tcl
check reset_timing env STAGE=10_final sta -no_splash -exit scripts/reset_timing.tcl
check utilization env DATABASE="$build/fce_channel/10_final.odb" MAX_UTILIZATION=52 \
  openroad -no_splash -no_init -exit scripts/utilization.tcl

if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
