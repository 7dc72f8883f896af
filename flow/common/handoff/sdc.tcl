set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set database $::env(HANDOFF_DATABASE)
set parasitics $::env(HANDOFF_PARASITICS)
set constraints $::env(HANDOFF_CONSTRAINTS)
set helper /opt/signoff/sdc.tcl

# DESIGN
# Every corner at once, each with the sign-off parasitics of that corner, so that
# one reference register serves all three.
read_db $database
if {[file exists flow/$level/corners.tcl]} {
  source flow/$level/corners.tcl
} else {
  source flow/common/corners.tcl
}
set spef_names {slow SS typical TT fast FF}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $parasitics/[dict get $spef_names $corner].spef
}
set ::clock_tree_built 1
read_sdc $constraints

# MEAN ARRIVALS
proc arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "handoff sdc: no rising arrival of $clock at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2}]
}

set file [open $constraints]
set text [read $file]
close $file
set clocks [lsort -unique [regexp -all -inline -- {\[at_mean_arrival \S+\]} $text]]
if {![llength $clocks]} {
  error "handoff sdc: $constraints calls no at_mean_arrival"
}
set notes {}
set substitutions [list "source $helper\n" ""]
foreach call $clocks {
  regexp {\[at_mean_arrival (\S+)\]} $call -> clock
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "handoff sdc: at_mean_arrival $clock gave no reference pin ($words)"
  }
  set pin [lindex $words $at+1]
  set name [get_full_name $pin]
  lappend substitutions $call "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"
  set means {}
  set references {}
  foreach corner $::env(CORNERS) {
    lappend means [format "%s %.1f" $corner [mean_clock_arrival $clock $corner]]
    lappend references [format "%s %.1f" $corner [arrival $pin $corner $clock]]
  }
  lappend notes "# $clock: mean arrival at the registers [join $means {, }] ps"
  lappend notes "# $clock: reference $name at [join $references {, }] ps"
}

# HAND-OFF CONSTRAINTS
# The constraints as written, with the sign-off procedure replaced by the
# register clock pin that it chose on this database.
set resolved [string map $substitutions $text]
if {[string first at_mean_arrival $resolved] >= 0 || [string first $helper $resolved] >= 0} {
  error "handoff sdc: the sign-off procedure is still called in the resolved constraints"
}
set file [open $::env(HANDOFF_SDC) w]
puts $file "# $level, mode $mode, from $constraints at $::env(HANDOFF_COMMIT)"
puts $file "# resolved on $database with the parasitics of $parasitics at [join $::env(CORNERS) {, }]"
puts $file "# Port budgets count from the clock pin of the register nearest the mean clock arrival at every corner."
puts $file [join $notes \n]
puts $file ""
puts -nonewline $file $resolved
puts $file ""
puts $file "# CLOCK TREE"
puts $file "# The layout is routed, so the clocks arrive through their trees. The sign-off"
puts $file "# procedure set this itself."
puts $file "set_propagated_clock \[all_clocks\]"
close $file
puts "handoff sdc: $level $mode, [llength $clocks] clocks resolved"
puts [join $notes \n]
