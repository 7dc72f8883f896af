source flow/aln_top/setup.tcl

read_db $build/3_place.odb
source flow/aln_top/corners.tcl
read_sdc $sdc
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on one tree with the tiles, whose own
# insertion delay of about 210 ps would clock the SRAMs that much ahead of the
# registers around them. Their clock pins are taken off before the tree and
# joined to the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $inst [[$pin getNet] getName]
  $pin disconnect
}

# CLOCK TREE
# The tiles' clock pins are balanced by the insertion delay of their timing
# view. Skew is bounded well inside the 30 ps that the port registers may lie
# from the mean, so the builder spends none of it on data paths.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 20

# The clock port that a net of the tree hangs from through buffers alone; empty
# behind a clock gate.
proc buffered_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer of registers on its clock port, so that it
# is clocked at the level of those registers. The pin's 25 fF would slow a leaf
# that it shared. Where that leaf is far, the feed is taken one level further
# up, and a second buffer near the leaf's own driver makes up the level and
# drives the long wire.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  if {$net eq "NULL" || $input eq "NULL"} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match {[DS]DF*} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  set root [buffered_root $net]
  if {$registers && $root ne ""} {
    set box [$inst getBBox]
    lappend leaves [list $inst $root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set far_leaf [ord::microns_to_dbu 20.0]
foreach {inst clock} $sram_clocks {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer root leaf_x leaf_y
    if {$root ne $clock} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of the $clock tree for [$inst getName]"
  }

  # The buffer stands in the channel in front of the pin edge, past the halo.
  set macro [$inst getBBox]
  set offset [ord::microns_to_dbu [expr {$halo + 1.0}]]
  set buffer_x [expr {$x - [$macro xMin] < [$macro xMax] - $x ? [$macro xMin] - $offset : [$macro xMax] + $offset}]
  set name [string map {. _} [$inst getName]]_clock
  set feed [[$best findITerm A] getNet]
  set parent ""
  if {$best_distance > $far_leaf} {
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set parent [$iterm getInst]
      }
    }
  }
  if {$parent ne ""} {
    $pin connect [[$parent findITerm A] getNet]
  } else {
    $pin connect $feed
  }
  set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list [$inst getName]/clk] \
    -location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name $name]
  if {$parent ne ""} {
    set near [$best getBBox]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list [get_full_name $buffer]/A] \
      -location [list [ord::dbu_to_microns [$near xMin]] [ord::dbu_to_microns [$near yMin]]] \
      -buffer_name ${name}_drive -net_name ${name}_drive
  }
  puts [format "cts: %s clocked beside %s, %.1f um away%s" [$inst getName] [$best getName] \
    [ord::dbu_to_microns $best_distance] [expr {$parent eq "" ? "" : ", fed a level up"}]]
}

# SMALL TREES
# A clock gate or a clock with a handful of registers can be left without a
# buffer of its own, which the sign-off check reads as a missing tree.
set leaf_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name [$inst getName]_leaf -net_name [$inst getName]_leaf
    incr leaf_buffers
  }
}
foreach clock {core_clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell BUFx12_ASAP7_75t_L \
      -buffer_name ${clock}_root -net_name ${clock}_root
    incr leaf_buffers
  }
}
puts "cts: $leaf_buffers small trees given a buffer"

# TIMING REPAIR
# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
file mkdir $build/reports
report_cts -out_file $build/reports/4_cts.tree.rpt
report_clock_skew > $build/reports/4_cts.skew.rpt
report_clock_latency > $build/reports/4_cts.latency.rpt
global_connect
report_stage 4_cts_tree

# Setup keeps 20 ps in hand for what routing and extraction take from the
# estimates; hold is repaired at both corners with 10 ps in hand.
repair_design
repair_timing -setup -setup_margin 20 -skip_pin_swap
repair_timing -hold -hold_margin 10 -skip_pin_swap

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
