source flow/aln_top/setup.tcl

read_db $build/5_route.odb
source flow/aln_top/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/5_route.spef
}

# REPAIR
source flow/common/eco/repair.tcl
