source flow/aln_top/setup.tcl

read_db $build/2_pdn.odb
source flow/common/corners.tcl
read_sdc $sdc
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# The top's scan ports are on the west edge, so its chains start and end there.
scan_stitch $scan_chains $scan_band west

# PORT BUFFERS
# Every port that switches gets a buffer beside its pin, so that no port meets
# logic directly. The scan ports are joined to their chains by now.
estimate_parasitics -placement
buffer_ports

# REPAIR AND LEGALIZATION
# Setup repair already here, because the trees that placement builds for scan_en
# across the die to the far tiles come out some 300 ps slow, and the blur's
# products miss by up to 70 ps. -skip_pin_swap keeps the synthesized logic as it
# is, so the equivalence check of the placed netlist stays short. The paths as
# placed are kept for judging the RTL.
repair_design
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -fields {cap fanout} -digits 1 > $build/reports/3_place.unrepaired.rpt
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
check_stage

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place

# CONGESTION
# A trial global route for the overflow; the saved database stays unrouted.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_report_file $build/reports/3_place.congestion.rpt
