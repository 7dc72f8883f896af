source flow/aln_top/setup.tcl

# The released routed top, timed with the changed tile's views, with its
# extraction for the slack before the change.
read_db $::env(ECO_START)/6_final.odb
source flow/aln_top/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START)/6_final.spef
}

# GATES
# The five gates whose registers have a synchronous reset keep the term. The
# gates that synthesis adds for register enables are not the wrapper's and keep
# their enables as they are.
set keep {
  u_config.u_pending_gate.u_icg
  u_image_writer.u_position_gate.u_icg
  u_rasterizer.u_gate_clear.u_icg
  u_ring.u_shift_gate.u_icg
  u_ring.u_holding_gate.u_icg
}
set expected_lose 88

# RESETS
# The synchronized core reset, and the one-cycle-late copy of it that each
# lane's second broadcast stage takes. Both leave their registers inverted, so
# those nets are low while the reset is inactive.
set reset_roots {}
foreach {pattern count} {u_core_reset_sync.stage2* 1 lane_rst_n* 8} {
  set names [lsearch -inline -glob -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $names] != $count} {
    error "reset gating: [llength $names] reset registers match $pattern, not $count"
  }
  foreach name $names {
    lappend reset_roots [[[[ord::get_db_block] findInst $name] findITerm QN] getNet] 0
  }
}

# COVERAGE PAIR
# The clear writes the coverage pair only once the reset has ended: the access
# enables of both SRAMs (ce_in, we_in) are gated by the reset or the end of the
# clear, from the clear flag's inverted output and the nearest net of the core
# reset that is high while the reset is inactive.
proc level_edits {} {
  global reset_roots
  set block [ord::get_db_block]
  set core_resets [reset_nets [lindex $reset_roots 0] [lindex $reset_roots 1]]
  set flags [lsearch -inline -glob -all [lmap inst [$block getInsts] {$inst getName}] {u_rasterizer.clearing$*}]
  if {[llength $flags] != 1} {
    error "coverage pair: no single clear flag ($flags)"
  }
  set flag [$block findInst [lindex $flags 0]]
  set clearing_low [$flag findITerm QN]
  if {$clearing_low eq "NULL"} {
    error "coverage pair: the clear flag [$flag getName] has no inverted output"
  }
  lassign [$flag getLocation] flag_x flag_y
  set nearest ""
  dict for {name value} $core_resets {
    if {$value != 1} continue
    set driver [net_driver [$block findNet $name]]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $name
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "coverage pair: no reset net is high while the reset is inactive"
  }

  set access [new_cell OR2x2_ASAP7_75t_R eco_cov_access $flag]
  set access_net [new_net eco_cov_access_net]
  [$access findITerm A] connect [$block findNet $nearest]
  [$access findITerm B] connect [$clearing_low getNet]
  [$access findITerm Y] connect $access_net
  puts "coverage pair: access = $nearest | [[$clearing_low getNet] getName] ([$flag getName]/QN) by eco_cov_access"

  set memories [lsort [lsearch -inline -glob -all [lmap inst [$block getInsts] {$inst getName}] {u_cov_[ab].*u_macro}]]
  if {[llength $memories] != 2} {
    error "coverage pair: [llength $memories] coverage SRAMs found"
  }
  set index 0
  foreach name $memories {
    set memory [$block findInst $name]
    foreach pin {ce_in we_in} {
      set iterm [$memory findITerm $pin]
      set old [$iterm getNet]
      incr index
      set gate [new_cell AND2x2_ASAP7_75t_R eco_cov_gate_$index [[net_driver $old] getInst]]
      set net [new_net eco_cov_gate_net_$index]
      [$gate findITerm A] connect $old
      [$gate findITerm B] connect $access_net
      [$gate findITerm Y] connect $net
      $iterm disconnect
      $iterm connect $net
      lappend ::eco_moved [list "$name/$pin" [$old getName] [$net getName]]
      puts "coverage pair: $name/$pin = [$old getName] & access by eco_cov_gate_$index"
    }
  }
}

source flow/common/eco/reset_gating.tcl
source flow/common/eco/reset_change.tcl
