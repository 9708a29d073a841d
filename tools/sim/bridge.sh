#!/bin/sh
# BRIDGE_FILES may name another file list for the design, BRIDGE_SEEDS other seeds
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=build/tb/bridge
mkdir -p "$out"

list=$out/files.f
if [ -n "${BRIDGE_FILES:-}" ]; then
  cp "$BRIDGE_FILES" "$list" || exit 1
else
  ls rtl/trk_pkg.sv rtl/lib/*.sv rtl/models/*.sv rtl/part/*.sv rtl/top/*.sv > "$list" || exit 1
fi
echo tb/bridge_reset_tb.sv >> "$list"

failed=0
for run in ack replay; do
  for seed in ${BRIDGE_SEEDS:-1 2 3 4}; do
    log=$out/$run.$seed.log
    poppy sim -f "$list" --top bridge_reset_tb --seed "$seed" --threads 4 --build-threads 4 \
      +run="$run" +seed="$seed" > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^BRIDGE (PASS|FAIL)' "$log" | tail -n 1)
    if [ "$status" -ne 0 ] || ! grep -q '^BRIDGE PASS' "$log"; then
      failed=$((failed + 1))
      grep '^MISS' "$log" | head -n 3
    fi
    echo "${verdict:-BRIDGE FAIL: run $run, seed $seed, no verdict, simulator exit $status, see $log}"
  done
done

if [ "$failed" -ne 0 ]; then
  echo "bridge: $failed runs failed, logs in $out"
  exit 1
fi
