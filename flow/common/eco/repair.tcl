# MARGINS
# The constraints hold sign-off's uncertainty and the corners its derates, so
# the repair aims at zero slack. ECO_HOLD_MARGIN (ps) raises the hold target
# for a trial run in a build folder of its own.
set setup_margin 0
set hold_margin 0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}

# SLACK AND LIMITS
proc short_ends {side corner margin} {
  with_output_to_variable text {
    report_checks -path_delay $side -corner $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1 -format end
  }
  return [regexp -all {\((MET|VIOLATED)\)} $text]
}

proc slack_figures {} {
  global setup_margin hold_margin
  set figures {}
  foreach corner $::env(CORNERS) {
    dict set figures $corner setup [worst_slack -max -corner $corner]
    dict set figures $corner hold [worst_slack -min -corner $corner]
    dict set figures $corner setup_short [short_ends max $corner $setup_margin]
    dict set figures $corner hold_short [short_ends min $corner $hold_margin]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

proc slack_text {before after} {
  set text {}
  foreach corner $::env(CORNERS) {
    set line $corner
    foreach side {setup hold} {
      append line [format " %s %.1f" $side [dict get $before $corner $side]]
      if {$after ne ""} {
        append line [format " to %.1f" [dict get $after $corner $side]]
      }
      append line " ps"
    }
    lappend text $line
  }
  return [join $text ", "]
}

set before [slack_figures]
foreach corner $::env(CORNERS) {
  puts [format "eco: %s corner, setup slack %.1f ps (%d ends under %s ps), hold slack %.1f ps (%d ends under %s ps)" \
    $corner [dict get $before $corner setup] [dict get $before $corner setup_short] $setup_margin \
    [dict get $before $corner hold] [dict get $before $corner hold_short] $hold_margin]
}
puts "eco: [dict get $before slew] slew, [dict get $before capacitance] capacitance and [dict get $before fanout] fanout violations"

set setup_short 0
set hold_short 0
foreach corner $::env(CORNERS) {
  incr setup_short [dict get $before $corner setup_short]
  incr hold_short [dict get $before $corner hold_short]
}
set limits [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout]}]

# NOTHING TO FIX
# The routed database is written again as it was read, without a new route.
if {$setup_short + $hold_short + $limits == 0} {
  save_stage 5_eco
  puts "5_eco: nothing to fix, [slack_text $before {}], no slew, capacitance or fanout violation; no cell changed, no net rerouted"
  exit
}

# LAYOUT BEFORE THE REPAIR
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc net_wires {block} {
  set wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] {}
    } else {
      dict set wires [$net getName] [list [$wire getLength] [$wire length]]
    }
  }
  return $wires
}

set block [ord::get_db_block]
set places_before [cell_places $block]
set pins_before [net_pins $block]
set wires_before [net_wires $block]

# REPAIR
# Each repair runs only where its own check misses. The router's repairs
# otherwise rebuffer long nets and nets into blocks that break no limit, and
# move the buffers that they keep. Hold repair takes the router's own options
# from ECO_HOLD_OPTIONS.
set hold_options {}
if {[info exists ::env(ECO_HOLD_OPTIONS)]} {
  set hold_options $::env(ECO_HOLD_OPTIONS)
}
remove_fillers
global_route -start_incremental
if {$limits > 0} {
  repair_design
}
if {$setup_short > 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
if {$hold_short > 0} {
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap {*}$hold_options
}

# Cells that kept their size and place are locked, so that legalization moves
# only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} continue
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $places_before $name] ne $place || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHANGES
set places_after [cell_places $block]
set inserted {}
set resized {}
set moved {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend inserted $name
  } elseif {[lindex [dict get $places_before $name] 0] ne [lindex $place 0]} {
    lappend resized $name
  } elseif {[dict get $places_before $name] ne $place} {
    lappend moved $name
  }
}
set removed {}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend removed $name
  }
}

# A net is routed again where its pins changed or one of its cells is new,
# resized or moved.
set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [concat $inserted $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

file mkdir $build/reports
set file [open $build/reports/5_eco.changes.rpt w]
foreach {kind names} [list inserted $inserted resized $resized removed $removed moved $moved] {
  foreach name [lsort $names] {
    puts $file "$kind $name"
  }
}
foreach name [lsort [dict keys $touched]] {
  puts $file "unrouted $name"
}
close $file

# ROUTE
global_route -end_incremental
detailed_route -output_drc $build/reports/5_eco.drc.rpt
set file [open $build/reports/5_eco.drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database is saved ahead of extraction, which drops the router's patches.
save_stage 5_eco

set rerouted 0
dict for {name wire} [net_wires $block] {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    incr rerouted
  }
}

# SLACK AFTER
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/5_eco.spef
}
set after [slack_figures]
foreach corner $::env(CORNERS) {
  puts [format "eco: %s corner after the repair, setup slack %.1f ps (%d ends under %s ps), hold slack %.1f ps (%d ends under %s ps)" \
    $corner [dict get $after $corner setup] [dict get $after $corner setup_short] $setup_margin \
    [dict get $after $corner hold] [dict get $after $corner hold_short] $hold_margin]
}

puts [format "5_eco: %d cells inserted, %d resized, %d removed, %d moved; %d nets unrouted and %d rerouted in all; %s (margins %s and %s ps); %d slew, %d capacitance and %d fanout violations; %d router violations" \
  [llength $inserted] [llength $resized] [llength $removed] [llength $moved] [dict size $touched] $rerouted \
  [slack_text $before $after] $setup_margin $hold_margin [dict get $after slew] [dict get $after capacitance] [dict get $after fanout] $violations]
