#!/bin/bash
# Route the listed nets of a placed database with every other net held as
# fixed wiring, and copy their wires back into the database.
#
# Usage: flow/route_changed.sh PLACED NETS CHANGES BEFORE OUTPUT
#   PLACED   database whose listed nets have no wires
#   NETS     nets to route, one a line (may be empty)
#   CHANGES  new, resized or moved cells: name, master before or -, master after
#   BEFORE   database before the changes, whose other wires must stay as they are
#   OUTPUT   routed database
#
# A detailed route of the whole routed block did not fit in memory
# (runs/repair-01). scripts/hold_nets.py writes a DEF in which every other
# net is special, the router routes only the listed nets in it
# (flow/route_changed.tcl, two passes), scripts/splice_routes.py copies
# their wires into the database, and scripts/eco_wires.py checks that every
# other net kept each of its shapes.
set -euo pipefail
[ $# -eq 5 ] || { echo "usage: $0 PLACED NETS CHANGES BEFORE OUTPUT" >&2; exit 2; }
placed=$1 nets=$2 changes=$3 before=$4 output=$5
for file in "$placed" "$nets" "$changes" "$before"; do
  [ -f "$file" ] || { echo "route_changed: no file $file" >&2; exit 1; }
done
dir=$(dirname "$output")
name=$(basename "$output" .odb)
threads=${MLSD_ROUTE_THREADS:-8}
python_run="openroad -python -threads 2 -no_init -exit"
rm -f "$output" "$dir/${name}_held.def" "$dir/${name}_routed.def" "$dir/${name}_routed_nets.txt"

if [ ! -s "$nets" ]; then
  # Nothing changed: the placed database is the routed one.
  cp "$placed" "$output"
  echo "route_changed: no nets to route"
  exit 0
fi

$python_run scripts/hold_nets.py "$placed" "$nets" "$dir/${name}_held.def" \
  --changes "$changes" --routed "$dir/${name}_held_nets.txt"
env MLSD_ROUTE_PASS=1 MLSD_ROUTE_INPUT="$dir/${name}_held.def" MLSD_ROUTE_OUTPUT="$dir/${name}_routed.def" \
  MLSD_ROUTE_THREADS=$threads openroad -no_init -threads "$threads" -exit flow/route_changed.tcl
env MLSD_ROUTE_INPUT="$dir/${name}_routed.def" MLSD_ROUTE_OUTPUT="$dir/${name}_routed.def" \
  MLSD_ROUTE_THREADS=$threads openroad -no_init -threads "$threads" -exit flow/route_changed.tcl
$python_run scripts/splice_routes.py "$placed" "$dir/${name}_routed_nets.txt" "$dir/${name}_routed.def" "$dir/${name}_splice.odb"
$python_run scripts/eco_wires.py "$before" "$dir/${name}_splice.odb" "$dir/${name}_routed_nets.txt"
mv "$dir/${name}_splice.odb" "$output"
