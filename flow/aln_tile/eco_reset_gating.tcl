source flow/aln_tile/setup.tcl

# The released routed tile, with its extraction for the slack before the change.
read_db $::env(ECO_START)/6_final.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START)/6_final.spef
}

# GATES
# Every gate of the tile loses the reset term: the control registers run on the
# ungated clock, so no register behind a gate has a reset.
set keep {}
set expected_lose 133
set reset_roots [list [[[ord::get_db_block] findBTerm core_rst_n] getNet] 1]

source flow/common/eco/reset_gating.tcl
source flow/common/eco/reset_change.tcl
