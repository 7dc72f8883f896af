source flow/aln_top/setup.tcl

read_db $build/4_cts.odb
source flow/aln_top/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The route must close without overflow; a run that does not stops here.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $build/reports/5_1_grt.congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 10 -skip_pin_swap
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_2_route.drc.rpt
set file [open $build/reports/5_2_route.drc.rpt]
puts "5_2_route: [regexp -all {violation type} [read $file]] router violations"
close $file

# FILL
# Every gap is filled, so that each row's wells run unbroken from tap to tap,
# in every threshold flavour, since a gap takes the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database is saved ahead of extraction, which drops the router's patches.
save_stage 5_route
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/5_route.spef
}
report_stage 5_route
