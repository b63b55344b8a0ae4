#!/bin/bash
# Hand-off views of one level

set -o pipefail
export LC_ALL=C
level=$1
export LEVEL=$level
export LEVEL_DIR=$BUILD_DIR/$level
handoff=$LEVEL_DIR/handoff
start=$(date +%s)

fail() {
  echo "[$level] handoff: FAIL, $1"
  exit 1
}

# Start from an empty folder, so that nothing stale is handed off
rm -rf "$handoff"
mkdir -p "$handoff" "$LEVEL_DIR/logs" "$LEVEL_DIR/reports"

# Abstract, netlists, parasitics and layout
flow/run_stage.sh "$level" handoff_layout openroad flow/handoff.tcl || fail "layout views"

# Timing models, one corner a session
for corner in slow typ fast; do
  HANDOFF_CORNER=$corner flow/run_stage.sh "$level" "handoff_liberty_$corner" openroad flow/handoff_liberty.tcl \
    || fail "the $corner model"
done

# Constraints of each sign-off mode
for mode in func shift; do
  HANDOFF_MODE=$mode flow/run_stage.sh "$level" "handoff_sdc_$mode" openroad flow/handoff_sdc.tcl \
    || fail "the $mode constraints"
done

# Read the views back
flow/run_stage.sh "$level" handoff_check openroad flow/handoff_check.tcl || fail "the views check"
for mode in func shift; do
  log=$LEVEL_DIR/logs/handoff_timing_$mode.log
  echo "[$level] handoff_timing_$mode started at $(date +%T), log in $log"
  HANDOFF_MODE=$mode sta -no_init -no_splash -threads "$NUM_THREADS" -exit flow/handoff_timing.tcl 2>&1 | tee "$log" \
    | grep '^handoff\|^Error' || fail "the $mode timing check"
done

# Write the manifest last, with each file's size and SHA-256
manifest=$handoff/manifest.txt
files=$(cd "$handoff" && ls | grep -v '^manifest.txt$')
expected=$(for suffix in .gds .lef .v _pg.v _slow.lib _typ.lib _fast.lib _slow.spef _typ.spef _fast.spef \
  _func.sdc _shift.sdc; do echo "$level$suffix"; done | sort)
[ "$files" = "$expected" ] || fail "the folder holds $(echo $files), expected $(echo $expected)"
for file in $files; do
  [ -s "$handoff/$file" ] || fail "$file is empty"
done
# Hash the database here, because LEVEL_DIR can be relative to the checkout and the manifest is written from inside
# the folder
database_hash=$(sha256sum < "$LEVEL_DIR/10_final.odb" | cut -d " " -f 1) || fail "cannot read $LEVEL_DIR/10_final.odb"
[ ${#database_hash} -eq 64 ] || fail "no SHA-256 for $LEVEL_DIR/10_final.odb"
(
  cd "$handoff"
  echo "# $level hand-off views from 10_final.odb, SHA-256 $database_hash"
  printf '%-28s %12s  %s\n' file bytes sha256
  for file in $files; do
    printf '%-28s %12d  %s\n' "$file" "$(stat -c %s "$file")" "$(sha256sum < "$file" | cut -d ' ' -f 1)"
  done
) > "$manifest.tmp" || fail "cannot write the manifest"
mv "$manifest.tmp" "$manifest"
cat "$manifest"
echo "[$level] handoff: PASS in $(( $(date +%s) - start )) s, manifest $manifest"
