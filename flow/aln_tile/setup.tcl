set build $::env(TILE_BUILD)
set sdc constraints/aln_tile.func.sdc

source flow/common/stage.tcl
source flow/common/scan.tcl

# FLOORPLAN
# Cells and taps over the core, on the netlist that enters placement.
set utilization 0.58

# Two rows of margin keep cells and straps off the die edge, along which the top
# runs its channel wiring.
set core_margin 0.54

# OUTLINE
# Frozen with the RTL: a core of 172 rows of 1,712 sites, twice as wide as it is
# tall, inside the margin.
set die_width 93.528
set die_height 47.520

# Taps every 25 um keep every cell well inside the kit's 30 um along its wells,
# also at the row ends.
set tap_distance 25

# PINS
# Each interface keeps its pins together and in bit order on the north edge; the
# pin placer chooses where along the edge each group goes.
set pin_groups {
  {bc_*}
  {core_clk core_rst_n}
  {sc_*}
  {scan_en scan_in* scan_out*}
}

# POWER GRID
set strap_pitch 10.8

# PLACEMENT
set place_density [expr {$utilization + 0.10}]

# SCAN
# Both chains are on core_clk. Row bands of 2.7 um (ten rows) set the serpentine.
set scan_chains {
  {scan_in[0] scan_out[0] core_clk}
  {scan_in[1] scan_out[1] core_clk}
}
set scan_exclude {}
set scan_band 2.7

# LAYERS
set signal_layers M2-M5
set clock_layers M4-M5
