#!/usr/bin/env bash
# extra arguments go to vvp as plusargs, e.g. +keep_reset
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/xcheck
mkdir -p "$build"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)

# the kit models print many "sorry" lines for their specify blocks, so the log is shown only on an error
if ! iverilog -g2012 -DFUNCTIONAL -o "$build/sim.vvp" -s reset_xcheck_tb $files \
    tests/reset_xcheck/reset_xcheck_tb.sv "${models[@]}" > "$build/compile.log" 2>&1; then
  grep -v 'sorry:' "$build/compile.log" >&2
  echo "xcheck: compile failed, see $build/compile.log" >&2
  exit 1
fi

status=0
vvp -n "$build/sim.vvp" "$@" | tee "$build/sim.log" || status=$?
summary=$(grep '^xcheck: [0-9]* passed, [0-9]* failed$' "$build/sim.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [[ ! $summary =~ ,\ 0\ failed$ ]]; then
  exit 1
fi
