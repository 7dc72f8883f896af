#!/bin/bash
set -uo pipefail
check=power_ratio
source signoff/gate_level.sh

work=${1:?usage: signoff/power_ratio.sh WORK_FOLDER}
mkdir -p "$work" || cannot_run "cannot make $work"
work=$(realpath "$work")
need_variable CHECK_SIM_NETLIST CHECK_SIM_ACTIVITY CHECK_SIM_NETLIST_RANDOM CHECK_SIM_ACTIVITY_RANDOM CHECK_LAYOUT \
  TILE_BUILD TOP_BUILD LIB_FILES_TYPICAL MACRO_LIB_FILES_ALL

# TESTBENCH SOURCES
# CHECK_SOURCE names the root of the testbench, SRAM models and package, the
# project's own by default and the patched copy for an ECO. The runs start from
# the project's root, where every testbench finds its cases.
sources=$(realpath "${CHECK_SOURCE:-.}") || cannot_run "no folder ${CHECK_SOURCE:-.}"
models=("$sources"/tb/models/*.sv)
need_file "$sources/tb/aln_tb.sv" "$sources/tb/aln_bench_common.svh" "$sources/rtl/aln_pkg.sv" "${models[@]}" \
  tests/cases/workload/plan.hex signoff/reset_hold_tb.sv
echo "power_ratio: testbench, SRAM models and package from $sources"

# NETLISTS
cell_models "$work/cells.v"
signoff_netlist "$TILE_BUILD" aln_tile
echo "power_ratio: aln_tile $netlist, parasitics ${parasitics:-none}"
snapshot "$netlist" "$work"
tile_netlist=$copy
tile_parasitics=''
[ -n "$parasitics" ] && snapshot "$parasitics" "$work" && tile_parasitics=$copy

signoff_netlist "$TOP_BUILD" aln_top
echo "power_ratio: aln_top $netlist, parasitics ${parasitics:-none}"
snapshot "$netlist" "$work"
top_netlist=$copy
top_parasitics=''
[ -n "$parasitics" ] && snapshot "$parasitics" "$work" && top_parasitics=$copy
printf '%s\n' "+incdir+$sources/tb" "$work/cells.v" "$PWD/signoff/clock_gate_model.v" "${models[@]}" \
  "$tile_netlist" "$top_netlist" "$sources/rtl/aln_pkg.sv" > "$work/common.f"
{ cat "$work/common.f"; echo "$sources/tb/aln_tb.sv"; } > "$work/files.f"
{ cat "$work/common.f"; echo "$PWD/signoff/reset_hold_tb.sv"; } > "$work/reset_hold.f"

top_pairs=''
if [ -n "$tile_parasitics" ]; then
  for tile in 0 1 2 3 4 5 6 7; do
    top_pairs="$top_pairs u_tile$tile $tile_parasitics"
  done
fi
[ -n "$top_parasitics" ] && top_pairs="$top_pairs . $top_parasitics"
tile_pairs=''
[ -n "$tile_parasitics" ] && tile_pairs=". $tile_parasitics"

# power LOG TOP NETLISTS SDC PARASITICS SCOPE ACTIVITY
power() {
  export POWER_TOP=$2 POWER_NETLISTS=$3 POWER_SDC=$4 POWER_PARASITICS=$5 POWER_SCOPE=$6 POWER_ACTIVITY=$7
  eval "$CHECK_LAYOUT signoff/power_ratio.tcl" > "$1" 2>&1 || cannot_run "power analysis failed, see $1"
}

# CLOCK
# A speed grade names its constraints with a suffix (_1200) and runs the bench
# at its own period.
suffix=${CONSTRAINTS_SUFFIX:-}
period_ps=${POWER_PERIOD_PS:-943}
[[ $period_ps =~ ^[0-9]+$ ]] || cannot_run "POWER_PERIOD_PS is $period_ps"
period_ns=$(awk -v ps="$period_ps" 'BEGIN { printf "%.3f", ps / 1000 }')
need_file "constraints/aln_top$suffix.func.sdc" "constraints/aln_tile$suffix.func.sdc"
echo "power_ratio: $period_ps ps, constraints/aln_top$suffix.func.sdc"

# RUNS
# Each run passes on the netlists first and prints its steady-state window, whose
# activity a second run of the same seed then records. The held reset is a
# testbench of this check's own, with its window inside a long core reset.
run_arguments=()
for test in workload idle partial_load reset_hold; do
  bench=aln_tb
  files=$work/files.f
  if [ $test = reset_hold ]; then
    bench=reset_hold_tb
    files=$work/reset_hold.f
  fi
  export dut_scope=$bench.dut
  log=$work/$test.log
  start=$SECONDS
  timeout 3600 bash -c "$CHECK_SIM_NETLIST -f $files --top $bench +test=$test +period_ns=$period_ns" > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log" \
    || cannot_run "$test does not pass on the netlists (status $status), see $log"
  from_ns=$(sed -nE 's/^FIGURE power_from_ns ([0-9]+)$/\1/p' "$log")
  to_ns=$(sed -nE 's/^FIGURE power_to_ns ([0-9]+)$/\1/p' "$log")
  [[ $from_ns =~ ^[0-9]+$ && $to_ns =~ ^[0-9]+$ && $to_ns -gt $from_ns ]] \
    || cannot_run "$test prints no power window, see $log"

  # The run ends at the window's end, so the simulator's status is not read.
  export activity_file=$work/$test.saif from_ps=$((from_ns * 1000)) to_ps=$((to_ns * 1000))
  rm -f "$activity_file"
  timeout 3600 bash -c "$CHECK_SIM_ACTIVITY -f $files --top $bench +test=$test +period_ns=$period_ns" > "$work/$test.activity.log" 2>&1
  [ $? -eq 124 ] && cannot_run "the activity run of $test timed out"
  grep -qiE 'error|fatal|BENCH FAIL' "$work/$test.activity.log" \
    && cannot_run "the activity run of $test failed, see $work/$test.activity.log"
  need_file "$activity_file"

  power "$work/$test.power.log" aln_top "$tile_netlist $top_netlist" constraints/aln_top$suffix.func.sdc "$top_pairs" \
    $bench/dut "$activity_file"

  # The same window with every unknown net toggling once a core cycle, as a
  # bound on what four-state activity leaves out.
  python3 signoff/power_ratio.py --bound "$activity_file" "$work/$test.bound.saif" "$period_ps" \
    || cannot_run "no bound activity for $test"
  power "$work/$test.bound.power.log" aln_top "$tile_netlist $top_netlist" constraints/aln_top$suffix.func.sdc "$top_pairs" \
    $bench/dut "$work/$test.bound.saif"

  # The same test from a random two-state start, in which the nets that four
  # states leave unknown take values. It must pass and give the same window.
  log=$work/$test.random.log
  timeout 3600 bash -c "$CHECK_SIM_NETLIST_RANDOM -f $files --top $bench +test=$test +period_ns=$period_ns" > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log" \
    || cannot_run "$test does not pass on the netlists from a random start (status $status), see $log"
  grep -q "^FIGURE power_from_ns $from_ns$" "$log" && grep -q "^FIGURE power_to_ns $to_ns$" "$log" \
    || cannot_run "$test gives another power window from a random start, see $log"
  export activity_file=$work/$test.random.saif
  rm -f "$activity_file"
  timeout 3600 bash -c "$CHECK_SIM_ACTIVITY_RANDOM -f $files --top $bench +test=$test +period_ns=$period_ns" \
    > "$work/$test.random.activity.log" 2>&1
  [ $? -eq 124 ] && cannot_run "the random-start activity run of $test timed out"
  grep -qiE 'error|fatal|BENCH FAIL' "$work/$test.random.activity.log" \
    && cannot_run "the random-start activity run of $test failed, see $work/$test.random.activity.log"
  need_file "$activity_file"
  power "$work/$test.random.power.log" aln_top "$tile_netlist $top_netlist" constraints/aln_top$suffix.func.sdc "$top_pairs" \
    $bench/dut "$activity_file"

  run_arguments+=(--run "$test" $((to_ps - from_ps)) "$work/$test.saif" "$work/$test.power.log" \
    "$work/$test.bound.power.log" "$activity_file" "$work/$test.random.power.log")
  echo "power_ratio: $test window $from_ns to $to_ns ns, $((SECONDS - start)) s"
done

# The first tile alone, as the tile's own sign-off sees it.
power "$work/tile.power.log" aln_tile "$tile_netlist" constraints/aln_tile$suffix.func.sdc "$tile_pairs" \
  aln_tb/dut/u_tile0 "$work/workload.saif"

# The first tile in the held reset, from the random start, shows its gates.
power "$work/reset_hold.tile.power.log" aln_tile "$tile_netlist" constraints/aln_tile$suffix.func.sdc "$tile_pairs" \
  reset_hold_tb/dut/u_tile0 "$work/reset_hold.random.saif"

# Release 1.0 records the held-reset ratio only, and POWER_RESET_HOLD_MAX_PCT
# makes it a limit.
limit=()
[ -n "${POWER_RESET_HOLD_MAX_PCT:-}" ] && limit=(--reset-hold-max-pct "$POWER_RESET_HOLD_MAX_PCT")
python3 signoff/power_ratio.py "${run_arguments[@]}" --tile "$work/tile.power.log" \
  --tile-reset-hold "$work/reset_hold.tile.power.log" \
  --accesses "$work/reset_hold.log" "$work/reset_hold.random.log" "${limit[@]}"
