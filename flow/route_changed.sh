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
#
# The router does not judge corner spacing against special wiring, so a
# third pass routes the new wires again together with every net whose
# metal lies within MLSD_ROUTE_BESIDE um of theirs, all as ordinary nets
# with their wires, and the router mends what breaks a rule between them.
set -euo pipefail
[ $# -eq 5 ] || { echo "usage: $0 PLACED NETS CHANGES BEFORE OUTPUT" >&2; exit 2; }
placed=$1 nets=$2 changes=$3 before=$4 output=$5
for file in "$placed" "$nets" "$changes" "$before"; do
  [ -f "$file" ] || { echo "route_changed: no file $file" >&2; exit 1; }
done
dir=$(dirname "$output")
name=$(basename "$output" .odb)
threads=${MLSD_ROUTE_THREADS:-8}
beside=${MLSD_ROUTE_BESIDE:-0.3}
python_run="openroad -python -threads 2 -no_init -exit"
rm -f "$output" "$dir/${name}"_*.def "$dir/${name}_beside.guide" "$dir/${name}"_*nets.txt "$dir/${name}_released.txt"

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

# Check pass
$python_run scripts/hold_nets.py "$dir/${name}_splice.odb" "$dir/${name}_routed_nets.txt" "$dir/${name}_beside.def" \
  --beside "$beside" --guides "$dir/${name}_beside.guide"
env MLSD_ROUTE_PASS=3 MLSD_ROUTE_INPUT="$dir/${name}_beside.def" MLSD_ROUTE_GUIDES="$dir/${name}_beside.guide" \
  MLSD_ROUTE_OUTPUT="$dir/${name}_checked.def" \
  MLSD_ROUTE_THREADS=$threads openroad -no_init -threads "$threads" -exit flow/route_changed.tcl
$python_run scripts/splice_routes.py "$dir/${name}_splice.odb" "$dir/${name}_checked_nets.txt" "$dir/${name}_checked.def" \
  "$dir/${name}_checked.odb" --released "$dir/${name}_released.txt"
cp "$dir/${name}_checked_nets.txt" "$dir/${name}_all_nets.txt"

# Nets that the check pass released, routed with every other net held.
# Read again in that pass, the kept nets would have wires but no guides,
# and the router stopped on a pin without access point (runs/repair-03).
if [ -s "$dir/${name}_released.txt" ]; then
  $python_run scripts/hold_nets.py "$dir/${name}_checked.odb" "$dir/${name}_released.txt" "$dir/${name}_released_held.def"
  env MLSD_ROUTE_PASS=1 MLSD_ROUTE_INPUT="$dir/${name}_released_held.def" MLSD_ROUTE_OUTPUT="$dir/${name}_released_routed.def" \
    MLSD_ROUTE_THREADS=$threads openroad -no_init -threads "$threads" -exit flow/route_changed.tcl
  env MLSD_ROUTE_INPUT="$dir/${name}_released_routed.def" MLSD_ROUTE_OUTPUT="$dir/${name}_released_routed.def" \
    MLSD_ROUTE_THREADS=$threads openroad -no_init -threads "$threads" -exit flow/route_changed.tcl
  $python_run scripts/splice_routes.py "$dir/${name}_checked.odb" "$dir/${name}_released_routed_nets.txt" \
    "$dir/${name}_released_routed.def" "$dir/${name}_checked.odb"
  cat "$dir/${name}_released_routed_nets.txt" >> "$dir/${name}_all_nets.txt"
fi
$python_run scripts/eco_wires.py "$before" "$dir/${name}_checked.odb" "$dir/${name}_all_nets.txt"
mv "$dir/${name}_checked.odb" "$output"
rm -f "$dir/${name}_splice.odb"
