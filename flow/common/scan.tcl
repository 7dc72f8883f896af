# SCAN TWINS
# DFFHQN maps to SDFH of the same size and flavour. SDFH has only QN, so a chain
# inverts at every flop.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> size flavour]} {
    return SDFHx${size}_ASAP7_75t_$flavour
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Removes a net that nothing reads any more, with the buffers, inverters and tie
# cells that only fed it (the constant that synthesis put on a scan output).
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

# Tie cells whose outputs no longer reach anything are removed with their nets.
proc remove_idle_ties {block} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  foreach inst $ties {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          odb::dbInst_destroy $inst
        } else {
          remove_unloaded $net
        }
        break
      }
    }
  }
}

# Swaps every flop that has a scan twin, apart from those whose names match
# exclude (synchronizers), joins the scan enable to every twin and to every clock
# gate whose test input synthesis tied low, and leaves the scan inputs open for
# the stitch.
proc scan_swap {enable_port exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $block $enable_port]
  set swapped 0
  set gates 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]

    if {[string match ICG* $master_name]} {
      set test [$inst findITerm SE]
      set net [$test getNet]
      if {$net eq "NULL" || [driven_by_tie $net]} {
        if {$net ne "NULL"} {
          $test disconnect
        }
        $test connect $enable
        incr gates
      }
      continue
    }

    set twin [scan_twin $master_name]
    if {$twin eq "" || [matches_any $name $exclude]} continue

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set new [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $new setOrient $orient
      $new setLocation {*}$location
      $new setPlacementStatus $status
    }
    incr swapped
  }

  remove_idle_ties $block
  puts "scan: $swapped flops swapped to their scan twins, $gates clock gates joined to $enable_port"
  return $swapped
}

# CLOCK DOMAINS
# The port that clocks a flop, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# STITCH
# Joins the scan flops into chains by location. chains is a list of
# {scan_in scan_out clock_port}, and edge is the die edge that holds the chains'
# pins. The flops of each clock domain are shared out among its chains in slices
# along that edge with equal counts, in the order the chains are listed (west to
# east, or south to north). Each chain runs away from the edge through the first
# half of its slice and back through the second half, band by band, so that it
# starts and ends near its pins.
proc scan_stitch {chains band_um {edge north}} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu $band_um]
  set die [$block getDieArea]

  # along: position along the edge; depth: distance from it
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      north { set along $x; set depth [expr {[$die yMax] - $y}] }
      south { set along $x; set depth [expr {$y - [$die yMin]}] }
      west  { set along $y; set depth [expr {$x - [$die xMin]}] }
      east  { set along $y; set depth [expr {[$die xMax] - $x}] }
      default { error "scan: no edge $edge" }
    }
    dict lappend flops [clock_root [$inst findITerm CLK]] [list $inst $along $depth]
  }

  set domains {}
  foreach chain $chains {
    dict lappend domains [lindex $chain 2] $chain
  }

  set stitched 0
  dict for {clock domain_chains} $domains {
    if {![dict exists $flops $clock]} {
      error "scan: no scan flop is clocked from $clock"
    }
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set count [llength $domain_chains]
    set total [llength $members]

    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $domain_chains $k] scan_in scan_out
      set first [expr {$k * $total / $count}]
      set last [expr {($k + 1) * $total / $count - 1}]
      set slice [lrange $members $first $last]
      set half [expr {[llength $slice] / 2}]

      # away from the edge through the first half, back through the second
      set order {}
      foreach {part away} [list [lrange $slice 0 [expr {$half - 1}]] 1 [lrange $slice $half end] 0] {
        set rows {}
        foreach flop $part {
          set row [expr {[lindex $flop 2] / $band}]
          if {!$away} {
            set row [expr {-$row}]
          }
          dict lappend rows $row $flop
        }
        set step 0
        foreach row [lsort -integer [dict keys $rows]] {
          set in_row [lsort -integer -index 1 [dict get $rows $row]]
          if {$step % 2} {
            set in_row [lreverse $in_row]
          }
          lappend order {*}$in_row
          incr step
        }
      }

      set previous [port_net $block $scan_in]
      foreach flop $order {
        set inst [lindex $flop 0]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
          $scan_input disconnect
        }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_[$inst getName]"]
          $output connect $previous
        }
      }

      set port [$block findBTerm $scan_out]
      set old [$port getNet]
      if {$old ne "NULL"} {
        $port disconnect
        remove_unloaded $old
      }
      $port connect $previous
      puts "scan: chain $scan_in to $scan_out on $clock, [llength $order] flops"
      incr stitched [llength $order]
    }
  }

  remove_idle_ties $block
  return $stitched
}
