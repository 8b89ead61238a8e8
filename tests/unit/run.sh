#!/bin/sh
# CRC-48 and FEC unit tests against the reference model's vectors
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
mkdir -p "$build"
cd "$root"

# build and run one unit bench; prints its pass and fail counts
run_unit() {
  name=$1
  top=$2
  shift
  echo "building $name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$@" \
    -Mdir "$build/$name" > "$build/$name.log" 2>&1 || { echo "$name: build failed, see $build/$name.log"; echo "0 passed, 1 failed" > "$build/$name.out"; return; }
  "$build/$name/V$top" | tee "$build/$name.out"
}

run_unit crc48 frx_crc48_tb rtl/frx_crc48.sv tests/unit/frx_crc48_tb.sv
for stages in 2 3 4; do
  run_unit fec$stages frx_fec_tb -GFEC_STAGES=$stages rtl/frx_fec_syndrome.sv rtl/frx_fec_correct.sv \
    tests/unit/frx_fec_tb.sv
done

# total over the units
cat "$build"/crc48.out "$build"/fec2.out "$build"/fec3.out "$build"/fec4.out \
  | grep -o '[0-9]* passed, [0-9]* failed' | tr -d ',' \
  | awk '{p += $1; f += $3} END {printf "%d passed, %d failed\n", p, f; exit (f > 0)}'
