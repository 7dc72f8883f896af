source flow/aln_tile/setup.tcl

read_db $build/1_floorplan.odb
source flow/common/corners.tcl
read_sdc $sdc
source flow/common/rc.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# Rails on M1 and M2 under every row, and M5 straps that are also the tile's
# supply pins, which the top reaches from M6.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# PINS
# Placed after the grid so that they keep off its straps.
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names [lsort -dictionary -unique $names] -region top:* -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude bottom:*

report_stage 2_pdn
save_stage 2_pdn
