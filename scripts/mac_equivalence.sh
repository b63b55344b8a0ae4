#!/usr/bin/env bash
# Sequential equivalence of the MAC lane against an earlier revision of it, by Yosys's equiv passes. It proves that a
# rewrite of the lane's logic (the rounding's range test) keeps every register's value in every cycle.
#
#   scripts/mac_equivalence.sh [BASE_REVISION] [MAC_FILE]
#
# BASE_REVISION is the git revision of the reference lane (default 2162c07, the lane of top-final2). MAC_FILE is the
# lane to check (default rtl/fce_engine_mac.sv). Ends with PASS or FAIL.

set -u
cd "$(dirname "$0")/.."
base=${1:-2162c07}
mac=${2:-rtl/fce_engine_mac.sv}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

fail() {
  echo "mac_equivalence: $*"
  echo "mac_equivalence: FAIL"
  exit 1
}

command -v yosys >/dev/null || fail "yosys not found"
command -v git >/dev/null || fail "git not found"
[ -f "$mac" ] || fail "$mac not found"
git show "$base:rtl/fce_engine_mac.sv" >"$work/gold.sv" 2>/dev/null || fail "revision $base has no rtl/fce_engine_mac.sv"
sed 's/^module fce_engine_mac\b/module mac_gold/' "$work/gold.sv" >"$work/gold_renamed.sv"
sed 's/^module fce_engine_mac\b/module mac_gate/' "$mac" >"$work/gate.sv"
grep -q '^module mac_gold' "$work/gold_renamed.sv" || fail "no module fce_engine_mac in revision $base"
grep -q '^module mac_gate' "$work/gate.sv" || fail "no module fce_engine_mac in $mac"

echo "mac_equivalence: $mac against rtl/fce_engine_mac.sv at $base"
cat >"$work/equiv.ys" <<SCRIPT
read_slang rtl/fce_pkg.sv rtl/fce_engine_multiplier.sv $work/gold_renamed.sv --top mac_gold
proc; flatten; opt_clean
design -stash gold
read_slang rtl/fce_pkg.sv rtl/fce_engine_multiplier.sv $work/gate.sv --top mac_gate
proc; flatten; opt_clean
design -stash gate
design -copy-from gold -as mac_gold mac_gold
design -copy-from gate -as mac_gate mac_gate
async2sync
equiv_make mac_gold mac_gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
SCRIPT
if ! timeout 1800 yosys -q -l "$work/equiv.log" "$work/equiv.ys" >/dev/null 2>&1; then
  grep -E "Unproven|ERROR" "$work/equiv.log" | head -n 12
  fail "equivalence not proven (or the run did not finish)"
fi
summary=$(grep -E "Of those cells [0-9]+ are proven and 0 are unproven" "$work/equiv.log" | tail -n 1)
[ -n "$summary" ] || fail "no equiv_status summary in the log"
echo "mac_equivalence: $(echo "$summary" | sed 's/^ *//')"
echo "mac_equivalence: PASS"
