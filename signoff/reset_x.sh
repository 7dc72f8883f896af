#!/bin/bash
set -uo pipefail
check=reset_x
source signoff/gate_level.sh

work=${1:?usage: signoff/reset_x.sh WORK_FOLDER}
mkdir -p "$work" || cannot_run "cannot make $work"
need_variable CHECK_SIM CHECK_SIM_NETLIST TILE_BUILD TOP_BUILD

# Every run resets both domains from an unknown start, and the last two then reset
# one domain alone in mid-traffic.
tests="workload core_reset ring_reset"

# SOURCES
# CHECK_SOURCE names the root of the design description and the bench, the
# project's own by default and the patched copy for an ECO. RESET_X_RTL names a
# folder whose files replace the RTL files of the same name.
source_root=${CHECK_SOURCE:-.}
need_file "$source_root/design.json" "$source_root/tb/aln_tb.sv" "$source_root/tb/aln_bench_common.svh" \
  "$source_root/rtl/aln_pkg.sv"
rtl_files=$(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source_root/design.json") \
  || cannot_run "$source_root/design.json gives no RTL files"
: > "$work/rtl.f"
for file in $rtl_files; do
  replacement=${RESET_X_RTL:-/nonexistent}/$(basename "$file")
  [ -s "$replacement" ] && file=$replacement && echo "reset_x: RTL $file in place of the project's"
  echo "$file" >> "$work/rtl.f"
done
printf '%s\n' "+incdir+$source_root/tb" signoff/clock_gate_model.v "$source_root"/tb/models/*.sv \
  "$source_root/tb/aln_tb.sv" signoff/reset_x_tb.sv >> "$work/rtl.f"

# The synthesized netlists, whose scan outputs are still tied low, or with
# RESET_X_NETLIST=final the final netlists of the layouts.
cell_models "$work/cells.v"
# The final netlists' scan outputs come off the stitched chains, whose tile ends
# are datapath flops without a reset; func leaves scan_out unspecified, so there
# its unknown edges are counted and reported, not judged.
netlist_options=''
case ${RESET_X_NETLIST:-synth} in
  synth)
    tile_source=$TILE_BUILD/synth/aln_tile.v
    top_source=$TOP_BUILD/synth/aln_top.v ;;
  final)
    tile_source=$TILE_BUILD/6_final.v
    top_source=$TOP_BUILD/6_final.v
    netlist_options=+scan_out_unspecified ;;
  *)
    cannot_run "RESET_X_NETLIST is ${RESET_X_NETLIST}, not synth or final" ;;
esac
need_file "$tile_source" "$top_source"
echo "reset_x: netlists $tile_source and $top_source"
snapshot "$tile_source" "$work"
tile_netlist=$copy
snapshot "$top_source" "$work"
top_netlist=$copy
printf '%s\n' "+incdir+$source_root/tb" "$work/cells.v" signoff/clock_gate_model.v "$source_root"/tb/models/*.sv \
  "$tile_netlist" "$top_netlist" "$source_root/rtl/aln_pkg.sv" "$source_root/tb/aln_tb.sv" signoff/reset_x_tb.sv \
  > "$work/netlist.f"

# RUNS
failed=0
for source in rtl netlist; do
  simulator=$CHECK_SIM
  options=''
  [ $source = netlist ] && simulator=$CHECK_SIM_NETLIST && options=$netlist_options
  for test in $tests; do
    log=$work/$source-$test.log
    start=$SECONDS
    timeout 1800 bash -c "$simulator -f $work/$source.f --top reset_x_tb +test=$test $options" > "$log" 2>&1
    status=$?
    seconds=$((SECONDS - start))
    [ $status -eq 124 ] && cannot_run "$source $test timed out, see $log"
    summary=$(grep -E '^RESET_X [0-9]+ core edges, [0-9]+ ring edges, [0-9]+ edges with res_valid, [0-9]+ faults$' \
      "$log" | tail -1)
    [ -n "$summary" ] || cannot_run "$source $test ended with status $status and no summary, see $log"
    read -r _ core _ _ ring _ _ results _ _ _ faults _ <<< "$summary"

    verdict=PASS
    if [ "$faults" -gt 0 ] || grep -q '^RESET_X FAIL' "$log"; then
      verdict=FAIL
      grep '^RESET_X FAIL' "$log" | head -3 | sed "s/^/reset_x: $source $test: /"
    fi
    if ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log" || [ $status -ne 0 ]; then
      verdict=FAIL
      grep -m1 '^BENCH FAIL' "$log" | sed "s/^/reset_x: $source $test: /"
    fi
    if [ "$core" -eq 0 ] || [ "$ring" -eq 0 ] || [ "$results" -eq 0 ]; then
      verdict=FAIL
      echo "reset_x: $source $test: nothing was checked in one domain, or no result was offered"
    fi
    if [ -n "$options" ]; then
      unknown_scan=$(sed -nE 's/^RESET_X scan_out unknown on ([0-9]+) core edges, not judged$/\1/p' "$log" | tail -1)
      [ -n "$unknown_scan" ] || cannot_run "$source $test gives no count of scan_out's unknown edges, see $log"
      echo "reset_x: $source $test: scan_out unknown on $unknown_scan core edges, not judged"
    fi
    [ $verdict = FAIL ] && failed=$((failed + 1))
    echo "reset_x: $source $test: $core core and $ring ring edges checked, res_valid high on $results, $faults unknown, $seconds s, $verdict"
  done
done

echo "reset_x_runs_failed $failed"
[ $failed -eq 0 ] && echo "RESET_X PASS" && exit 0
echo "RESET_X FAIL"
exit 1
