#!/usr/bin/env bash
# Chip testbench build and run

set -euo pipefail

cd "$(dirname "$0")/.."

build_dir=build/bench
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

build=1
if [ "${1:-}" = "--no-build" ]; then
  build=0
  shift
fi

# Collect the RTL and the runs
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
  rtl=(rtl/sandpiper_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/sandpiper_pkg.sv ] || rtl+=("$file")
  done
  runs=()
  for test in workload reset_core reset_tap config_run bist strobe split nc_swap ghost wait; do
    runs+=("+test=$test")
  done
fi
if [ $# -gt 0 ]; then
  runs=()
  for test in "$@"; do
    runs+=("+test=$test")
  done
fi

# Build
mkdir -p "$build_dir"
if [ $build -eq 1 ]; then
  echo "building sandpiper_tb from ${#rtl[@]} RTL files into $build_dir"
  start=$(date +%s)
  verilator --binary --timing -j 4 \
    --top-module sandpiper_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    +define+FUNCTIONAL \
    -Mdir "$build_dir/obj" -o sandpiper_tb \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tb/models/sram_fault.sv \
    "${rtl[@]}" tb/sandpiper_tb.sv > "$build_dir/build.log" 2>&1 || {
      grep -E "%Error" "$build_dir/build.log" | head -20
      echo "build failed, see $build_dir/build.log"
      exit 1
    }
  echo "built in $(( $(date +%s) - start )) s"
fi

# Run each entry as sign-off does, with the clock period last
failures=0
total_start=$(date +%s.%N)
printf '%-28s %-6s %8s  %s\n' run result seconds "last line"
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build_dir/${name//[^A-Za-z0-9_=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build_dir/obj/sandpiper_tb" $plusargs +period_ns=8.333 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  result=pass
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    result=FAIL
    failures=$((failures + 1))
  fi
  printf '%-28s %-6s %8.2f  %s\n' "$name" "$result" "$seconds" "$last"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
done
printf 'total %.2f s, %d of %d runs failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failures" "${#runs[@]}"
[ $failures -eq 0 ]
