source flow/aln_tile/setup.tcl

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output, which hides hold misses at the top.
read_db $build/6_final.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source flow/common/rc.tcl
read_spef $build/6_final.spef
write_timing_model -library_name aln_tile_$::env(CORNERS) $build/aln_tile_$::env(CORNERS).lib
