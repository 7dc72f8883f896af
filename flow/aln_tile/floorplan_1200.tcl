
# PINS
# The grade keeps release 1.1's pins. Each is placed and fixed from the plan that
# make grade-pin-plan took from release 1.1's routed layout, and the pin placer
# of the grid stage then leaves it there.
source flow/common/grade/pins.tcl
source flow/aln_tile/pins_1200.tcl
place_planned_pins $pin_plan
save_stage 1_floorplan
