#!/bin/bash
# Flow stage runner

set -o pipefail
level=$1
stage=$2
tool=$3
script=${4:-flow/$stage.tcl}
export LEVEL=$level
export LEVEL_DIR=$BUILD_DIR/$level
mkdir -p "$LEVEL_DIR/logs" "$LEVEL_DIR/reports"
log=$LEVEL_DIR/logs/$stage.log
runtime=$LEVEL_DIR/reports/${stage}_runtime.txt

echo "[$level] $stage started at $(date +%T), log in $log"
start=$(date +%s)
case $tool in
  yosys)
    yosys -q -l "$log" -c "$script"
    ;;
  openroad)
    openroad -no_init -no_splash -exit "$script" 2>&1 | tee "$log"
    ;;
  klayout)
    klayout -zz -r "$script" "${@:5}" 2>&1 | tee "$log"
    ;;
  *)
    echo "unknown tool $tool"
    exit 2
    ;;
esac
status=$?
seconds=$(( $(date +%s) - start ))
echo "$stage $seconds" > "$runtime"
if [ $status -ne 0 ]; then
  echo "[$level] $stage FAILED after $seconds s (exit $status), see $log"
else
  echo "[$level] $stage done in $seconds s"
fi
exit $status
