#!/usr/bin/env bash
# Memory BIST and IDCODE simulation on the netlist

set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)

# A March with each fault follows the passing one, then a March without faults. The default
# puts a stuck-at fault in TPL_B0 (256x64) and a coupling fault in WIN1 (512x16).
faults=2:stuck1,9:coupling
if [ $# -eq 3 ] && [ "$2" = "--faults" ]; then
  faults=$3
elif [ $# -ne 1 ]; then
  echo "usage: $0 DESIGN.odb|NETLIST.v [--faults none|MEMORY:KIND,...]"
  echo "gate_bist: failed"
  exit 1
fi
design=$(realpath -ms --relative-to="$repo" "$1")
cd "$repo"

# Report a failure on every exit that did not pass
verdict=failed
trap 'echo "gate_bist: $verdict"; [ "$verdict" = passed ] || exit 1' EXIT

work_dir=${BUILD:-build}/gatesim/gate_bist
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "gate_bist: $tool not found"; exit 1; }
done
rm -rf "$work_dir"
mkdir -p "$work_dir"

# Take the IDCODE from the IDCODE row of the instruction table
idcode=$(awk '/^ *- IDCODE$/ { row = 1 } row && match($0, /32.h[0-9A-Fa-f]+/) { print substr($0, RSTART + 4, RLENGTH - 4); exit }' doc/interface.rst)
[[ "$idcode" =~ ^[0-9A-Fa-f]{8}$ ]] || { echo "gate_bist: no IDCODE found in doc/interface.rst"; exit 1; }
echo "gate_bist: expecting IDCODE $idcode"

# Turn the fault list into the testbench's plusargs
fault_args=()
if [ "$faults" != none ]; then
  memories=()
  kinds=()
  for fault in ${faults//,/ }; do
    [[ "$fault" =~ ^[0-9]:(stuck0|stuck1|coupling)$ ]] || { echo "gate_bist: bad fault $fault, expected MEMORY:KIND with KIND stuck0, stuck1 or coupling"; exit 1; }
    memories+=("${fault%%:*}")
    kinds+=("${fault#*:}")
  done
  fault_args=("+fault_mem=$(IFS=,; echo "${memories[*]}")" "+fault_kind=$(IFS=,; echo "${kinds[*]}")")
  echo "gate_bist: faults $faults"
fi

# Get the netlist
scripts/gate_netlist.sh "$design" "$work_dir"

# Build the simulation
# The kit cell models print one notice per edge-sensitive path, so their messages stay in the log.
echo "gate_bist: building $work_dir/gate_bist.vvp"
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -s gate_bist_tb -o "$work_dir/gate_bist.vvp" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -l "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/models/sram_fault.sv \
  tb/models/sg13g2_delayed_q.v \
  "$work_dir/netlist_dq.v" tb/gate_bist_tb.sv > "$work_dir/build.log" 2>&1 || {
    grep -v 'sorry: ifnone' "$work_dir/build.log" | head -20
    echo "gate_bist: build failed, see $work_dir/build.log"
    exit 1
  }
echo "gate_bist: built in $((SECONDS - start)) s"

# Run it
start=$SECONDS
status=0
timeout 3600 vvp -n "$work_dir/gate_bist.vvp" "+idcode=$idcode" "${fault_args[@]}" 2>&1 | grep --line-buffered -v '\$finish called' | tee "$work_dir/run.log" || status=$?
echo "gate_bist: simulated in $((SECONDS - start)) s"
if [ $status -ne 0 ] || ! grep -qx 'GATE_BIST PASS' "$work_dir/run.log"; then
  exit 1
fi
verdict=passed
