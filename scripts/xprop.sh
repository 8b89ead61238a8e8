#!/usr/bin/env bash
# Reset X-propagation test of the RTL
set -euo pipefail

patch_file=
expect_fail=
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    --expect-fail) expect_fail=$2; shift 2 ;;
    *) echo "usage: $0 [--patch FILE] [--expect-fail OUTPUT,...]" >&2; exit 2 ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/xprop}
cd "$root"
mkdir -p "$build"

# List the RTL as design.json gives it, without the RAM models, which are added below
mapfile -t design_files < <(python3 -c 'import json
for name in json.load(open("design.json"))["files"]:
    if not name.startswith("rtl/ram_models/"):
        print(name)')
source_root=$root
name=rtl

# Apply a planted bug to a copy of the RTL, never to the tree
if [ -n "$patch_file" ]; then
  name=$(basename "$patch_file" .patch)
  source_root=$(mktemp -d "$build/$name.XXXXXX")
  trap 'rm -rf "$source_root"' EXIT
  for file in "${design_files[@]}" rtl/ram_models/*.sv; do
    mkdir -p "$source_root/$(dirname "$file")"
    cp "$file" "$source_root/$file"
  done
  echo "applying $patch_file to a copy of the RTL in $source_root"
  if ! patch -p1 -d "$source_root" --no-backup-if-mismatch < "$patch_file"; then
    echo "FAIL: $patch_file does not apply"
    exit 1
  fi
fi

# Write the file list: the kit's models of the instantiated cells, the RAM models, the RTL and the bench
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "FAIL: no cell models at $cells"
  exit 1
fi
filelist=$build/$name.f
{
  echo "$cells"
  for file in "$source_root"/rtl/ram_models/*.sv; do
    echo "$file"
  done
  for file in "${design_files[@]}"; do
    echo "$source_root/$file"
  done
  echo "$root/tests/xprop/frx_xprop_tb.sv"
} > "$filelist"

# Simulate, echoing the bench's progress
log=$build/$name.log
echo "simulating $name, log in $log"
set +e
tools/simulate.sh "$filelist" frx_xprop_tb 2>&1 | tee "$log" \
  | grep --line-buffered -E '^(power-up|  |core_rst_n|rx_rst_n|apb_rst_n|first|FAIL)|rror'
status=${PIPESTATUS[0]}
set -e
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" || true)
if [ -z "$summary" ]; then
  echo "FAIL: the simulation stopped (exit $status) before its summary, see $log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
failed=$(echo "$summary" | awk '{print $3}')

# Judge a planted bug: every named output must have been unknown in some phase
if [ -n "$expect_fail" ]; then
  missed=
  for output in ${expect_fail//,/ }; do
    grep -qE "^FAIL +[^ ]+ +$output " "$log" || missed="$missed $output"
  done
  if [ -n "$missed" ]; then
    echo "FAIL: the planted bug left$missed known"
    exit 1
  fi
  echo "PASS: the planted bug made $expect_fail unknown, as expected"
  exit 0
fi

if [ "$status" -ne 0 ]; then
  echo "FAIL: the simulator exited with $status, see $log"
  exit 1
fi
[ "$failed" -eq 0 ]
