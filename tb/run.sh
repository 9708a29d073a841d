#!/bin/sh
# arguments go to every run, for example +cases=DIR or +verilator+error+limit+100
# TB_BENCH=part runs the partition testbench, TB_OUT moves the build and logs from build/tb,
# TB_RUNS picks another list of runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
if [ "${TB_BENCH:-top}" = part ]; then
  bench=trk_part_tb
  sources="rtl/trk_pkg.sv rtl/lib/*.sv rtl/models/*.sv rtl/part/*.sv tb/trk_part_tb.sv"
  out=${TB_OUT:-build/tb_part}
  runs=${TB_RUNS:-tb/part_runs.txt}
else
  bench=trk_tb
  sources="rtl/trk_pkg.sv rtl/lib/*.sv rtl/models/*.sv rtl/part/*.sv rtl/top/*.sv tb/trk_tb.sv"
  out=${TB_OUT:-build/tb}
  runs=${TB_RUNS:-tb/runs.txt}
fi
mkdir -p "$out/logs"

# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top "$bench" -Mdir "$out/obj" $sources \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }

failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/V$bench" $plusargs "$@" +period_ns=0.943 > "$out/logs/$name.log" 2>&1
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
done < "$runs"
printf 'all runs: %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
