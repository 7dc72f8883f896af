# Holds the placed tile and the flow's settings to the floorplan and scan targets.
# Prints a FAIL line for each finding and exits 1, or 2 when it cannot run.

set findings 0
proc finding {text} {
  global findings
  puts "FAIL $text"
  incr findings
}

if {[catch {
  source flow/aln_tile/setup.tcl
  set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/3_place.def"}]
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF_FILES) {
    read_lef $lef
  }
  read_def $def
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # OUTLINE
  # The die frozen with the RTL, whatever the flow's settings say.
  set die_size [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts [format "check: die %.3f x %.3f um" {*}$die_size]
  foreach value $die_size frozen {93.528 47.520} {
    if {abs($value - $frozen) > 0.001} {
      finding [format "the die is %.3f x %.3f um, not the frozen 93.528 x 47.520 um" {*}$die_size]
      break
    }
  }

  # UTILIZATION
  # The floorplan is sized for 58% entering placement; repair may add a few points.
  if {abs($utilization - 0.58) > 1e-6} {
    finding "the floorplan is set for [expr {100 * $utilization}]% utilization, not 58%"
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  set used [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
  if {$used < 57.0 || $used > 65.0} {
    finding [format "utilization %.1f%% lies outside 57%% to 65%%" $used]
  }

  # PINS
  # Every signal pin on M5 at the north edge; the supplies are M5 straps.
  set north_pins 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M5"} {
          finding "$name has a shape on $layer, not M5"
        }
        if {[$port getSigType] in {POWER GROUND}} continue
        if {[$box yMax] != [$die yMax]} {
          finding "$name is not on the north edge"
        } else {
          incr north_pins
        }
      }
    }
  }
  if {$north_pins == 0} {
    finding "no signal pin was found"
  }

  # ROUTING LAYERS
  if {$signal_layers ne "M2-M5" || $clock_layers ne "M4-M5"} {
    finding "routing layers $signal_layers and $clock_layers are not M2-M5 and M4-M5"
  }

  # SCAN CHAINS
  # Every scan flop is in exactly one chain, each chain runs from its scan_in to its
  # scan_out on one clock, and the two chains are balanced within one flop.
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set lengths {}
  set seen [dict create]
  foreach chain $scan_chains {
    lassign $chain scan_in scan_out clock
    set net [[$block findBTerm $scan_out] getNet]
    set length 0
    while {1} {
      if {$net eq "NULL"} {
        finding "chain to $scan_out is open"
        break
      }
      if {[llength [$net getBTerms]] > 0 && [[$block findBTerm $scan_in] getNet] eq $net} break
      set flop ""
      set repeater ""
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master]} {
          set flop [$iterm getInst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          set repeater [$iterm getInst]
        }
      }
      if {$flop eq "" && $repeater ne ""} {
        set net [[$repeater findITerm A] getNet]
        continue
      }
      if {$flop eq ""} {
        finding "chain to $scan_out reaches [$net getName], which no scan flop drives"
        break
      }
      if {[dict exists $seen [$flop getName]]} {
        finding "[$flop getName] is in two chains or a loop"
        break
      }
      dict set seen [$flop getName] 1
      if {[clock_root [$flop findITerm CLK]] ne $clock} {
        finding "[$flop getName] in the chain to $scan_out is not clocked from $clock"
      }
      incr length
      set net [[$flop findITerm SI] getNet]
    }
    lappend lengths $length
    puts "check_floorplan: chain $scan_in to $scan_out, $length flops"
  }
  if {[dict size $seen] != $scan_flops} {
    finding "[expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are in no chain"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    finding "chains of $lengths flops are not balanced"
  }

  puts [format "check_floorplan: utilization %.1f%%, %d pins on the north edge, %d scan flops" $used $north_pins $scan_flops]
} message]} {
  puts "check_floorplan: could not run: $message"
  exit 2
}

if {$findings} {
  puts "check_floorplan: FAIL, $findings findings"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
