# STAGE DATABASES
# Every stage leaves a database for the next one and a DEF for sign-off and pictures.
proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# STAGE REPORTS
proc report_stage {name} {
  set reports $::build/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt
  report_design_area > $reports/$name.area.rpt

  set core [[ord::get_db_block] getCoreArea]
  set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_um2 0.0
  set count 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set cell_um2 [expr {$cell_um2 + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr count
    if {[string match *_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  set summary [format "%s: setup slack %.1f ps, tns %.0f ps, hold slack %.1f ps, %d cells, %.0f um2 of cells, utilization %.1f%%, SLVT %.1f%%" \
    $name $setup $tns $hold $count $cell_um2 [expr {100.0 * $cell_um2 / $core_um2}] [expr {100.0 * $slvt / max(1, $count)}]]
  puts $summary
  set file [open $reports/$name.summary w]
  puts $file $summary
  close $file
}

# STAGE CHECKS
# The Makefile fails a placed stage on the warnings that check_setup and the
# constraint reader print (unconstrained endpoints, objects that a constraint
# did not find). This procedure stops the stage itself on a macro outside the
# core or over another macro, and on a supply pin that is on no net.
proc check_stage {} {
  check_setup -verbose -unconstrained_endpoints

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        error "check_stage: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "check_stage: macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "check_stage: macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }

  check_power_grid -net VDD
  check_power_grid -net VSS
}
