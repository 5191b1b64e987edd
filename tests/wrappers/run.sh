#!/usr/bin/env bash
# Usage: tests/wrappers/run.sh [sky130_wrapper.sv ...]
# A file given on the command line replaces the sky130 wrapper that defines the same module.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${WRAPPER_BUILD:-$root/build/wrappers}
limit=${WRAPPER_TIMEOUT:-600}

fail() {
  echo "wrappers: FAIL: $*" >&2
  exit 1
}

# tools and kit views
for tool in iverilog vvp timeout cmp diff; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"

ihp_sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ihp_cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
sky_sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
sky_cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

ihp_models=(
  "$ihp_sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$ihp_sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$ihp_sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$ihp_sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$ihp_cells"
)
sky_models=(
  "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$build/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$sky_cells/primitives.v"
  "$sky_cells/sky130_fd_sc_hd.v"
)
bench=("$root/tests/wrappers/wrapper_bench.sv" "$root/tests/wrappers/memory_driver.sv")
names=(swa_mem_1024x64 swa_mem_512x64 swa_mem_256x64 swa_clkgate swa_sync)

ihp_rtl=()
sky_rtl=()
for name in "${names[@]}"; do
  ihp_rtl+=("$root/rtl/ihp/$name.sv")
  sky_rtl+=("$root/rtl/sky130/$name.sv")
done

# replacements
for file in "$@"; do
  [[ -f $file ]] || fail "$file not found"
  module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$file" | head -n 1)
  replaced=0
  for i in "${!names[@]}"; do
    if [[ ${names[$i]} == "$module" ]]; then
      sky_rtl[$i]=$(cd "$(dirname "$file")" && pwd)/$(basename "$file")
      replaced=1
    fi
  done
  [[ $replaced == 1 ]] || fail "$file defines no wrapper module"
  echo "wrappers: sky130 $module taken from $file"
done

# sky130 macro models
# These models use mem in a $display before they declare it, which Icarus rejects. A copy in the
# build folder gets the declaration moved up next to dout0, and nothing else changes.
mkdir -p "$build"
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  source=$sky_sram/$macro.v
  [[ -f $source ]] || fail "$source not found"
  declaration='^ *reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];'
  [[ $(grep -c "$declaration" "$source") == 1 ]] || fail "$source has changed, mem declaration not found"
  sed -e "/$declaration/d" \
      -e 's/^\( *reg \[DATA_WIDTH-1:0\] *dout0;\)$/\1\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
      "$source" >"$build/$macro.v"
  [[ $(grep -c "mem \[0:RAM_DEPTH-1\]" "$build/$macro.v") == 1 ]] || fail "cannot move the mem declaration in $macro"
done

for file in "${bench[@]}" "${ihp_rtl[@]}" "${sky_rtl[@]}" "${ihp_models[@]}" "${sky_models[@]}"; do
  [[ -f $file ]] || fail "$file not found"
done

# build and run one kit
simulate() {
  local kit=$1
  shift
  local work=$build/$kit
  rm -rf "$work"
  mkdir -p "$work/trace"
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s wrapper_bench -o "$work/bench.vvp" "$@" \
    >"$work/compile.log" 2>&1 || fail "$kit compile failed, see $work/compile.log"
  if ! timeout "$limit" vvp -n "$work/bench.vvp" +trace="$work/trace" >"$work/sim.log" 2>&1; then
    fail "$kit simulation failed or timed out, see $work/sim.log"
  fi
  grep -q "^wrapper_bench finished" "$work/sim.log" || fail "$kit simulation did not finish"
  if grep -q "FATAL\|ERROR" "$work/sim.log"; then
    fail "$kit simulation reported an error, see $work/sim.log"
  fi
}

simulate ihp "${bench[@]}" "${ihp_rtl[@]}" "${ihp_models[@]}"
simulate sky130 "${bench[@]}" "${sky_rtl[@]}" "${sky_models[@]}"

# compare
status=0
for name in "${names[@]}"; do
  ihp_trace=$build/ihp/trace/$name.trace
  sky_trace=$build/sky130/trace/$name.trace
  for trace in "$ihp_trace" "$sky_trace"; do
    [[ -s $trace ]] || fail "$trace is missing or empty"
    tail -n 1 "$trace" | grep -q "^end" || fail "$trace is truncated"
  done
  lines=$(wc -l <"$ihp_trace")
  if cmp -s "$ihp_trace" "$sky_trace"; then
    echo "wrappers: $name match, $lines lines"
  else
    echo "wrappers: $name MISMATCH, first differences (ihp <, sky130 >):"
    diff "$ihp_trace" "$sky_trace" | head -n 12 || true
    status=1
  fi
done

[[ $status == 0 ]] || fail "sky130 wrappers differ from the IHP wrappers"
echo "wrappers: PASS"
