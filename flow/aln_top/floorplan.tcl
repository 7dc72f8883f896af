source flow/aln_top/setup.tcl

# DESIGN
source flow/common/lef.tcl
source flow/common/corners.tcl
read_verilog $build/synth/aln_top.v
link_design aln_top
read_sdc $sdc
source flow/common/rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set row_height [ord::dbu_to_microns [$site getHeight]]

# MACROS BY ROLE
# The one instance of a master whose hierarchical name holds the role as a
# whole name, such as u_cov_a in u_cov_a.g_wide.u_macro.
proc find_macro {master_name role} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {[regexp "(^|\[./\])${role}(\[./\]|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name as $role"
  }
  return [lindex $found 0]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "floorplan: no LEF for $master_name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

lassign [master_size aln_tile] tile_width tile_height
lassign [master_size fakeram_256x128] ram_width ram_height
set score_height [lindex [master_size fakeram7_256x32] 1]

# CELL AREA
# Flops count at the size of their scan twins, which they become below. Macros
# and tiles count whole.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![matches_any [$inst getName] $scan_exclude]} {
    set master [$db findMaster $twin]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# Core x from the west: T0, channel, T1, hub column, T2, channel, T3. Core y
# from the south: T0 to T3, hub row, T4 and T5. The notch is the core's
# north-east corner above notch_bottom and east of the hub column, taken to the
# die's edges. The frozen figures must still hold the tiles as placed below.
set hub_west [expr {2 * $tile_width + $channel}]
set hub_east [expr {$hub_west + $hub_column}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set notch_bottom [expr {$notch_y - $core_margin}]
set notch_width [expr {$core_width - $hub_east}]
set pair_width [expr {2 * $ram_width + $pin_channel}]
foreach {name frozen built} [list \
  "core width" $core_width [expr {$hub_east + 2 * $tile_width + $channel}] \
  "core height" $core_height [expr {2 * $tile_height + $hub_row}] \
  "notch's west edge" [expr {$notch_x - $core_margin}] $hub_east \
  "notch's bottom" $notch_bottom [expr {2 * $tile_height + $channel + $strip}]] {
  if {abs($frozen - $built) > 0.001} {
    error [format "floorplan: the frozen %s of %.3f um does not match %.3f um from the tile's abstract" $name $frozen $built]
  }
}

# Taps are estimated from the rows and the tap distance and counted again once
# placed.
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set taps [expr {($core_height / $row_height) * (2 + $core_width / $tap_distance)}]
set l_area [expr {$core_width * $core_height - $notch_width * ($core_height - $notch_bottom)}]
set used [expr {($cell_area + $taps * $tap_area + $macro_area) / $l_area}]
puts [format "floorplan: tile %.3f x %.3f um, hub row %.2f um, hub column %.2f um" \
  $tile_width $tile_height $hub_row $hub_column]
puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um, L %.0f um2, cells %.0f um2, taps about %.0f um2, macros %.0f um2, utilization %.1f%% (target %.0f%%)" \
  $die_width $die_height $notch_width [expr {$core_height - $notch_bottom}] $l_area $cell_area [expr {$taps * $tap_area}] \
  $macro_area [expr {100.0 * $used}] [expr {100.0 * $utilization}]]

# The placer cannot spread the cells below their own density, so a netlist that
# needs more of the frozen L than the placement density stops here.
if {$used > $place_density} {
  error [format "floorplan: the netlist needs %.1f%% of the frozen L, above the placement density of %.0f%%; the outline no longer fits" \
    [expr {100 * $used}] [expr {100 * $place_density}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Die coordinates of a point given in core coordinates.
proc die_x {x} {
  return [expr {$x + $::core_margin}]
}
proc die_y {y} {
  return [expr {$y + $::core_margin}]
}

# NOTCH
# Cut from placement and from routing on every layer, and its rows removed, so
# that no tap, cell, wire or strap lands in it. The row under the notch goes as
# well, because its upper rail would lie half inside the obstruction.
set notch [list [die_x $hub_east] [die_y $notch_bottom] $die_width $die_height]
create_blockage -region $notch
set tech [$db getTech]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer [$tech findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}[lmap value $notch {ord::microns_to_dbu $value}]
}

set notch_x [ord::microns_to_dbu [die_x $hub_east]]
set notch_y [ord::microns_to_dbu [die_y $notch_bottom]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $notch_y || [$box xMax] <= $notch_x} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($notch_x - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# TILES
# Each tile has its pins on its north edge in R0. T0 to T3 keep them north,
# facing the hub row (T0, T1) or the east channel (T2, T3); T4 to T7 are
# mirrored in y, so their pins face south: the hub row (T4, T5) or the east
# channel (T6, T7). Along that edge the score read-out sits apart from the
# broadcast inputs, so the copies on the side of the hub column away from their
# score pins are mirrored in x as well, which brings every tile's score pins
# toward the unload in the hub column.
set tile_master [$db findMaster aln_tile]
set score_pins {}
foreach mterm [$tile_master getMTerms] {
  if {[string match sc_score* [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend score_pins [expr {([$box xMin] + [$box xMax]) / 2.0 / [$tile_master getWidth]}]
  }
}
if {$score_pins eq {}} {
  error "floorplan: the tile has no sc_score pins"
}
set score_west [expr {[tcl::mathop::+ {*}$score_pins] / [llength $score_pins] < 0.5}]
set west_flip [expr {$score_west ? "Y" : ""}]
set east_flip [expr {$score_west ? "" : "Y"}]
set orientations [dict create north R0 "north Y" MY south MX "south Y" R180]

set upper_tiles [expr {$core_height - $tile_height}]
set east_upper [expr {$tile_height + $channel}]
set tile_places [list \
  0 0                                           0            north $west_flip \
  1 [expr {$tile_width + $channel}]             0            north $west_flip \
  2 $hub_east                                   0            north $east_flip \
  3 [expr {$hub_east + $tile_width + $channel}] 0            north $east_flip \
  4 0                                           $upper_tiles south $west_flip \
  5 [expr {$tile_width + $channel}]             $upper_tiles south $west_flip \
  6 $hub_east                                   $east_upper  south $east_flip \
  7 [expr {$hub_east + $tile_width + $channel}] $east_upper  south $east_flip]
# A tile's pins stand on the M5 tracks when its x is a whole number of track
# pitches (48 nm). Rounding down keeps T3 and T7 inside the core.
proc on_tracks {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}
foreach {index x y edge flip} $tile_places {
  set inst [find_macro aln_tile u_tile$index]
  place_macro -macro_name [$inst getName] -location [list [on_tracks [die_x $x]] [die_y $y]] \
    -orientation [dict get $orientations [string trim "$edge $flip"]]
}

# SRAMS
# Pins are on the west edge in R0, so MY turns them east. Every pair faces a
# channel between its pin edges that holds the logic that reads it.
#
# Coverage pair in the hub row by the rasterizer, west of the blur.
set ram_row [expr {$tile_height + ($hub_row - $ram_height) / 2}]
set coverage_a $west_strip
set coverage_b [expr {$coverage_a + $ram_width + $coverage_channel}]
#
# Template pair in the hub row just west of the crossing, beside the feeder.
set template_b [expr {$hub_west - $halo - $ram_width}]
set template_a [expr {$template_b - $pin_channel - $ram_width}]
#
# Image pairs in the north arm on the feeder, one pair per buffer set, with the
# image writer's strip between them and the notch.
set image_row [expr {$notch_bottom + $halo}]
set image_a [expr {$hub_west + $halo}]
set image_b [expr {$image_a + $pair_width + 2 * $halo}]
#
# Score SRAM in the south band of the hub column, pins toward the peak fit.
set score_x [expr {$hub_west + $strip}]
set score_y [expr {($tile_height - $score_height) / 2}]

set ram_places [list \
  fakeram_256x128 u_cov_a      $coverage_a                              $ram_row   MY \
  fakeram_256x128 u_cov_b      $coverage_b                              $ram_row   R0 \
  fakeram_256x128 u_tmpl_a     $template_a                              $ram_row   MY \
  fakeram_256x128 u_tmpl_b     $template_b                              $ram_row   R0 \
  fakeram_256x128 u_img_even_a $image_a                                 $image_row MY \
  fakeram_256x128 u_img_odd_a  [expr {$image_a + $ram_width + $pin_channel}] $image_row R0 \
  fakeram_256x128 u_img_even_b $image_b                                 $image_row MY \
  fakeram_256x128 u_img_odd_b  [expr {$image_b + $ram_width + $pin_channel}] $image_row R0 \
  fakeram7_256x32 u_score      $score_x                                 $score_y   MY]
foreach {master_name role x y orient} $ram_places {
  set inst [find_macro $master_name $role]
  place_macro -macro_name [$inst getName] -location [list [die_x $x] [on_tracks [die_y $y]]] -orientation $orient
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %-28s %-16s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}

# SCAN FLOPS
scan_swap scan_en $scan_exclude

# LAST BROADCAST STAGES
# Each tile's last broadcast stage and reset register are held to the rows along the
# tile's pin edge, so that every tile takes its inputs from registers beside its
# pins. The east channel is shared: its southern half serves T2, T3 and its
# northern half T6, T7. The placer keeps a group only inside a fence, so these
# rows take no other cell. The fences are drawn after the scan swap, which makes
# the flops anew.
set channel_half [expr {($channel - 2 * $halo) / 2}]
foreach {index x y edge flip} $tile_places {
  set box [[find_macro aln_tile u_tile$index] getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if {$edge eq "north"} {
    set y0 [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
    set y1 [expr {$y0 + ($index in {2 3} ? $channel_half : $strip)}]
  } else {
    set y1 [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
    set y0 [expr {$y1 - ($index in {6 7} ? $channel_half : $strip)}]
  }
  set region [odb::dbRegion_create $block last_stage_t$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region last_stage_t$index]
  set members 0
  set patterns [lmap pattern $last_stage_cells {format $pattern $index}]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "floorplan: no cells of the last broadcast stage of u_tile$index"
  }
  puts [format "floorplan: last stage of u_tile%d, %d cells, in %.3f %.3f %.3f %.3f" $index $members $x0 $y0 $x1 $y1]
}

# TAPS
# tapcell cuts the rows around the macros by the halo.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Every signal pin is placed and fixed from the plan that make grade-pin-plan
# took from release 1.1's routed layout, so that a top laid out again keeps the
# chip's pins and pin order, and the pin placer of the grid stage leaves them.
source flow/common/grade/pins.tcl
source flow/aln_top/pins_1200.tcl
place_planned_pins $pin_plan

report_stage 1_floorplan
save_stage 1_floorplan
