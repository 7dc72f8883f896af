source flow/aln_top/setup.tcl

read_db $build/1_floorplan.odb
source flow/common/corners.tcl
read_sdc $sdc
source flow/common/rc.tcl

set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps over the rows, then M7 and the M8/M9 mesh
# over the whole L. M9 is where the supply comes in, so its straps are the pins.
# M6 runs at half the M5 pitch, which doubles the vias into the tiles' M5 pins:
# a tile draws about twice the current per area of the logic around it.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset [expr {$rail_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$rail_strap_pitch / 2}] -offset [expr {$rail_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $upper_strap_pitch -offset [expr {3 * $upper_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's cuts between these layers stand closer than the kit's rule for V6 to
# V8, so the pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# Each tile's supply pins are its M5 straps, joined from the M6 straps that
# cross it.
define_pdn_grid -name tiles -macro -cells aln_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMS
# The SRAMs' supply pins run along M4. M5 straps over each macro join them to
# the M6 straps above. The grid's halo is half the rows' halo, so that the rails
# of the cut rows still meet the core's straps.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_256x32} -halo [expr {$halo / 2}] -grid_over_pg_pins
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.16
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# PINS
# Placed after the grid so that they keep off its straps. The edges come from
# the tiles and the notch, as the floorplan left them.
proc box_microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
proc inst_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "pins: no instance $name"
  }
  return [box_microns [$inst getBBox]]
}
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

set die [box_microns [$block getDieArea]]
set notch {}
foreach blockage [$block getBlockages] {
  set box [box_microns [$blockage getBBox]]
  if {[lindex $box 2] == [lindex $die 2] && [lindex $box 3] == [lindex $die 3]} {
    set notch $box
  }
}
if {$notch eq {}} {
  error "pins: no notch blockage at the die's north-east corner"
}
lassign $notch notch_x notch_y

# The image bus enters at the notch's inner corner: valid, last, ready and the
# lower half of the data up the notch's west edge on M4, the upper half along
# its south edge on M3. Neither layer carries the grid. The pins stand 12 (M4)
# and 16 (M3) tracks apart, and end 0.1 um short of the notch, because the
# notch's obstruction counts as metal for the spacing rules.
set pin_pitch 0.576
set pin_length 0.288
set corner_gap 1.08
set edge_gap 0.1
set west_edge [port_names {img_valid img_last img_ready}]
set south_edge {}
for {set bit 0} {$bit < 128} {incr bit} {
  if {$bit < 64} {
    lappend west_edge "img_data\[$bit\]"
  } else {
    lappend south_edge "img_data\[$bit\]"
  }
}
if {[llength [port_names {img_*}]] != [llength $west_edge] + [llength $south_edge]} {
  error "pins: the image ports are not img_valid, img_last, img_ready and img_data\[127:0\]"
}

# Grid vias near the notch carry M3 and M4 pads, so a pin that would touch one
# moves on to the next slot.
set keep_off {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getTopLayer] getRoutingLevel] < 3 || [[$via getBottomLayer] getRoutingLevel] > 4} continue
      lassign [box_microns $sbox] x0 y0 x1 y1
      if {$x1 < $notch_x - 1 || $y1 < $notch_y - 1} continue
      if {$x0 > $notch_x + 1 && $y0 > $notch_y + 1} continue
      lappend keep_off [list $x0 $y0 $x1 $y1]
    }
  }
}
proc clear_of {box boxes} {
  lassign $box x0 y0 x1 y1
  set space 0.1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 + $space && $a0 < $x1 + $space && $y0 < $b1 + $space && $b0 < $y1 + $space} {
      return 0
    }
  }
  return 1
}

set slot 0
foreach name $west_edge {
  while 1 {
    set y [expr {$notch_y + $corner_gap + $slot * $pin_pitch}]
    set y [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
    set x1 [expr {$notch_x - $edge_gap}]
    incr slot
    if {[clear_of [list [expr {$x1 - $pin_length}] [expr {$y - 0.012}] $x1 [expr {$y + 0.012}]] $keep_off]} break
  }
  place_pin -pin_name $name -layer M4 -pin_size [list $pin_length 0.024] \
    -location [list [expr {$x1 - $pin_length / 2}] $y]
}
set slot 0
foreach name $south_edge {
  while 1 {
    set x [expr {$notch_x + $corner_gap + $slot * $pin_pitch}]
    set x [expr {round(($x - 0.009) / 0.036) * 0.036 + 0.009}]
    set y1 [expr {$notch_y - $edge_gap}]
    incr slot
    if {[clear_of [list [expr {$x - 0.009}] [expr {$y1 - $pin_length}] [expr {$x + 0.009}] $y1] $keep_off]} break
  }
  place_pin -pin_name $name -layer M3 -pin_size [list 0.018 $pin_length] \
    -location [list $x [expr {$y1 - $pin_length / 2}]]
}

# Rectangles, ring, clocks other than core_clk and resets come in on the west
# edge along the hub row, results and core_clk leave south along the hub
# column. The tiles' scan ports and scan_en may use the whole west edge. The
# top's own core_clk chains are stitched in slices from south to north, so each
# pair of their ports takes its third of the west edge; the ring's chain stays
# with the ring.
set hub_row_south [lindex [inst_box u_tile0] 3]
set hub_row_north [lindex [inst_box u_tile4] 1]
set hub_west [lindex [inst_box u_tile1] 2]
set hub_east [lindex [inst_box u_tile2] 0]
set_io_pin_constraint -pin_names [port_names {rect_* cfg_* ring_clk core_rst_n ring_rst_n scan_in[19] scan_out[19]}] \
  -region left:$hub_row_south-$hub_row_north
set_io_pin_constraint -pin_names [port_names {res_* core_clk}] -region bottom:$hub_west-$hub_east

set own_chains {}
set third [expr {[lindex $die 3] / 3}]
foreach chain {16 17 18} {
  set low [expr {($chain - 16) * $third}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region left:$low-[expr {$low + $third}]
  lappend own_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set tile_scan {}
foreach name [port_names {scan_*}] {
  if {$name ni $own_chains && $name ni {scan_in[19] scan_out[19]}} {
    lappend tile_scan $name
  }
}
set_io_pin_constraint -pin_names $tile_scan -region left:*
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude top:$notch_x-[lindex $notch 2] -exclude right:$notch_y-[lindex $notch 3]

report_stage 2_pdn
save_stage 2_pdn
