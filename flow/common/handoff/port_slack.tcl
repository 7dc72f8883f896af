# PORT PATHS
# The worst setup and hold slack of the paths from each input and to each output,
# one line a port. A port without such paths reports none.
proc port_slack {side direction port} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack \
    [expr {$direction eq "input" ? "-from" : "-to"}] $port]
  if {![llength $ends]} {
    return none
  }
  return [format %.2f [get_property [lindex $ends 0] slack]]
}

set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
  foreach port $ports {
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    puts "port_slack [get_full_name $port] $direction setup [port_slack max $direction $port] hold [port_slack min $direction $port]"
  }
}
