
# TILE FEED
# At 833 ps each tile draws 9.2 mW, and the top's drop at the far tiles reached
# 14.6 mV against the 14.49 mV of its 2.3% share. M6 straps at a quarter of the
# rail pitch over every tile, joined to the tile's M5 pins and to M7, feed the
# tiles from four times as many points. Only this grid is added; the one built
# above stays as it is, and so do the pins.
pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name tile_feed -macro -cells aln_tile -grid_over_boundary
add_pdn_stripe -grid tile_feed -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$rail_strap_pitch / 4}] \
  -offset [expr {$rail_strap_pitch / 16}]
add_pdn_connect -grid tile_feed -layers {M5 M6}
add_pdn_connect -grid tile_feed -layers {M6 M7} -cut_pitch 0.078
pdngen -dont_add_pins
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 2_pdn
save_stage 2_pdn
