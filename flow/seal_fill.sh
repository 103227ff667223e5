#!/usr/bin/env bash
# Seal ring and density fill

set -euo pipefail

pnr_dir=${1:?usage: seal_fill.sh PNR_DIR}
scripts=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout

# Read the die size from the DEF
read -r die_width die_height < <(awk '/^DIEAREA/ {
  units = 1000
  print ($7 - $3) / units, ($8 - $4) / units
  exit
}' "$pnr_dir/final.def")
echo "seal_fill: die $die_width x $die_height um"

# Add the seal ring around the die
echo "seal_fill: seal ring"
klayout -n sg13g2 -zz -r "$scripts/sealring.py" \
  -rd width="$die_width" -rd height="$die_height" \
  -rd input="$pnr_dir/final_stream.gds" -rd output="$pnr_dir/final_sealed.gds"

# Fill TopMetal1 and TopMetal2 with the kit's filler
# Its Activ and GatPoly step does not finish on a die this size, and its
# Metal1 to Metal5 step took 12 minutes on one thread, so those layers are
# filled by fill.py instead.
echo "seal_fill: TopMetal fill"
klayout -n sg13g2 -zz -r "$scripts/filler.py" \
  -rd output_file="$pnr_dir/final_metal.gds" -rd no_activ -rd no_metal \
  "$pnr_dir/final_sealed.gds"

# Fill the front end and Metal1 to Metal5 in tiles
# The stage takes its thread count from THREADS, and at most 8.
threads=${THREADS:-4}
if [ "$threads" -gt 8 ]; then
  threads=8
fi
echo "seal_fill: Activ, GatPoly and metal fill on $threads threads"
klayout -zz -r "$(dirname "$0")/fill.py" -rd threads="$threads" \
  -rd source="$pnr_dir/final_metal.gds" -rd target="$pnr_dir/final.gds"

echo "seal_fill: wrote $pnr_dir/final.gds"
