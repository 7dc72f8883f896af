#!/bin/bash
set -uo pipefail
check=gate_check
source signoff/gate_level.sh

work=${1:?usage: signoff/gate_check.sh WORK_FOLDER}
mkdir -p "$work" || cannot_run "cannot make $work"
need_variable CHECK_SIM

# Runs with resets in mid-traffic, ring resets and loads, and three without a
# second core reset, where the SRAM accesses per clip are counted.
tests="workload core_reset ring_reset reset_ahead config_change realign"

# SOURCES
# CHECK_SOURCE names the root of the design description and the bench, the
# project's own by default and the patched copy for an ECO.
source_root=${CHECK_SOURCE:-.}
need_file "$source_root/design.json" "$source_root/tb/aln_tb.sv" "$source_root/tb/aln_bench_common.svh" \
  "$source_root/tb/aln_gate_check.sv"
rtl_files=$(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source_root/design.json") \
  || cannot_run "$source_root/design.json gives no RTL files"
printf '%s\n' "+incdir+$source_root/tb" $rtl_files signoff/clock_gate_model.v "$source_root"/tb/models/*.sv \
  "$source_root/tb/aln_tb.sv" "$source_root/tb/aln_gate_check.sv" > "$work/rtl.f"

# RUNS
failed=0
for test in $tests; do
  log=$work/$test.log
  start=$SECONDS
  timeout 1800 bash -c "$CHECK_SIM -f $work/rtl.f --top aln_tb +test=$test" > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  [ $status -eq 124 ] && cannot_run "$test timed out, see $log"
  pattern="^GATE_CHECK $test: ([0-9]+) gates, ([0-9]+) SRAM macros, ([0-9]+) core cycles, ([0-9]+) ring edges, ([0-9]+) read-register openings, ([0-9]+) pending openings, ([0-9]+) errors$"
  summary=$(grep -E "$pattern" "$log" | tail -1)
  [[ $summary =~ $pattern ]] || cannot_run "$test ended with status $status and no summary, see $log"
  gates=${BASH_REMATCH[1]} macros=${BASH_REMATCH[2]} cycles=${BASH_REMATCH[3]} ring=${BASH_REMATCH[4]}
  reads=${BASH_REMATCH[5]} pending=${BASH_REMATCH[6]} errors=${BASH_REMATCH[7]}

  verdict=PASS
  if [ "$errors" -gt 0 ] || grep -q '^GATE_CHECK FAIL' "$log"; then
    verdict=FAIL
    grep '^GATE_CHECK FAIL' "$log" | head -3 | sed "s/^/gate_check: /"
  fi
  if ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log" || [ $status -ne 0 ]; then
    verdict=FAIL
    grep -m1 '^BENCH FAIL' "$log" | sed "s/^/gate_check: $test: /"
  fi
  if [ "$gates" -ne 1157 ] || [ "$macros" -ne 9 ] || [ "$cycles" -eq 0 ] || [ "$ring" -eq 0 ] || [ "$reads" -eq 0 ]; then
    verdict=FAIL
    echo "gate_check: $test: watched $gates gates and $macros SRAM macros, not 1157 and 9, or judged nothing"
  fi
  grep -E "^GATE_CHECK $test: [a-z ]+ [0-9]+, (expected|at most) " "$log" | sed 's/^GATE_CHECK /gate_check: /'
  [ $verdict = FAIL ] && failed=$((failed + 1))
  echo "gate_check: $test: $gates gates over $cycles core cycles and $ring ring edges, $reads read-register and $pending pending-configuration openings, $errors errors, $seconds s, $verdict"
done

echo "gate_check_runs_failed $failed"
[ $failed -eq 0 ] && echo "GATE_CHECK PASS" && exit 0
echo "GATE_CHECK FAIL"
exit 1
