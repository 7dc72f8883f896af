# Release 1.1: each clock gate that loses the reset term gets the reset inputs of
# its enable logic tied to their inactive values. The level's script sets keep,
# expected_lose and reset_roots (pairs of a net that carries a reset and the
# value that it holds while the reset is inactive), and may define level_edits
# for a change of its own.
set block [ord::get_db_block]
set eco_tie_high TIEHIx1_ASAP7_75t_L
set eco_tie_low TIELOx1_ASAP7_75t_L
set eco_new_cells {}
set eco_retied {}
set eco_copied {}
set eco_moved {}
set eco_tie_count 0
set eco_copy_count 0

proc slack_line {} {
  set parts {}
  foreach corner $::env(CORNERS) {
    lappend parts [format "%s setup %.1f ps, hold %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  return [join $parts "; "]
}

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# GATES
set resets {}
foreach {root inactive} $reset_roots {
  set resets [dict merge $resets [reset_nets $root $inactive]]
}
lassign [wrapper_gates $keep] lose kept
if {[llength $lose] != $expected_lose || [llength $kept] != [llength $keep]} {
  error "reset gating: [llength $lose] gates lose the term and [llength $kept] keep it; the plan gives $expected_lose and [llength $keep]"
}
puts "reset gating: [dict size $resets] reset nets from [expr {[llength $reset_roots] / 2}] roots; [llength $lose] gates lose the term, [llength $kept] keep it"

# Every gate that loses the term must reach a reset in its enable logic.
set bare 0
foreach icg $lose {
  if {[llength [reset_pins $icg $resets]] == 0} {
    puts "reset gating: [$icg getName] has no reset input in its enable logic"
    incr bare
  }
}
if {$bare > 0} {
  error "reset gating: $bare gates that lose the term show no reset input in their enable logic"
}
set slack_before [slack_line]

set places_before [cell_places $block]
set pins_before [net_pins $block]
set wires_before {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set wires_before [$net getName] [[$net getWire] length]
}

# CHANGE
remove_fillers
global_route -start_incremental
retie_gates $lose $resets
if {[info procs level_edits] ne ""} {
  level_edits
}
global_connect

# PLACEMENT
# Every released cell is locked, so that the legalizer moves only the new ones.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_new_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set places_after [cell_places $block]
set moved 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    puts "reset gating: released cell $name moved or removed"
    incr moved
  }
}
if {$moved > 0} {
  error "reset gating: $moved released cells moved or removed"
}

# ROUTE
# Nets whose pins changed lose their wires and are routed again.
set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend touched $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
file mkdir $build/reports
detailed_route -output_drc $build/reports/eco_reset_gating.drc.rpt
set file [open $build/reports/eco_reset_gating.drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# RECORD
# Every retied pin, copied cell and moved pin, for the run record.
set file [open $build/reports/eco_reset_gating.rpt w]
foreach entry $eco_retied {
  lassign $entry pin net value tie
  puts $file "tied $pin (was on $net) to $value by $tie"
  puts "reset gating: tied $pin (was on $net) to $value by $tie"
}
foreach entry $eco_copied {
  lassign $entry name copy master
  puts $file "copied $name ($master) as $copy"
  puts "reset gating: copied $name ($master) as $copy"
}
foreach entry $eco_moved {
  lassign $entry pin from to
  puts $file "moved $pin from $from to $to"
  puts "reset gating: moved $pin from $from to $to"
}
foreach inst $eco_new_cells {
  puts $file "added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
foreach name [lsort $touched] {
  puts $file "rerouted $name"
}
close $file

# The database is saved ahead of extraction, which drops the router's patches.
# It takes the routed stage's place, so that the ECO and final stages follow.
save_stage 5_route
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] != [[$net getWire] length]} {
    incr rerouted
  }
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/5_route.spef
}
puts "eco_reset_gating: [llength $lose] gates lose the reset term, [llength $eco_retied] pins tied, [llength $eco_copied] cells copied, [llength $eco_moved] pins moved to copies, [llength $eco_new_cells] cells added, 0 moved; [llength $touched] nets unrouted and $rerouted rerouted in all; $violations router violations"
puts "eco_reset_gating: before $slack_before"
puts "eco_reset_gating: after [slack_line]"
