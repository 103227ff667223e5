#!/usr/bin/env bash
# Static IR drop in func and shift
set -euo pipefail
cd "$(dirname "$0")/.."

: "${IR_DROP_DB:?set IR_DROP_DB to a database after clock tree synthesis}"
: "${IR_DROP_DIR:?set IR_DROP_DIR to the output folder}"
: "${PLATFORM_DIR:=$FLOW_HOME/platforms/ihp-sg13g2}"
export IR_DROP_DB IR_DROP_DIR PLATFORM_DIR
openroad_run="${OPENROAD:-openroad} -no_init -threads ${THREADS:-4} -exit"
mkdir -p "$IR_DROP_DIR"
rm -f "$IR_DROP_DIR"/power_func.txt "$IR_DROP_DIR"/power_shift.txt

# Find the power of each scenario
for mode in func shift; do
  echo "ir_drop: power in $mode"
  log="$IR_DROP_DIR/power_$mode.log"
  if ! IR_DROP_STAGE=power IR_DROP_MODE=$mode timeout 900 $openroad_run scripts/ir_drop.tcl >"$log" 2>&1; then
    tail -20 "$log"
    echo "ir_drop: failed"
    exit 1
  fi
  grep '^ir_drop:' "$log"
done

# Solve both maps at the higher total
# A run counts only when it ends on its own verdict line.
log="$IR_DROP_DIR/grid.log"
set +e
IR_DROP_STAGE=grid timeout 1800 $openroad_run scripts/ir_drop.tcl 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e
verdict="$(tail -1 "$log")"
if [ "$status" -ne 0 ] || [ "$verdict" != "ir_drop: passed" ]; then
  [ "$verdict" = "ir_drop: failed" ] || echo "ir_drop: failed"
  exit 1
fi
