source flow/aln_top/setup.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc near {a b} {
  return [expr {abs($a - $b) < 0.002}]
}

# The edge of an instance that carries its signal pins (north, south, east or
# west), from the master's pins turned by the instance's orientation.
proc pin_edge {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set count [dict create north 0 south 0 east 0 west 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set gaps [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
        set side [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
        dict incr count $side
      }
    }
  }
  set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  set mirror_y {north south south north east east west west}
  set mirror_x {east west west east north north south south}
  switch [$inst getOrient] {
    R0 {}
    MX {set side [dict get $mirror_y $side]}
    MY {set side [dict get $mirror_x $side]}
    R180 {set side [dict get $mirror_x [dict get $mirror_y $side]]}
    default {fail "[$inst getName] is turned [$inst getOrient]; only R0, MX, MY and R180 keep the rows"}
  }
  return $side
}

proc find_role {master_name role} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp "(^|\[./\])${role}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances of $master_name as $role"
    return ""
  }
  return [lindex $found 0]
}

set status [catch {
  set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/3_place.def"}]
  if {![file exists $def]} {
    error "no layout $def"
  }
  source flow/common/lef.tcl
  read_def $def
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [box_microns [$block getDieArea]]
  set core [box_microns [$block getCoreArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  puts "check: $def, die [lrange $die 2 3] um"

  # NOTCH
  # One hard placement blockage at the die's north-east corner, and a routing
  # obstruction over it on every layer from M1 to M9.
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [box_microns [$blockage getBBox]]
    if {![$blockage isSoft] && [near [lindex $box 2] $die_x1] && [near [lindex $box 3] $die_y1]} {
      set notch $box
    }
  }
  if {$notch eq {}} {
    error "no notch: no hard placement blockage at the die's north-east corner"
  }
  lassign $notch notch_x0 notch_y0
  puts [format "check: notch %.3f %.3f to %.3f %.3f um" {*}$notch]

  # OUTLINE
  # The bounding box of the L and the notch's corner frozen with the RTL,
  # whatever the flow's settings say.
  foreach {name value frozen} [list \
    "die's west edge" $die_x0 0.0 "die's south edge" $die_y0 0.0 \
    "die's east edge" $die_x1 525.312 "die's north edge" $die_y1 226.8 \
    "notch's west edge" $notch_x0 325.296 "notch's south edge" $notch_y0 118.8] {
    if {abs($value - $frozen) > 0.001} {
      fail [format "the %s lies at %.3f um, not at the frozen %.3f um" $name $value $frozen]
    }
  }
  foreach level {1 2 3 4 5 6 7 8 9} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne "M$level"} continue
      lassign [box_microns $box] x0 y0 x1 y1
      if {$x0 <= $notch_x0 + 0.002 && $y0 <= $notch_y0 + 0.002 && $x1 >= $die_x1 - 0.002 && $y1 >= $die_y1 - 0.002} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no routing obstruction over the notch on M$level"
    }
  }

  # Nothing placed, no row, no strap or via and no signal wire in the notch.
  foreach inst [$block getInsts] {
    if {[overlap [box_microns [$inst getBBox]] $notch]} {
      fail "instance [$inst getName] lies in the notch"
    }
  }
  foreach row [$block getRows] {
    if {[overlap [box_microns [$row getBBox]] $notch]} {
      fail "row [$row getName] reaches into the notch"
    }
  }
  set grid_layers {}
  set macro_vias {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set box [box_microns $sbox]
        if {[overlap $box $notch]} {
          fail "grid shape of [$net getName] at $box lies in the notch"
        }
        if {![$sbox isVia]} {
          dict set grid_layers [[$sbox getTechLayer] getName] 1
          continue
        }
        # Vias that join a macro's supply pins: M5 to M6 on a tile, M4 to M5 on an SRAM.
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set cut "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        if {$cut in {M5-M6 M4-M5}} {
          lappend macro_vias [list [$net getName] $cut [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set cut [expr {[$master getName] eq "aln_tile" ? "M5-M6" : "M4-M5"}]
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    foreach net_name {VDD VSS} {
      set joined 0
      foreach via $macro_vias {
        lassign $via via_net via_cut x y
        if {$via_net eq $net_name && $via_cut eq $cut && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          incr joined
        }
      }
      if {$joined == 0} {
        fail "[$inst getName] has no $cut via on $net_name over it"
      }
    }
  }
  set signal_shapes 0
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        incr signal_shapes
        set layer [$shape cget -layer]
        set rect [$shape cget -shape]
        set box [box_microns $rect]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
          fail "signal net [$net getName] is routed on [$layer getName]"
        }
        if {[overlap $box $notch]} {
          fail "signal net [$net getName] has a wire in the notch"
        }
      }
    }
  }
  puts "check: $signal_shapes signal wire shapes looked at"

  # UTILIZATION
  # Cells, taps and macros over the core of the L. The floorplan sets it on the
  # netlist that enters placement; repair and buffering may add up to three points.
  set notch_in_core [expr {max(0.0, [lindex $core 2] - $notch_x0) * max(0.0, [lindex $core 3] - $notch_y0)}]
  set l_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1]) - $notch_in_core}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set percent [expr {100.0 * $used / $l_area}]
  puts [format "check: L %.0f um2, cells and macros %.0f um2, utilization %.1f%%" $l_area $used $percent]
  set target [expr {100.0 * $utilization}]
  if {$percent < $target - 1.0 || $percent > $target + 3.0} {
    fail [format "utilization %.1f%% is off the target %.0f%%" $percent $target]
  }

  # TILES
  # T0 to T3 along the south edge with their pins north; T4, T5 along the north
  # edge west of the hub and T6, T7 east of it, all four with their pins south.
  set tiles {}
  for {set index 0} {$index < 8} {incr index} {
    set inst [find_role aln_tile u_tile$index]
    if {$inst eq ""} {
      error "tile u_tile$index missing"
    }
    dict set tiles $index [box_microns [$inst getBBox]]
    set edge [pin_edge $inst]
    set expected [expr {$index < 4 ? "north" : "south"}]
    if {$edge ne $expected} {
      fail "u_tile$index has its pins $edge, not $expected"
    }
    if {![$inst isFixed]} {
      fail "u_tile$index is not fixed"
    }
  }
  lassign [dict get $tiles 0] t0x0 t0y0 t0x1 t0y1
  lassign [dict get $tiles 1] t1x0 t1y0 t1x1 t1y1
  lassign [dict get $tiles 2] t2x0 t2y0 t2x1 t2y1
  lassign [dict get $tiles 3] t3x0 t3y0 t3x1 t3y1
  lassign [dict get $tiles 4] t4x0 t4y0 t4x1 t4y1
  lassign [dict get $tiles 5] t5x0 t5y0 t5x1 t5y1
  lassign [dict get $tiles 6] t6x0 t6y0 t6x1 t6y1
  lassign [dict get $tiles 7] t7x0 t7y0 t7x1 t7y1
  set hub_west $t1x1
  set hub_east $t2x0
  set hub_south $t0y1
  set hub_north $t4y0
  if {!($t0x1 < $t1x0 && $t1x1 < $t2x0 && $t2x1 < $t3x0)} {
    fail "T0 to T3 are not in order from west to east"
  }
  if {!($t4x1 < $t5x0 && $t5x1 <= $hub_west + 0.002 && $t6x0 >= $hub_east - 0.002 && $t6x1 < $t7x0)} {
    fail "T4, T5 are not west of the hub column or T6, T7 not east of it"
  }
  if {!($t6y0 > $t2y1 && $t7y0 > $t3y1 && $t6y1 <= $notch_y0 && $t4y0 > $t0y1)} {
    fail "T6, T7 are not between T2, T3 and the notch, or T4, T5 not north of the hub row"
  }
  # Tiles stand on the M5 tracks, up to one pitch west of the notch's edge.
  if {abs($t6x0 - $notch_x0) > 0.05} {
    fail "the notch does not start above T6's west edge"
  }
  foreach {name gap} [list \
      "T0-T1" [expr {$t1x0 - $t0x1}] "T2-T3" [expr {$t3x0 - $t2x1}] \
      "T4-T5" [expr {$t5x0 - $t4x1}] "T6-T7" [expr {$t7x0 - $t6x1}] \
      "T2-T6 (east channel)" [expr {$t6y0 - $t2y1}] "T3-T7 (east channel)" [expr {$t7y0 - $t3y1}]] {
    if {$gap > 12.0} {
      fail [format "channel %s is %.2f um, over 12" $name $gap]
    }
  }

  # Every tile's score read-out pins lie in the half of its edge toward the hub
  # column, where the unload is.
  for {set index 0} {$index < 8} {incr index} {
    set inst [find_role aln_tile u_tile$index]
    lassign [dict get $tiles $index] x0 y0 x1 y1
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![string match sc_score* [[$iterm getMTerm] getName]]} continue
      lassign [box_microns [$iterm getBBox]] a0 b0 a1 b1
      set sum [expr {$sum + ($a0 + $a1) / 2}]
      incr count
    }
    set middle [expr {($x0 + $x1) / 2}]
    set toward_hub [expr {$index in {0 1 4 5} ? $sum / $count > $middle : $sum / $count < $middle}]
    if {!$count || !$toward_hub} {
      fail "u_tile$index has its score pins away from the hub column"
    }
  }

  # Every tile's last broadcast stage stands along its pin edge, within the
  # strip and the halo.
  set reach [expr {$strip + $halo + 0.01}]
  set stages {}
  for {set index 0} {$index < 8} {incr index} {
    foreach pattern $last_stage_cells {
      lappend stages $index [format $pattern $index]
    }
  }
  foreach inst [$block getInsts] {
    set index -1
    foreach {tile pattern} $stages {
      if {[regexp $pattern [$inst getName]]} {
        set index $tile
        break
      }
    }
    if {$index < 0} continue
    dict incr staged $index
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    lassign [dict get $tiles $index] a0 b0 a1 b1
    set gap [expr {$index < 4 ? $y0 - $b1 : $b0 - $y1}]
    if {$x0 < $a0 - 0.05 || $x1 > $a1 + 0.05 || $gap < 0 || $gap > $reach} {
      dict incr astray $index
    }
  }
  for {set index 0} {$index < 8} {incr index} {
    if {![info exists staged] || ![dict exists $staged $index]} {
      fail "no cell of u_tile$index's last broadcast stage found"
    }
  }
  if {[info exists astray]} {
    dict for {index count} $astray {
      fail "$count cells of u_tile$index's last broadcast stage stand away from its pin edge"
    }
  }

  # SRAMS
  # Each pair faces a channel between its pin edges; the score SRAM faces the
  # middle of the hub column.
  set rams {}
  foreach {master_name role edge} {
      fakeram_256x128 u_cov_a east  fakeram_256x128 u_cov_b west
      fakeram_256x128 u_tmpl_a east fakeram_256x128 u_tmpl_b west
      fakeram_256x128 u_img_even_a east fakeram_256x128 u_img_odd_a west
      fakeram_256x128 u_img_even_b east fakeram_256x128 u_img_odd_b west
      fakeram7_256x32 u_score east} {
    set inst [find_role $master_name $role]
    if {$inst eq ""} continue
    dict set rams $role [box_microns [$inst getBBox]]
    if {[pin_edge $inst] ne $edge} {
      fail "$role has its pins [pin_edge $inst], not $edge"
    }
    if {![$inst isFixed]} {
      fail "$role is not fixed"
    }
  }
  foreach {east_facing west_facing} {u_cov_a u_cov_b u_tmpl_a u_tmpl_b u_img_even_a u_img_odd_a u_img_even_b u_img_odd_b} {
    if {![dict exists $rams $east_facing] || ![dict exists $rams $west_facing]} continue
    set gap [expr {[lindex [dict get $rams $west_facing] 0] - [lindex [dict get $rams $east_facing] 2]}]
    if {$gap < 5.0 || $gap > 30.0} {
      fail [format "%s and %s face a channel of %.2f um, not 5 to 30" $east_facing $west_facing $gap]
    }
  }
  foreach {role x0 y0 x1 y1 place} [list \
      u_cov_a  $die_x0 $hub_south $hub_west $hub_north "the hub row" \
      u_cov_b  $die_x0 $hub_south $hub_west $hub_north "the hub row" \
      u_tmpl_a $die_x0 $hub_south $hub_west $hub_north "the hub row" \
      u_tmpl_b $die_x0 $hub_south $hub_west $hub_north "the hub row" \
      u_img_even_a $hub_west $notch_y0 $hub_east $die_y1 "the north arm" \
      u_img_odd_a  $hub_west $notch_y0 $hub_east $die_y1 "the north arm" \
      u_img_even_b $hub_west $notch_y0 $hub_east $die_y1 "the north arm" \
      u_img_odd_b  $hub_west $notch_y0 $hub_east $die_y1 "the north arm" \
      u_score $hub_west $die_y0 $hub_east $hub_south "the south band of the hub column"] {
    if {![dict exists $rams $role]} continue
    lassign [dict get $rams $role] a0 b0 a1 b1
    if {$a0 < $x0 || $b0 < $y0 || $a1 > $x1 || $b1 > $y1} {
      fail "$role is not in $place"
    }
  }
  if {[dict exists $rams u_cov_b] && [dict exists $rams u_tmpl_a] &&
      [lindex [dict get $rams u_cov_b] 2] >= [lindex [dict get $rams u_tmpl_a] 0]} {
    fail "the coverage pair is not west of the template pair"
  }

  # Macros lie in the core, overlap nothing, and rows keep the halo from them.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] [box_microns [$inst getBBox]]]
    }
  }
  foreach entry $macros {
    lassign $entry name box
    lassign $box x0 y0 x1 y1
    if {$x0 < [lindex $core 0] - 0.002 || $y0 < [lindex $core 1] - 0.002 || $x1 > [lindex $core 2] + 0.002 || $y1 > [lindex $core 3] + 0.002} {
      fail "$name leaves the core"
    }
    foreach other $macros {
      if {[lindex $other 0] ne $name && [overlap $box [lindex $other 1]]} {
        fail "$name overlaps [lindex $other 0]"
      }
    }
  }
  set close 0
  foreach row [$block getRows] {
    set box [box_microns [$row getBBox]]
    foreach entry $macros {
      lassign [lindex $entry 1] x0 y0 x1 y1
      set keep [expr {$halo - 0.01}]
      if {[overlap $box [list [expr {$x0 - $keep}] [expr {$y0 - $keep}] [expr {$x1 + $keep}] [expr {$y1 + $keep}]]]} {
        incr close
      }
    }
  }
  if {$close} {
    fail "$close rows come closer to a macro than the halo of $halo um"
  }

  # PINS
  # Image bus on the notch's two inner edges, both used, within 60 um of the
  # inner corner; rectangles, ring, resets, ring_clk and scan on the west edge;
  # results on the south edge; core_clk on the south edge at the hub column.
  set sides {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] {*}[box_microns $box]]
      }
    }
    if {$boxes eq {}} {
      fail "port $name is not placed"
      continue
    }
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    if {[[$tech findLayer $layer] getRoutingLevel] > 7} {
      fail "port $name is on $layer, above M7"
    }
    if {[near $x0 $die_x0]} {
      set side west
    } elseif {[near $y0 $die_y0]} {
      set side south
    } elseif {[near $x1 $die_x1] || [near $y1 $die_y1]} {
      set side outer
    } elseif {abs($x1 - $notch_x0) < 0.2 && $y0 >= $notch_y0} {
      set side notch_west
    } elseif {abs($y1 - $notch_y0) < 0.2 && $x0 >= $notch_x0} {
      set side notch_south
    } else {
      set side inside
    }
    dict lappend sides $side $name
    set corner_distance [expr {abs(($x0 + $x1) / 2 - $notch_x0) + abs(($y0 + $y1) / 2 - $notch_y0)}]

    if {[string match img_* $name]} {
      if {$side ni {notch_west notch_south}} {
        fail "port $name is on the $side edge, not on the notch's inner edges"
      } elseif {$corner_distance > 60.0} {
        fail [format "port %s is %.1f um from the notch's inner corner" $name $corner_distance]
      }
    } elseif {[string match res_* $name]} {
      if {$side ne "south"} {
        fail "port $name is on the $side edge, not south"
      }
    } elseif {$name eq "core_clk"} {
      if {$side ne "south" || $x0 < $hub_west || $x1 > $hub_east} {
        fail "core_clk is not on the south edge at the hub column"
      }
    } elseif {[regexp {^(rect_|cfg_|scan_|ring_clk$|core_rst_n$|ring_rst_n$)} $name]} {
      if {$side ne "west"} {
        fail "port $name is on the $side edge, not west"
      }
    } else {
      fail "port $name belongs to no interface of the floorplan"
    }
  }
  foreach side {notch_west notch_south} {
    if {![dict exists $sides $side]} {
      fail "no image pin on the notch's [string map {notch_ {}} $side] edge"
    }
  }
  dict for {side names} $sides {
    puts "check: [llength $names] pins on the $side edge"
  }

  # ROUTING LAYERS
  # The flow's settings keep signals and clocks on M1 to M7, and the grid
  # reaches M8 and M9.
  foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    set top [lindex [split $range -] end]
    if {[[$tech findLayer $top] getRoutingLevel] > 7} {
      fail "the flow routes $kind nets up to $top"
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $grid_layers $layer]} {
      fail "the grid has no strap on $layer"
    }
  }
} message]

if {$status} {
  puts "check_floorplan: could not run: $message"
  exit 2
}
if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] findings"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
