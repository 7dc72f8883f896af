#!/bin/bash
set -uo pipefail
check=scan_shift
source signoff/gate_level.sh

work=${1:?usage: signoff/scan_shift.sh WORK_FOLDER}
mkdir -p "$work" || cannot_run "cannot make $work"
need_variable CHECK_SIM_NETLIST TILE_BUILD TOP_BUILD

# NETLISTS
# Either level's netlist can be replaced, for instance by a copy with a cut chain.
cell_models "$work/cells.v"
stitched_netlist "$TILE_BUILD" "$work/aln_tile.v"
tile_netlist=${SCAN_TILE_NETLIST:-$netlist}
[ -n "${SCAN_TILE_NETLIST:-}" ] && netlist_source=$SCAN_TILE_NETLIST
echo "scan_shift: aln_tile netlist $netlist_source"
stitched_netlist "$TOP_BUILD" "$work/aln_top.v"
top_netlist=${SCAN_TOP_NETLIST:-$netlist}
[ -n "${SCAN_TOP_NETLIST:-}" ] && netlist_source=$SCAN_TOP_NETLIST
echo "scan_shift: aln_top netlist $netlist_source"
need_file "$tile_netlist" "$top_netlist"
snapshot "$tile_netlist" "$work"
tile_netlist=$copy
snapshot "$top_netlist" "$work"
top_netlist=$copy

# SHIFT
# No chain can be longer than its level's scan flops, so the run lasts that long
# and a margin of 256 bits.
tile_flops=$(grep -cE '^\s*SDFH\w*\s' "$tile_netlist")
top_flops=$(grep -cE '^\s*SDFH\w*\s' "$top_netlist")
cycles=$(( (tile_flops > top_flops ? tile_flops : top_flops) + 256 ))
printf '%s\n' "$work/cells.v" signoff/clock_gate_model.v tb/models/*.sv "$tile_netlist" "$top_netlist" \
  rtl/aln_pkg.sv signoff/scan_shift_tb.sv > "$work/files.f"
log=$work/shift.log
start=$SECONDS
timeout 1800 bash -c "$CHECK_SIM_NETLIST -f $work/files.f --top scan_shift_tb +cycles=$cycles" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && cannot_run "the shift run timed out, see $log"
[ $status -eq 0 ] || cannot_run "the shift run ended with status $status, see $log"
echo "scan_shift: $cycles shift cycles at 10 ns in $((SECONDS - start)) s"

python3 signoff/scan_shift.py --log "$log" --tile-netlist "$tile_netlist" --top-netlist "$top_netlist"
