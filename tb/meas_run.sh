#!/bin/sh
# TB_OUT moves the build and logs from build/tb_meas
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
out=${TB_OUT:-build/tb_meas}
mkdir -p "$out/fault"

# $1 measurement unit source, $2 build folder. Returns 0 on a pass, 1 on a fail and 2 if it did not build.
run_bench() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top meas_tb -Mdir "$2" \
    rtl/lib/sram_256x128.sv rtl/models/fakeram_256x128.sv "$1" tb/meas_tb.sv > "$2.build.log" 2>&1 \
    || { tail -n 20 "$2.build.log"; return 2; }
  "$2/Vmeas_tb" > "$2.log" 2>&1
  grep -q '^BENCH PASS' "$2.log" && ! grep -q -e '%Error' -e 'BENCH FAIL' "$2.log"
}

status=0
run_bench rtl/top/meas.sv "$out/obj"
result=$?
grep -e '^exponent' -e '^MISS' "$out/obj.log" | head -n 30
if [ "$result" -eq 0 ]; then
  echo "meas sums: $(grep '^BENCH' "$out/obj.log")"
else
  echo "meas sums: FAIL, see $out/obj.log"
  status=1
fi

# the bench must fail on a copy whose rounding bit is inverted in every mantissa
sed 's/{11'\''d0, s3_scaled\[a\]\[0\]}/{11'\''d0, ~s3_scaled[a][0]}/' rtl/top/meas.sv > "$out/fault/meas.sv"
if cmp -s rtl/top/meas.sv "$out/fault/meas.sv"; then
  echo "meas sums, inverted rounding bit: FAIL, the rounding term is not in rtl/top/meas.sv"
  status=1
else
  run_bench "$out/fault/meas.sv" "$out/fault/obj"
  result=$?
  if [ "$result" -eq 1 ]; then
    echo "meas sums, inverted rounding bit: caught, $(grep '^BENCH' "$out/fault/obj.log")"
  elif [ "$result" -eq 0 ]; then
    echo "meas sums, inverted rounding bit: FAIL, the bench passed"
    status=1
  else
    echo "meas sums, inverted rounding bit: FAIL, the copy did not build"
    status=1
  fi
fi

if [ "$status" -eq 0 ]; then
  echo "SUMS UNIT PASS"
else
  echo "SUMS UNIT FAIL"
fi
exit "$status"
