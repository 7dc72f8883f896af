# FAILURE
# A check that cannot run ends with exit status 2, and a miss with 1. The
# sourcing script names itself in $check.

cannot_run() {
  echo "$check: FAIL: $*"
  echo "${check^^} FAIL"
  exit 2
}

need_variable() {
  for name; do
    [ -n "${!name:-}" ] || cannot_run "$name is not set; run the check through make"
  done
}

need_file() {
  for file; do
    [ -s "$file" ] || cannot_run "missing or empty $file"
  done
}

# CELL MODELS
# Models without delays come from the slow Liberty files. The clock gate has none
# there, so the project's own model is added.
cell_models() {
  models_file=$1
  need_variable CHECK_CELL_MODELS
  rm -f "$models_file"
  eval "$CHECK_CELL_MODELS" > "$models_file.log" 2>&1 || cannot_run "cell models failed, see $models_file.log"
  need_file "$models_file" signoff/clock_gate_model.v
}

# SNAPSHOT
# The flow may rewrite a netlist while a check runs, so every step of a check
# reads a copy taken at its start. Sets $copy.
snapshot() {
  copy=$2/$(basename "$(dirname "$1")")_$(basename "$1")
  cp "$1" "$copy" || cannot_run "cannot copy $1"
  if [[ $1 == *.v ]]; then
    tail -5 "$copy" | grep -q endmodule || cannot_run "$1 ends without endmodule"
  fi
}

# STITCHED NETLIST
# The newest of the level's final netlist and its placed or clock-tree database.
# A database is written out as Verilog first. Sets $netlist and $netlist_source.
stitched_netlist() {
  build=$1
  out=$2
  newest=$(ls -t "$build/6_final.v" "$build/4_cts.odb" "$build/3_place.odb" 2>/dev/null | head -1)
  [ -n "$newest" ] || cannot_run "no final netlist or placed database in $build"
  netlist_source=$newest
  if [[ $newest == *.v ]]; then
    netlist=$newest
    return
  fi
  need_variable CHECK_LAYOUT
  rm -f "$out"
  export NETLIST_DB=$newest NETLIST_FILE=$out NETLIST_DROP_PORTS=''
  eval "$CHECK_LAYOUT flow/common/netlist.tcl" > "$out.log" 2>&1 \
    || cannot_run "writing the netlist of $newest failed, see $out.log"
  need_file "$out"
  netlist=$out
}

# SIGN-OFF NETLIST
# The final netlist with its parasitics where the flow has written both, else the
# synthesized one. Sets $netlist and $parasitics.
signoff_netlist() {
  build=$1
  top=$2
  parasitics=''
  if [ -s "$build/6_final.v" ] && [ -s "$build/6_final.spef" ]; then
    netlist=$build/6_final.v
    parasitics=$build/6_final.spef
  else
    netlist=$build/synth/$top.v
  fi
  need_file "$netlist"
}
