# LAYOUT PICTURE
source flow/common/lef.tcl
read_def $::env(PICTURE_DEF)

# At 800 pixels across the top a standard cell is under a pixel and is not
# drawn, so the placement shows as its density map over the macros and pins.
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_FILE)
