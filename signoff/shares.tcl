set level $::env(SHARES_LEVEL)
set database $::env(SHARES_DATABASE)
if {![file readable $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]

# CLOCK GATES
# Follows a clock pin's net back through buffers and inverters. Returns 1 when a
# clock gate drives it, 0 when it reaches a port.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName] has an open clock pin"
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on clock net [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      error "clock net [$net getName] is driven by $master"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "clock of [[$iterm getInst] getName] is deeper than $depth cells"
}

# COUNTS
# Registers are the kit's flip-flops. Cells leave out taps and fillers; the area
# counts taps with the cells, and macros and tiles whole.
set registers 0
set gated 0
set cells 0
set slvt 0
set tiles 0
set gated_tiles 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isFiller]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$name eq "aln_tile"} {
      incr tiles
      incr gated_tiles [behind_gate [$inst findITerm core_clk]]
    }
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    incr registers
    incr gated [behind_gate [$inst findITerm CLK]]
  }
}

# AREA OF THE L
# The core without its hard placement blockages, which at the top are the notch.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set blocked 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
  set box [$blockage getBBox]
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$dx > 0 && $dy > 0} {
    set blocked [expr {$blocked + [ord::dbu_to_microns $dx] * [ord::dbu_to_microns $dy]}]
  }
}
set l_area [expr {$core_area - $blocked}]
if {$registers == 0 || $cells == 0 || $l_area <= 0} {
  error "nothing to count in $database"
}

puts [format "shares %s %s: %d registers, %d behind a clock gate, %d cells, %d SLVT, %d tiles, %d tiles behind a clock gate, cells %.1f um2, taps %.1f um2, macros %.1f um2, L %.1f um2 (core %.1f less %.1f blocked)" \
  $level [file tail $database] $registers $gated $cells $slvt $tiles $gated_tiles $cell_area $tap_area $macro_area \
  $l_area $core_area $blocked]
