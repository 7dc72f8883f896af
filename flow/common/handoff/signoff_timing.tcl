# HAND-OFF VIEWS IN THE TIMER
# The netlist, parasitics and constraints of the hand-off, one corner and mode.
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)
puts "signoff_timing: constraints"
read_sdc $::env(HANDOFF_SDC)
puts "signoff_timing: constraints read"

# ANNOTATION
# Drivers without parasitics count where their net has another pin and they are
# no tie cells, since extraction leaves out unloaded outputs.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.} $annotation found]} {
  error "no count of unannotated drivers in:\n$annotation"
}
set unannotated 0
foreach name [lrange [split [string range $annotation [string first $found $annotation] end] \n] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
puts "signoff_timing: [llength [get_nets -hierarchical *]] nets, $unannotated loaded drivers without parasitics"
puts [format "signoff_timing: setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# REFERENCE REGISTERS
# The early and late clock arrival at each pair of clock and pin named. Port
# budgets count from the late arrival for setup and from the early one for hold.
foreach {clock name} $::env(HANDOFF_REFERENCE_PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no pin $name"
  }
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $clock at $name in:\n$text"
  }
  puts [format "signoff_timing: arrival of %s at %s early %.2f late %.2f ps" $clock $name $early $late]
}
