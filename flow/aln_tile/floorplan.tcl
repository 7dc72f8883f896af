source flow/aln_tile/setup.tcl

# DESIGN
source flow/common/lef.tcl
source flow/common/corners.tcl
read_verilog $build/synth/aln_tile.v
link_design aln_tile
read_sdc $sdc
source flow/common/rc.tcl

# UTILIZATION
# Flops count at the size of their scan twins, which they become below. Taps are
# estimated from the row count and the tap distance, and the utilization is
# measured again once they are placed.
set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![matches_any [$inst getName] $scan_exclude]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set taps [expr {($core_height / $row_height) * (2 + $core_width / (2 * $tap_distance))}]
set used [expr {($cell_area + $taps * $tap_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %.1f um2 of cells, utilization %.1f%% (target %.0f%%)" \
  $die_width $die_height $core_width $core_height $cell_area [expr {100 * $used}] [expr {100 * $utilization}]]

# The placer cannot spread the cells below their own density, so a netlist that
# needs more of the frozen core than the placement density stops here.
if {$used > $place_density} {
  error [format "floorplan: the netlist needs %.1f%% of the frozen core, above the placement density of %.0f%%; the outline no longer fits" \
    [expr {100 * $used}] [expr {100 * $place_density}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SCAN FLOPS
scan_swap scan_en $scan_exclude

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

report_stage 1_floorplan
save_stage 1_floorplan
