source flow/aln_tile/setup.tcl

read_db $build/5_eco.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc
source flow/common/rc.tcl

# FINAL LAYOUT
save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER*} $build/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

# REPORTS
report_stage 6_final
set reports $build/reports
foreach corner $::env(CORNERS) {
  set line "6_final: $corner corner"
  foreach {side name} {max setup min hold} {
    report_checks -path_delay $side -corner $corner -group_path_count 10 -format full_clock_expanded \
      -digits 1 > $reports/6_final.$corner.$name.rpt
    with_output_to_variable text {report_checks -path_delay $side -corner $corner -format slack_only}
    regexp {core_clk\s+(\S+)} $text -> slack
    append line ", $name slack $slack ps"
  }
  puts $line
}
