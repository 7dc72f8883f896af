set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
set parasitics $::env(CLOCK_PARASITICS)
set clocks [dict get {aln_tile {core_clk} aln_top {core_clk ring_clk}} $level]

# LAYOUT
set libraries [dict get {SS LIB_FILES_SLOW FF LIB_FILES_FAST} $corner]
foreach lib [concat $::env($libraries) $::env(CLOCK_MACRO_LIBS)] {
  read_liberty $lib
}
if {![file readable $database]} {
  error "no database $database"
}
read_db $database

# A clock tree database has no extraction yet, so its wires are estimated from
# the placement.
if {$parasitics eq "estimate"} {
  source flow/common/rc.tcl
  estimate_parasitics -placement
} elseif {[file readable $parasitics]} {
  read_spef $parasitics
} else {
  error "no parasitics $parasitics"
}

# A speed grade names its constraints with a suffix (_1200).
set suffix [expr {[info exists ::env(CONSTRAINTS_SUFFIX)] ? $::env(CONSTRAINTS_SUFFIX) : ""}]
set ::clock_tree_built 1
read_sdc constraints/$level$suffix.func.sdc
set_propagated_clock [all_clocks]

# LATENCY
# The latency of a pin is taken midway between its early and late arrival,
# derates included, as the port budgets count it.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc names {objects} {
  set found {}
  foreach object $objects {
    dict set found [get_full_name $object] 1
  }
  return $found
}

# PORT PATHS
# Data ports only: the clocks, the scan ports and ports that end only on
# asynchronous pins (the top's resets) have no budget of this kind.
set clock_ports [names [get_ports -quiet $clocks]]
set data_pins [names [all_registers -data_pins]]
set async_pins [names [all_registers -async_pins]]
set port_registers {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name] || [string match scan_* $name]} continue
  foreach pin [get_fanout -from $port -endpoints_only] {
    set pin_name [get_full_name $pin]
    if {[dict exists $data_pins $pin_name] && ![dict exists $async_pins $pin_name]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] {get_full_name $port}] scan_*]
foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only] {
  if {[get_property $pin is_register_clock]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# REGISTERS
# Clock gates and macros are no sinks of the tree.
foreach clock $clocks {
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    dict set latencies [get_full_name [get_cells -of_objects $pin]] [latency $pin]
  }
  if {[dict size $latencies] == 0} {
    error "$clock reaches no register"
  }
  set values [dict values $latencies]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

  set offsets {}
  set worst 0.0
  set worst_name none
  dict for {name time} $latencies {
    if {![dict exists $port_registers $name]} continue
    set offset [expr {$time - $mean}]
    lappend offsets $offset
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  if {![llength $offsets]} {
    error "no port register on $clock"
  }
  puts [format "clock_report %s %s %s: %d registers, latency min %.1f max %.1f mean %.1f ps, skew %.1f ps, %d port registers from %+.1f to %+.1f ps of the mean, worst %+.1f ps at %s" \
    $level $corner $clock [dict size $latencies] $low $high $mean [expr {$high - $low}] [llength $offsets] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $worst $worst_name]

  # Tiles and memories as the top sees them, at their clock pins.
  if {$level eq "aln_top" && $clock eq "core_clk"} {
    foreach {label pattern master} {tiles */core_clk aln_tile memories */clk fakeram*} {
      set line ""
      foreach pin [get_pins -quiet $pattern] {
        if {![string match $master [get_property [get_cells -of_objects $pin] ref_name]]} continue
        append line [format " %s %.1f (%+.1f)," [get_full_name [get_cells -of_objects $pin]] [latency $pin] \
          [expr {[latency $pin] - $mean}]]
      }
      if {$line eq ""} {
        error "no clock pins of the $label"
      }
      puts "clock_report $level $corner $clock $label, ps and from the mean:[string trimright $line ,]"
    }
  }
}
