#!/bin/bash
set -u -o pipefail

could_not_run() {
  echo "FAIL clock_report: could not run: $*"
  exit 2
}

[ $# -eq 6 ] || could_not_run "usage: clock_report.sh TILE_DB TILE_PARASITICS TOP_DB TOP_PARASITICS TILE_VIEWS OUT"
[ -n "${TIMER_COMMAND:-}" ] || could_not_run "TIMER_COMMAND is not set"
[ -n "${MACRO_LIB_FILES_ALL:-}" ] || could_not_run "MACRO_LIB_FILES_ALL is not set"
for file in "$1" "$3" "$5/aln_tile_slow.lib" "$5/aln_tile_fast.lib"; do
  [ -r "$file" ] || could_not_run "no $file"
done
# A database from before routing takes estimate as its parasitics.
for file in "$2" "$4"; do
  [ "$file" = estimate ] || [ -r "$file" ] || could_not_run "no parasitics $file"
done
out=$6
mkdir -p "$out" || could_not_run "no folder $out"

# SESSIONS
# One for each level and corner. The top reads the tile's timing view of the
# same corner.
: > "$out/clock_report.txt"
for run in "aln_tile SS $1 $2" "aln_tile FF $1 $2" "aln_top SS $3 $4" "aln_top FF $3 $4"; do
  read -r level corner database parasitics <<< "$run"
  macros=""
  if [ "$level" = aln_top ]; then
    view=$([ "$corner" = SS ] && echo slow || echo fast)
    macros="$MACRO_LIB_FILES_ALL $5/aln_tile_$view.lib"
  fi
  log=$out/$level.$corner.log
  CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_DATABASE=$database CLOCK_PARASITICS=$parasitics \
    CLOCK_MACRO_LIBS=$macros timeout 600 $TIMER_COMMAND signoff/clock_report.tcl > "$log" 2>&1 ||
    { tail -3 "$log"; could_not_run "$level $corner (see $log)"; }
  grep -q "^clock_report $level $corner core_clk:" "$log" || could_not_run "$level $corner gave no latencies (see $log)"
  grep "^clock_report" "$log" | tee -a "$out/clock_report.txt"
done

# VERDICT
# Every port register must lie within 30 ps of its level's mean arrival. The
# tiles' registers stand at their clock pin's latency plus the tile's own mean.
awk '
  /^clock_report [a-z_]+ [A-Z]+ [a-z_]+:/ {
    if (!match($0, /mean [-0-9.]+ ps, skew [-0-9.]+ ps, [0-9]+ port registers from [-+0-9.]+ to [-+0-9.]+ ps/)) {
      print "unparsed: " $0; next
    }
    split(substr($0, RSTART, RLENGTH), word, " ")
    mean[$2 " " $3 " " $4] = word[2]
    if (-word[11] > 30 || word[13] > 30) print "miss: " $2 " " $3 " " substr($4, 1, length($4) - 1) " port registers " word[11] " to " word[13] " ps"
    seen++
  }
  / core_clk tiles, / { tiles[$3] = $0 }
  END {
    if (seen != 6) { print "unparsed: " seen " latency lines of 6"; exit }
    for (corner in tiles) {
      line = tiles[corner]; low = 1e9; high = -1e9
      while (match(line, /\([-+0-9.]+\)/)) {
        offset = substr(line, RSTART + 1, RLENGTH - 2) + mean["aln_tile " corner " core_clk:"]
        low = offset < low ? offset : low; high = offset > high ? offset : high
        line = substr(line, RSTART + RLENGTH)
      }
      printf "clock_report aln_top %s tile registers: %+.1f to %+.1f ps from the top'"'"'s mean (clock pin and the tile'"'"'s own mean)\n",
        corner, low, high
    }
  }' "$out/clock_report.txt" > "$out/verdict.txt"
grep -q "^unparsed" "$out/verdict.txt" && could_not_run "$(grep -m1 "^unparsed" "$out/verdict.txt")"
grep "^clock_report" "$out/verdict.txt"
if grep -q "^miss" "$out/verdict.txt"; then
  echo "FAIL clock_report: $(grep "^miss" "$out/verdict.txt" | sed 's/^miss: //' | paste -sd, | sed 's/,/, /g')"
  exit 1
fi
echo "clock_report: PASS"
