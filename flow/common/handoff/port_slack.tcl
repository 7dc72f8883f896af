# PORT PATHS
# The worst setup and hold slack of the paths from each input and to each output
# that start and end on one clock, one line a port; a port without such paths
# reports none. A path from a port to another clock's registers is timed against
# a crossing bound that ignores the clock latency, which a timing model cannot
# hold: the worst of those gets a line of its own.
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_full_name $clock]
}

proc port_slack {side direction port} {
  set within none
  set crossing none
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack \
                 [expr {$direction eq "input" ? "-from" : "-to"}] $port] {
    set slack [format %.2f [get_property $end slack]]
    set launch [clock_name [get_property $end startpoint_clock]]
    set capture [clock_name [get_property $end endpoint_clock]]
    if {$launch ne "" && $capture ne "" && $launch ne $capture} {
      if {$crossing eq "none" || $slack < $crossing} {
        set crossing $slack
      }
    } elseif {$within eq "none" || $slack < $within} {
      set within $slack
    }
  }
  return [list $within $crossing]
}

set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
  foreach port $ports {
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    lassign [port_slack max $direction $port] setup setup_crossing
    lassign [port_slack min $direction $port] hold hold_crossing
    set name [get_full_name $port]
    puts "port_slack $name $direction setup $setup hold $hold"
    if {$setup_crossing ne "none" || $hold_crossing ne "none"} {
      puts "port_crossing $name $direction setup $setup_crossing hold $hold_crossing"
    }
  }
}
