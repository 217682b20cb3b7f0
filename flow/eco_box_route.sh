#!/bin/bash
# Route an ECO round's changed nets in boxes of the die (flow/box_route.py),
# with every other wire held, and judge the result by the router's own rule
# check around each box (flow/clock_markers.tcl, scripts/new_markers.py), as
# the clock-pin stage of the Makefile does for its strip.
#
# Run as: flow/eco_box_route.sh PLACED BEFORE NETS CHANGES OUTPUT WORK THREADS JOBS
#   PLACED   the round's database, its changed nets without wires
#   BEFORE   the round's input, routed; the markers before the round
#   NETS     the changed nets, one a line
#   CHANGES  the round's changed cells (name, master before, master after)
#   OUTPUT   the routed database
#   WORK     folder for the boxes, their routes and reports
#   THREADS  threads of each box's router
#   JOBS     boxes routed side by side
#
# Short signal nets whose wires block pin access of a new or resized cell
# are routed again with the changed nets (flow/box_route.py release). A
# pass groups the nets into boxes that do not overlap, routes each box,
# copies the wires of all boxes into the database and runs the rule check in
# each box, before and after. The nets that a new marker names, routed or
# held, are routed again in the next pass, from the database of the pass
# before, with every other wire held; a new marker that names no net fails
# the route. Three passes at most; after the third, markers that each name
# one net only are listed and left to the sign-off (see below).
# Within a pass, a box whose route leaves violations is routed again with
# the other nets that they name, up to three attempts.
# WORK/routed.nets then lists every net routed, for scripts/eco_wires.py.
set -euo pipefail

if [ $# -ne 8 ]; then
  echo "usage: $0 PLACED BEFORE NETS CHANGES OUTPUT WORK THREADS JOBS" >&2
  exit 1
fi
placed=$1 before=$2 nets=$3 changes=$4 output=$5 work=$6 threads=$7 jobs=$8
python_session="openroad -python -threads 2 -no_init -exit"
for file in "$placed" "$before" "$nets" "$changes"; do
  [ -f "$file" ] || { echo "eco_box_route: no input $file" >&2; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
$python_session flow/box_route.py release "$placed" "$nets" "$changes" "$work/pass_nets" > "$work/release.log" 2>&1 \
  || { tail -20 "$work/release.log"; exit 1; }
grep '^box_route: ' "$work/release.log"
cp "$work/pass_nets" "$work/routed.nets"
input=$placed
: > "$work/no_markers.rpt"

# One box: scratch DEF, then its route; on violations, the other nets that
# they name join the box
route_box() {
  local dir=$1 group=$2 attempt status
  for attempt in 1 2 3; do
    $python_session flow/box_route.py def "$input" "$dir/group_$group.nets" "$dir/group_$group.def" \
      > "$dir/def_${group}_$attempt.log" 2>&1 || { tail -20 "$dir/def_${group}_$attempt.log"; return 1; }
    rm -f "$dir/group_${group}_routed.def.rpt"
    if env MLSD_STRIP_DEF="$dir/group_$group.def" MLSD_STRIP_OUTPUT="$dir/group_${group}_routed.def" \
        MLSD_STRIP_THREADS="$threads" openroad -no_init -threads "$threads" -exit flow/strip_route.tcl \
        > "$dir/route_${group}_$attempt.log" 2>&1; then
      grep '^strip_route: ' "$dir/route_${group}_$attempt.log" | tr '\n' ' '
      echo "(box $group, attempt $attempt)"
      return 0
    fi
    [ -f "$dir/group_${group}_routed.def.rpt" ] || { tail -20 "$dir/route_${group}_$attempt.log"; return 1; }
    status=0
    python3 scripts/new_markers.py "$work/no_markers.rpt" "$dir/group_${group}_routed.def.rpt" \
      "$dir/group_$group.nets" --release "$dir/violations_${group}_$attempt.txt" \
      > "$dir/violations_${group}_$attempt.log" 2>&1 || status=$?
    if [ $status != 2 ]; then
      echo "box $group: violations left that name no net outside the box's list (attempt $attempt)"
      cat "$dir/violations_${group}_$attempt.log"
      return 1
    fi
    echo "box $group: attempt $attempt left violations; $(wc -l < "$dir/violations_${group}_$attempt.txt") other nets join it"
    cat "$dir/violations_${group}_$attempt.txt" >> "$dir/group_$group.nets"
  done
  echo "box $group: violations left after three attempts"
  return 1
}

# The rule check in one box after and before; writes the status of
# scripts/new_markers.py to STATUS
check_box() {
  local dir=$1 group=$2 status=0
  env MLSD_MARK_STEP=after MLSD_MARK_DB="$output" MLSD_MARK_NETS="$dir/group_$group.nets" \
    MLSD_MARK_OUTPUT="$dir/markers_after_$group.rpt" openroad -no_init -threads 4 -exit flow/clock_markers.tcl \
    > "$dir/markers_after_$group.log" 2>&1 || { tail -20 "$dir/markers_after_$group.log"; return 1; }
  env MLSD_MARK_STEP=before MLSD_MARK_DB="$before" MLSD_MARK_BOX="$dir/markers_after_$group.box" \
    MLSD_MARK_OUTPUT="$dir/markers_before_$group.rpt" openroad -no_init -threads 4 -exit flow/clock_markers.tcl \
    > "$dir/markers_before_$group.log" 2>&1 || { tail -20 "$dir/markers_before_$group.log"; return 1; }
  python3 scripts/new_markers.py "$dir/markers_before_$group.rpt" "$dir/markers_after_$group.rpt" \
    "$dir/group_$group.nets" --release "$dir/release_$group.txt" > "$dir/new_markers_$group.log" 2>&1 || status=$?
  sed "s/^/box $group: /" "$dir/new_markers_$group.log"
  # Every net that a new marker names, listed or not
  { grep 'new marker:' "$dir/new_markers_$group.log" | grep -o 'net:[^ ]*' | sed 's/^net://' || true; } \
    | sort -u > "$dir/marked_$group.txt"
  echo "$status" > "$dir/status_$group"
}

# Run a function over the groups, JOBS at a time; fails if any call fails
over_groups() {
  local step=$1 dir=$2 count=$3 group pids=() failed=0
  for group in $(seq 1 "$count"); do
    "$step" "$dir" "$group" &
    pids+=($!)
    if [ ${#pids[@]} -ge "$jobs" ]; then
      wait "${pids[0]}" || failed=1
      pids=("${pids[@]:1}")
    fi
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  return $failed
}

last_pass=3
for pass in $(seq 1 $last_pass); do
  start=$(date +%s)
  dir=$work/pass_$pass
  mkdir -p "$dir"
  $python_session flow/box_route.py groups "$input" "$work/pass_nets" "$dir" > "$dir/groups.log" 2>&1 \
    || { tail -20 "$dir/groups.log"; exit 1; }
  grep '^box_route: ' "$dir/groups.log" | sed "s/^/pass $pass: /"
  count=$(ls "$dir"/group_*.nets | wc -l)
  over_groups route_box "$dir" "$count" || { echo "eco_box_route: a box failed to route in pass $pass"; exit 1; }
  pairs=()
  for group in $(seq 1 "$count"); do
    cat "$dir/group_$group.nets" >> "$work/routed.nets"
    pairs+=("$dir/group_$group.nets" "$dir/group_${group}_routed.def")
  done
  $python_session flow/box_route.py splice "$input" "$output" "${pairs[@]}" > "$dir/splice.log" 2>&1 \
    || { tail -20 "$dir/splice.log"; exit 1; }
  grep '^box_route: ' "$dir/splice.log"
  over_groups check_box "$dir" "$count" || { echo "eco_box_route: the rule check failed to run in pass $pass"; exit 1; }
  : > "$dir/next.nets"
  : > "$dir/same_net_markers.txt"
  pairs=0
  for group in $(seq 1 "$count"); do
    status=$(cat "$dir/status_$group")
    if [ "$status" = 0 ]; then
      continue
    fi
    if [ ! -s "$dir/marked_$group.txt" ]; then
      echo "eco_box_route: box $group of pass $pass: new markers that name no net (status $status)"
      exit 1
    fi
    cat "$dir/marked_$group.txt" >> "$dir/next.nets"
    pairs=$(( pairs + $(grep 'new marker:' "$dir/new_markers_$group.log" | grep -c 'net:.* net:' || true) ))
    grep 'new marker:' "$dir/new_markers_$group.log" | grep -v 'net:.* net:' >> "$dir/same_net_markers.txt" || true
  done
  echo "eco_box_route: pass $pass took $(( $(date +%s) - start )) s"
  if [ ! -s "$dir/next.nets" ]; then
    sort -u -o "$work/routed.nets" "$work/routed.nets"
    echo "eco_box_route: $(wc -l < "$work/routed.nets") nets routed in $pass passes, no new marker"
    exit 0
  fi
  # After the last pass, new markers that each name one net only, between
  # shapes of that net, are left for the sign-off's routing check and
  # listed: the database before the round holds markers of the same kinds
  # in the same boxes (Metal Spacing and end-of-line keep-out of one net on
  # M1 to M3), and that database passes the sign-off. A marker between two
  # nets after the last pass fails the route.
  if [ "$pass" = "$last_pass" ] && [ "$pairs" = 0 ]; then
    cp "$dir/same_net_markers.txt" "$work/same_net_markers.txt"
    sort -u -o "$work/routed.nets" "$work/routed.nets"
    echo "eco_box_route: $(wc -l < "$work/routed.nets") nets routed in $pass passes; $(wc -l < "$work/same_net_markers.txt") new markers of one net each are left, listed in $work/same_net_markers.txt:"
    cat "$work/same_net_markers.txt"
    exit 0
  fi
  sort -u "$dir/next.nets" > "$work/pass_nets"
  cat "$work/pass_nets" >> "$work/routed.nets"
  input=$work/pass_${pass}.odb
  cp "$output" "$input"
done
echo "eco_box_route: new router-rule markers between two nets remain after pass $last_pass"
exit 1
