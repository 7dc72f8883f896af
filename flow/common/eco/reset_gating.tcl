# CELL KINDS
# Buffers and inverters pass the reset on; registers, clock gates and macros end
# a trace.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(BUF|HB[0-9])} $name]} {
    return buffer
  }
  if {[regexp {^INV} $name]} {
    return inverter
  }
  if {[regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    return register
  }
  return logic
}

proc output_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# RESET NETS
# Every net that carries the reset from $net through buffers and inverters, with
# the value that it holds while the reset is inactive.
proc reset_nets {net inactive} {
  set values [dict create [$net getName] $inactive]
  set queue [list $net $inactive]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net value]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind ne "buffer" && $kind ne "inverter"} continue
      set next [expr {$kind eq "buffer" ? $value : 1 - $value}]
      foreach output [output_iterms $inst] {
        set out [$output getNet]
        if {$out eq "NULL" || [dict exists $values [$out getName]]} continue
        dict set values [$out getName] $next
        lappend queue $out $next
      }
    }
  }
  return $values
}

# RESET INPUTS OF A GATE
# The input pins of the gate's enable logic that a reset net drives: the cone is
# walked back from the enable pin through logic, and stops at registers, macros
# and ports.
proc reset_pins {icg resets} {
  set pins {}
  set queue [list [[$icg findITerm ENA] getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[dict exists $resets [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {$kind eq "register" || $kind eq "macro"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set input [$iterm getNet]
      if {$input eq "NULL"} continue
      if {[dict exists $resets [$input getName]]} {
        lappend pins $iterm
      } else {
        lappend queue $input
      }
    }
  }
  return $pins
}

# FAN-OUT OF A CELL
# The end points that the cell reaches through logic: registers, macros and
# ports, by pin name.
proc cone_ends {inst} {
  set ends {}
  set queue [output_iterms $inst]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue output]
    set net [$output getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set kind [cell_kind $load]
      if {$kind eq "register" || $kind eq "macro"} {
        lappend ends [pin_name $iterm]
      } else {
        lappend queue {*}[output_iterms $load]
      }
    }
  }
  return [lsort -unique $ends]
}

# GATES THAT LOSE THE RESET TERM
# The clock gates of the RTL's gate wrapper, but for those named in $keep.
proc wrapper_gates {keep} {
  set lose {}
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {![string match *u_icg [$inst getName]]} continue
    if {[lsearch -exact $keep [$inst getName]] >= 0} {
      lappend kept $inst
    } else {
      lappend lose $inst
    }
  }
  return [list $lose $kept]
}

# CELLS THAT CARRY THE RESET TERM
# The cells of a gate's enable cone whose output depends on a reset net.
proc reset_dependent {inst resets cache_name} {
  upvar #0 $cache_name cache
  set name [$inst getName]
  if {[info exists cache($name)]} {
    return $cache($name)
  }
  set cache($name) 0
  set kind [cell_kind $inst]
  if {$kind eq "register" || $kind eq "macro"} {
    return 0
  }
  set depends 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[dict exists $resets [$net getName]]} {
      set depends 1
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [reset_dependent [$driver getInst] $resets $cache_name]} {
      set depends 1
    }
  }
  set cache($name) $depends
  return $depends
}

proc enable_cone_cells {icg resets cache_name} {
  set cells {}
  set queue [list [[$icg findITerm ENA] getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[dict exists $resets [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![reset_dependent $inst $resets $cache_name]} continue
    dict set cells [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $cells
}

# NETS AND PINS
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [pin_name $iterm]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# NEW CELLS
# Placed on the cell they serve; the legalizer moves them to the nearest free
# sites while every released cell is locked.
proc new_cell {master_name name near} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "reset gating: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[$near getLocation]
  $inst setOrient [$near getOrient]
  $inst setPlacementStatus PLACED
  lappend ::eco_new_cells $inst
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc tie_input {iterm value} {
  incr ::eco_tie_count
  set index $::eco_tie_count
  set master [expr {$value ? $::eco_tie_high : $::eco_tie_low}]
  set tie [new_cell $master eco_reset_tie_$index [$iterm getInst]]
  set net [new_net eco_reset_tie_net_$index]
  lappend ::eco_retied [list [pin_name $iterm] [[$iterm getNet] getName] $value [$tie getName]]
  $iterm disconnect
  $iterm connect $net
  foreach output [output_iterms $tie] {
    $output connect $net
  }
}

# RETIE
# Cells whose fan-out ends only at the enables of gates that lose the term have
# their reset inputs tied in place. A cell that also serves other logic (the
# synchronous reset of a control register, an enable that keeps the term) is
# copied, with its reset inputs tied, and the cells and enables that lose the
# term move to the copy.
proc retie_gates {lose resets} {
  global eco_copies
  array unset ::eco_reset_cache
  set block [ord::get_db_block]
  set lost_enables {}
  foreach icg $lose {
    dict set lost_enables "[$icg getName]/ENA" 1
  }
  set cells {}
  foreach icg $lose {
    set cells [dict merge $cells [enable_cone_cells $icg $resets ::eco_reset_cache]]
  }
  set shared {}
  set private {}
  dict for {name inst} $cells {
    set other 0
    foreach end [cone_ends $inst] {
      if {![dict exists $lost_enables $end]} {
        set other 1
      }
    }
    if {$other} {
      dict set shared $name $inst
    } else {
      dict set private $name $inst
    }
  }
  puts "reset gating: [dict size $cells] cells carry the reset term to [llength $lose] gates, [dict size $shared] of them also serve other logic"

  # Copies of the shared cells, inputs first.
  set eco_copies {}
  dict for {name inst} $shared {
    copy_shared $inst $shared $resets
  }

  # Cells and enables that lose the term.
  dict for {name inst} $private {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[dict exists $resets [$net getName]]} {
        tie_input $iterm [dict get $resets [$net getName]]
        continue
      }
      move_to_copy $iterm $shared
    }
  }
  foreach icg $lose {
    move_to_copy [$icg findITerm ENA] $shared
  }
}

proc move_to_copy {iterm shared} {
  global eco_copies
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {$driver eq ""} return
  set name [[$driver getInst] getName]
  if {![dict exists $shared $name]} return
  set copy_net [dict get $eco_copies $name]
  lappend ::eco_moved [list [pin_name $iterm] [$net getName] [$copy_net getName]]
  $iterm disconnect
  $iterm connect $copy_net
}

proc copy_shared {inst shared resets} {
  global eco_copies
  set name [$inst getName]
  if {[dict exists $eco_copies $name]} {
    return [dict get $eco_copies $name]
  }
  set outputs [output_iterms $inst]
  if {[llength $outputs] != 1} {
    error "reset gating: $name has [llength $outputs] outputs"
  }
  incr ::eco_copy_count
  set copy [new_cell [[$inst getMaster] getName] eco_reset_copy_$::eco_copy_count $inst]
  set out [new_net eco_reset_copy_net_$::eco_copy_count]
  dict set eco_copies $name $out
  lappend ::eco_copied [list $name [$copy getName] [[$inst getMaster] getName]]
  [$copy findITerm [[[lindex $outputs 0] getMTerm] getName]] connect $out
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$copy findITerm [[$iterm getMTerm] getName]]
    set driver [net_driver $net]
    if {[dict exists $resets [$net getName]]} {
      $pin connect $net
      tie_input $pin [dict get $resets [$net getName]]
    } elseif {$driver ne "" && [dict exists $shared [[$driver getInst] getName]]} {
      $pin connect [copy_shared [$driver getInst] $shared $resets]
    } else {
      $pin connect $net
    }
  }
  return $out
}
