#!/bin/bash
set -u -o pipefail

could_not_run() {
  echo "FAIL flat_timing: could not run: $*"
  exit 2
}

[ $# -eq 3 ] || could_not_run "usage: flat_timing.sh TOP_RUN TILE_RUN OUT"
export FLAT_TOP_RUN=$1 FLAT_TILE_RUN=$2 FLAT_OUT=$3
[ -n "${TIMER_COMMAND:-}" ] || could_not_run "TIMER_COMMAND is not set"
for run in "$FLAT_TOP_RUN" "$FLAT_TILE_RUN"; do
  [ -r "$run/layout/final.v" ] || could_not_run "no netlist $run/layout/final.v"
  for corner in SS FF; do
    [ -r "$run/parasitics/$corner.spef" ] || could_not_run "no parasitics $run/parasitics/$corner.spef"
  done
done
mkdir -p "$FLAT_OUT" || could_not_run "no folder $FLAT_OUT"

# SESSIONS
# One session for each mode and corner, as sign-off times them.
lines=()
for mode in func shift; do
  for corner in SS FF; do
    log=$FLAT_OUT/$mode.$corner.log
    start=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner timeout 1200 $TIMER_COMMAND signoff/flat_timing.tcl > "$log" 2>&1
    status=$?
    [ $status -eq 0 ] || { tail -5 "$log"; could_not_run "$mode $corner ended with $status (see $log)"; }
    [ "$(grep -c "^flat_timing $mode $corner" "$log")" -eq 4 ] || could_not_run "$mode $corner printed no result (see $log)"
    grep "^flat_timing $mode $corner" "$log"
    echo "flat_timing $mode $corner: $((SECONDS - start)) s"
    lines+=("$(grep "^flat_timing $mode $corner: setup" "$log")")
  done
done

# VERDICT
# Every slack must be met and every driver annotated.
misses=$(printf '%s\n' "${lines[@]}" | awk '
  {
    if (!match($0, /setup WNS [-0-9.]+ ps TNS [-0-9.]+ ps, hold WNS [-0-9.]+ ps TNS [-0-9.]+ ps, [0-9]+ drivers/)) {
      print "unparsed: " $0
      next
    }
    split(substr($0, RSTART, RLENGTH), word, " ")
    run = $2 " " substr($3, 1, length($3) - 1)
    if (word[3] < 0) print run " setup " word[3] " ps"
    if (word[10] < 0) print run " hold " word[10] " ps"
    if (word[15] > 0) print run " " word[15] " drivers unannotated"
  }')
if grep -q "^unparsed" <<< "$misses"; then
  could_not_run "$(grep -m1 "^unparsed" <<< "$misses")"
fi
if [ -n "$misses" ]; then
  echo "FAIL flat_timing: $(paste -sd, <<< "$misses" | sed 's/,/, /g')"
  exit 1
fi
echo "flat_timing: PASS"
