
# MARGIN
# At 833 ps the blur's coefficient products and the broadcast ports came out of
# routing with under 10 ps, which the route's own repair then spends. The grade
# repairs setup again with more in hand before routing, and hold after it.
repair_timing -setup -setup_margin 45 -skip_pin_swap
repair_timing -hold -hold_margin 10 -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
