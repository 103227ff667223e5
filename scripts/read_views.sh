#!/usr/bin/env bash
# Hand-off view readback
set -uo pipefail
cd "$(dirname "$0")/.."

view_dir=$(realpath -e "${1:?usage: read_views.sh VIEW_DIR}") || exit 1
export VIEW_DIR=$view_dir
export VIEW_CORNERS=${VIEW_CORNERS:-slow typ fast}
modes=${VIEW_MODES:-func bist tap shift capture}
openroad=${OPENROAD:-openroad}
threads=${THREADS:-2}

# Default the kit views as the flow sets them
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
export TECH_LEF=${TECH_LEF:-$PLATFORM_DIR/lef/sg13g2_tech.lef}
export SC_LEF=${SC_LEF:-$PLATFORM_DIR/lef/sg13g2_stdcell.lef}
export IO_LEF=${IO_LEF:-$PLATFORM_DIR/lef/sg13g2_io.lef}
export BONDPAD_LEF=${BONDPAD_LEF:-$PLATFORM_DIR/lef/bondpad_70x70.lef}
sram_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
export SRAM_LEFS=${SRAM_LEFS:-$sram_lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $sram_lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef}

failed=0

# Run one readback and judge its log
# A step passes only on exit status 0, no error or warning line, and its
# closing line. A tool that stops early without an error still fails.
run_step() {
  local name=$1
  shift
  local log=$view_dir/read_$name.log
  local start
  start=$(date +%s)
  echo "read_views: $name started"
  "$@" > "$log" 2>&1
  local status=$?
  grep "^read_views:" "$log" | grep -v " read$"
  if [ $status -ne 0 ]; then
    grep -E '^\[ERROR|^Error|ERROR:' "$log" | head -5
    echo "read_views: $name failed (exit $status, log $log)"
    failed=1
  elif grep -qE '^\[WARNING|^Warning|^\[ERROR|^Error' "$log"; then
    grep -E '^\[WARNING|^Warning|^\[ERROR|^Error' "$log" | head -5
    echo "read_views: $name failed on a warning (log $log)"
    failed=1
  elif ! grep -qE "^read_views: ($name|${name%%_*}) read\$" "$log"; then
    tail -5 "$log"
    echo "read_views: $name failed, the readback did not finish (log $log)"
    failed=1
  else
    echo "read_views: $name passed in $(( $(date +%s) - start )) s"
  fi
}

# Read every view with the tool that takes it
run_read() {
  READ_STEP=$1 READ_CORNER=${2:-} READ_MODE=${3:-} \
    "$openroad" -no_init -threads "$threads" -exit scripts/read_views.tcl
}
run_step abstract run_read abstract
run_step power run_read power
for corner in $VIEW_CORNERS; do
  run_step "spef_$corner" run_read spef "$corner"
done
for mode in $modes; do
  run_step "sdc_$mode" run_read sdc "" "$mode"
done
run_step gds klayout -b -r scripts/read_gds.py -rd gds="$view_dir/sandpiper.gds" -rd top=sandpiper

if [ $failed -ne 0 ]; then
  echo "read_views: FAILED"
  exit 1
fi
echo "read_views: every view read back"
