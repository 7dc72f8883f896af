#!/bin/bash
set -u -o pipefail

could_not_run() {
  echo "FAIL shares: could not run: $*"
  exit 2
}

[ $# -eq 5 ] || could_not_run "usage: shares.sh TILE_FLOORPLAN TILE_LAYOUT TOP_FLOORPLAN TOP_LAYOUT OUT"
[ -n "${TIMER_COMMAND:-}" ] || could_not_run "TIMER_COMMAND is not set"
for database in "$1" "$2" "$3" "$4"; do
  [ -r "$database" ] || could_not_run "no database $database"
done
out=$5
mkdir -p "$out" || could_not_run "no folder $out"

# COUNTS
# One session for each database.
counts=()
for run in "tile $1" "tile $2" "top $3" "top $4"; do
  read -r level database <<< "$run"
  log=$out/$level.$(basename "$database" .odb).log
  SHARES_LEVEL=$level SHARES_DATABASE=$database timeout 600 $TIMER_COMMAND signoff/shares.tcl > "$log" 2>&1 ||
    { tail -3 "$log"; could_not_run "$database (see $log)"; }
  line=$(grep "^shares $level " "$log") || could_not_run "$database gave no counts (see $log)"
  echo "$line"
  counts+=("$line")
done

# SHARES
# The tile counts eight times over the design. A tile whose clock pin is gated
# at the top has all its registers behind a gate.
printf '%s\n' "${counts[@]}" | awk '
  function number(text) { gsub(/[^0-9.]/, "", text); return text + 0 }
  {
    if (NF != 39) { print "unparsed: " $0; bad = 1; next }
    role = $2 (NR % 2 ? " floorplan" : " layout")
    registers[role] = number($4); gated[role] = number($6)
    cells[role] = number($11); slvt[role] = number($13)
    tiles[role] = number($15); gated_tiles[role] = number($17)
    area[role] = number($24) + number($27) + number($30); l[role] = number($33)
  }
  END {
    if (bad || NR != 4) exit 2
    t = "tile layout"; p = "top layout"
    all_registers = registers[p] + tiles[p] * registers[t]
    all_gated = gated[p] + gated_tiles[p] * registers[t] + (tiles[p] - gated_tiles[p]) * gated[t]
    gating = 100 * all_gated / all_registers
    all_slvt = 100 * (slvt[p] + tiles[p] * slvt[t]) / (cells[p] + tiles[p] * cells[t])
    printf "shares gating: %.1f%% of %d registers behind a clock gate (tile %.1f%% of %d, top %.1f%% of %d), target at least 90%%\n",
      gating, all_registers, 100 * gated[t] / registers[t], registers[t], 100 * gated[p] / registers[p], registers[p]
    printf "shares SLVT: %.1f%% of %d cells (tile %.1f%%, top %.1f%%), target at most 28%%\n",
      all_slvt, cells[p] + tiles[p] * cells[t], 100 * slvt[t] / cells[t], 100 * slvt[p] / cells[p]
    tile_start = 100 * area["tile floorplan"] / l["tile floorplan"]
    top_start = 100 * area["top floorplan"] / l["top floorplan"]
    printf "shares utilization entering placement: tile %.1f%% (target 58%%), top %.1f%% (target 54%%)\n", tile_start, top_start
    printf "shares utilization final: tile %.1f%%, top %.1f%%\n", 100 * area[t] / l[t], 100 * area[p] / l[p]
    if (gating < 90) print "miss: gating " sprintf("%.1f%%", gating)
    if (all_slvt > 28) print "miss: SLVT " sprintf("%.1f%%", all_slvt)
    if (tile_start < 57 || tile_start > 59) print "miss: tile utilization " sprintf("%.1f%%", tile_start)
    if (top_start < 53 || top_start > 55) print "miss: top utilization " sprintf("%.1f%%", top_start)
  }' > "$out/shares.txt"
status=$?
grep "^unparsed" "$out/shares.txt" && could_not_run "unparsed counts"
[ $status -eq 0 ] || could_not_run "the counts gave no shares"
grep "^shares" "$out/shares.txt"

# VERDICT
# Utilization must lie within one point of its target, because the core snaps
# to whole rows and sites.
if grep -q "^miss" "$out/shares.txt"; then
  echo "FAIL shares: $(grep "^miss" "$out/shares.txt" | sed 's/^miss: //' | paste -sd, | sed 's/,/, /g')"
  exit 1
fi
echo "shares: PASS"
