#!/bin/sh
# XCHECK_FILES may name another file list for the design, SEED another seed
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=build/tb/xcheck
mkdir -p "$out"

list=$out/files.f
if [ -n "${XCHECK_FILES:-}" ]; then
  cp "$XCHECK_FILES" "$list" || exit 1
else
  ls rtl/trk_pkg.sv rtl/lib/*.sv rtl/models/*.sv rtl/part/*.sv rtl/top/*.sv > "$list" || exit 1
fi
echo tb/reset_xcheck_tb.sv >> "$list"

poppy sim -f "$list" --top reset_xcheck_tb --seed "${SEED:-1}" > "$out/sim.log" 2>&1
status=$?
tail -n 5 "$out/sim.log"

if [ "$status" -ne 0 ]; then
  echo "xcheck: simulator exit $status, see $out/sim.log"
  exit 1
fi
if ! grep -q '^XCHECK PASS' "$out/sim.log"; then
  echo "xcheck: no XCHECK PASS in $out/sim.log"
  exit 1
fi
