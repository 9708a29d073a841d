#!/bin/sh
# arguments go to every run, for example +cases=DIR or +verilator+error+limit+100
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=build/tb
mkdir -p "$out/logs"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top trk_tb -Mdir "$out/obj" \
  rtl/trk_pkg.sv rtl/lib/*.sv rtl/models/*.sv rtl/part/*.sv rtl/top/*.sv tb/trk_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }

failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/Vtrk_tb" $plusargs "$@" +period_ns=0.943 > "$out/logs/$name.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(tail -n 1 "$out/logs/$name.log")
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/logs/$name.log" | tail -n 1)
  figure=$(grep '^FIGURE' "$out/logs/$name.log" | tr '\n' ' ')
  misses=$(grep -c '^MISS' "$out/logs/$name.log")
  if ! grep -q '^BENCH PASS' "$out/logs/$name.log" || grep -q -e '%Error' -e 'BENCH FAIL' "$out/logs/$name.log"; then
    failed=$((failed + 1))
    verdict="FAIL"
  fi
  printf '%-50s %-10s %6.2f s  %3d misses  %s\n' "$name" "${verdict:-FAIL}" "$seconds" "$misses" "$figure"
done < tb/runs.txt
printf 'all runs: %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
