source flow/aln_tile/setup.tcl

read_db $build/2_pdn.odb
source flow/common/corners.tcl
read_sdc $sdc
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
scan_stitch $scan_chains $scan_band

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_stage

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
