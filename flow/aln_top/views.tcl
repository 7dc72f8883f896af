source flow/aln_top/setup.tcl

# One corner a session, with the tile's view of that corner: with several
# loaded, every view would get the slow corner's clock-to-output.
read_db $build/6_final.odb
source flow/aln_top/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source flow/common/rc.tcl
read_spef $build/6_final.spef
write_timing_model -library_name aln_top_$::env(CORNERS) $::env(VIEW_LIB)
