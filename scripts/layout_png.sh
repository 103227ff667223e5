#!/usr/bin/env bash
# Layout picture of a database
# scripts/layout_png.sh DATABASE.odb PICTURE.png [PIXELS]
set -euo pipefail
cd "$(dirname "$0")/.."

database=$(realpath -e "$1")
picture=$2
pixels=${3:-700}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# List the cells, SRAMs, pads and straps with their units
echo "layout_png: reading $database"
LAYOUT_DB=$database LAYOUT_SHAPES=$scratch/shapes.txt \
  "${OPENROAD:-openroad}" -no_init -threads 2 -exit scripts/layout_png.tcl > "$scratch/shapes.log" 2>&1 \
  || { tail -5 "$scratch/shapes.log"; exit 1; }
grep '^layout_png:' "$scratch/shapes.log"

# Draw them
echo "layout_png: drawing $picture"
rm -f "$picture"
klayout -b -r scripts/layout_png.py -rd shapes="$scratch/shapes.txt" -rd out="$picture" -rd size="$pixels" \
  -rd title="$(basename "$database")"
test -s "$picture"
