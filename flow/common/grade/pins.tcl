# PLANNED PINS
# Every signal pin of the plan gets its shape and is fixed, so that the pin
# placer of the grid stage leaves it where release 1.1 has it.
proc place_planned_pins {plan} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set placed 0
  set cleared {}
  foreach pin $plan {
    lassign $pin name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: the plan's pin $name is no port of [$block getName]"
    }
    if {![dict exists $cleared $name]} {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      dict set cleared $name 1
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
      error "pins: port [$bterm getName] is not in the plan"
    }
  }
  puts "pins: $placed planned pins placed and fixed"
}
