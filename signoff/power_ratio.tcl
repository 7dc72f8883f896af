# DESIGN
foreach lib [concat $::env(LIB_FILES_TYPICAL) $::env(MACRO_LIB_FILES_ALL)] {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)

# PARASITICS
# Pairs of an instance path ("." for the level itself) and its extraction.
foreach {path spef} $::env(POWER_PARASITICS) {
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
if {[llength $::env(POWER_PARASITICS)] > 0} {
  report_parasitic_annotation
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation
report_power -digits 5
