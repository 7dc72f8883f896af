# LAYOUT PICTURE
source flow/common/lef.tcl
read_def $::env(PICTURE_DEF)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# At 800 pixels across the top a standard cell is under a pixel and is not
# drawn, so a placement shows as its density map over the macros and pins, and
# a routed layout as its signal wires without the fill.
if {$routed} {
  save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE_FILE)
} else {
  save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE_FILE)
}
