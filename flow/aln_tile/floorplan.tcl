source flow/aln_tile/setup.tcl

# DESIGN
source flow/common/lef.tcl
source flow/common/corners.tcl
read_verilog $build/synth/aln_tile.v
link_design aln_tile
read_sdc $sdc
source flow/common/rc.tcl

# CORE SIZE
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
set site_width [ord::dbu_to_microns [$site getWidth]]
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

set core_area [expr {$cell_area / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
  set height [expr {sqrt($core_area * $aspect)}]
  set width [expr {$core_area / $height}]
  set taps [expr {($height / $row_height) * (2 + $width / (2 * $tap_distance))}]
  set core_area [expr {($cell_area + $taps * $tap_area) / $utilization}]
}
set rows [expr {int(ceil(sqrt($core_area * $aspect) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %.1f um2 of cells, core %.3f x %.3f um (%d rows of %d sites)" \
  $cell_area $core_width $core_height $rows $sites]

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
