# CELLS AND PORTS OF THE DATABASE
# Cells without a signal pin (taps, fill, decaps) are left out, as the netlists
# leave them out.
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals} {
    dict incr counts [$master getName]
  }
}
dict for {name count} $counts {
  puts "database_cells $name $count"
}
set signal_ports 0
set supply_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_ports
  } else {
    incr signal_ports
  }
}
puts "database_ports signal $signal_ports supply $supply_ports"
