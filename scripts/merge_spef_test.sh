#!/usr/bin/env bash
# Test of the SPEF merge on small cases: a clock net that crosses a partition's edge must come out as one network
# from the top's driver to the partition's load, and a partition net whose port node is not the port must fail.

set -u
cd "$(dirname "$0")/.."
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
cases=tests/cases
failed=0

# The crossing net: the partition's buffer joins the top net, whose capacitance grows by the partition net's
if ! python3 scripts/merge_spef.py "$out/good.spef" $cases/merge_spef_top.spef $cases/merge_spef_partition.spef u_a; then
  echo "merge spef test: FAIL, the good case did not merge"
  failed=1
else
  net=$(sed -n '/^\*D_NET \*1 /,/^\*END/p' "$out/good.spef")
  for expected in '^\*D_NET \*1 0.15$' '^\*I \*7:A I' '^[0-9]+ \*1:900000000 \*6:1 150.0$'; do
    if ! grep -Eq "$expected" <<<"$net"; then
      echo "merge spef test: FAIL, the merged top net has no line matching '$expected'"
      failed=1
    fi
  done
  if grep -q '^\*I \*2:clk' <<<"$net"; then
    echo "merge spef test: FAIL, the instance pin is still a connection of the merged net"
    failed=1
  fi
fi

# The bad input: its port node is apart from the port, so the partition's load is left without a wire
if python3 scripts/merge_spef.py "$out/bad.spef" $cases/merge_spef_top.spef \
    $cases/merge_spef_partition_open_port.spef u_a >"$out/bad.log" 2>&1; then
  echo "merge spef test: FAIL, the partition with an open port merged without an error"
  failed=1
elif ! grep -q "leaves 1 pins without a wire" "$out/bad.log"; then
  echo "merge spef test: FAIL, the open port failed for another reason: $(cat "$out/bad.log")"
  failed=1
fi

if ((failed)); then
  exit 1
fi
echo "merge spef test: PASS (crossing net stitched; open port refused)"
