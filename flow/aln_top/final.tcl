source flow/aln_top/setup.tcl

read_db $build/5_eco.odb
source flow/aln_top/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc
source flow/common/rc.tcl

# FINAL LAYOUT
save_stage 6_final
write_verilog -remove_cells {TAPCELL* FILLER*} $build/6_final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/6_final.spef
}

# REPORTS
report_stage 6_final
set reports $build/reports
report_clock_skew > $reports/6_final.skew.rpt
report_clock_latency > $reports/6_final.latency.rpt
foreach corner $::env(CORNERS) {
  set line "6_final: $corner corner"
  foreach {side name} {max setup min hold} {
    report_checks -path_delay $side -corner $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/6_final.$corner.$name.rpt
    append line [format ", %s slack %.1f ps" $name [worst_slack -$side -corner $corner]]
  }
  puts $line
}

# CLOCK ARRIVALS
# The registers' mean arrival, the port registers' largest distance from it
# and the largest clock slew at a register, at every corner. Macros are no
# registers of the tree.
proc arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
proc slew {pin corner} {
  with_output_to_variable text {report_slews -corner $corner -digits 3 $pin}
  regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall
  return [expr {max($rise, $fall)}]
}
set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  if {[get_property $pin is_port]} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $blocks} continue
  dict set port_registers [get_full_name $cell] 1
}
foreach corner $::env(CORNERS) {
  foreach clock {core_clk ring_clk} {
    set times {}
    set worst_slew 0.0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in $blocks} continue
      set time [arrival $pin $corner $clock]
      if {$time eq ""} continue
      dict set times [get_full_name $cell] $time
      set worst_slew [expr {max($worst_slew, [slew $pin $corner])}]
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set apart 0.0
    dict for {name time} $times {
      if {[dict exists $port_registers $name]} {
        set apart [expr {max($apart, abs($time - $mean))}]
      }
    }
    puts [format "6_final: %s %s, %d registers, mean arrival %.1f ps, from %.1f to %.1f ps, port registers within %.1f ps of the mean, clock slew up to %.1f ps" \
      $corner $clock [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $apart $worst_slew]
  }
}
