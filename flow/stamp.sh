#!/bin/bash
# Input stamp
# Rewrite the stamp only when the hash of its inputs' content changes, so that make reruns a stage on new content and
# never on new dates alone.

set -o pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
hash=$(sha256sum "$@" | sha256sum | cut -d ' ' -f 1) || exit 1
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
echo "$hash" > "$stamp"
echo "inputs of $stamp changed"
