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
# A driver without parasitics counts only where its net has a load: extraction
# leaves out an output that the layout left unconnected, such as a full adder's
# carry that the repair no longer uses.
if {[llength $::env(POWER_PARASITICS)] > 0} {
  report_parasitic_annotation
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare 0
  foreach name [lrange [split $annotation \n] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr bare
    }
  }
  puts "Found $bare unannotated drivers with a load."
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation
report_power -digits 5
