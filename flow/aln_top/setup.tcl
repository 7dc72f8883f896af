set build $::env(TOP_BUILD)
set sdc constraints/aln_top.func.sdc

source flow/common/stage.tcl
source flow/common/scan.tcl

# FLOORPLAN
# Standard cells, taps and macros (tiles whole) over the core of the L without
# the notch, on the netlist that enters placement.
set utilization 0.54
# A margin of 2.16 um puts the core's corner on the sites, the rows and the M4
# and M5 tracks at once.
set core_margin 2.16

# OUTLINE
# Frozen with the RTL: the bounding box of the L, the hub row and column, and the
# notch's south-west corner in die coordinates. The notch runs to the die's
# north-east corner.
set die_width 525.312
set die_height 226.8
set hub_row 127.44
set hub_column 125.28
set notch_x 325.296
set notch_y 118.8

# Plain channel between two tiles, under the specification's 12 um. The east
# channel between T2, T3 and T6, T7 is as wide, and carries the last broadcast
# stages of those four tiles.
set channel 10.8

# Strip of rows between a hub arm's macros and a tile's pin edge, for the last
# broadcast stage of that tile.
set strip 10.8

# Facing SRAMs keep this much between their pin edges, for the logic that reads
# them and the hold buffers on their inputs. The coverage pair is further apart,
# because the rasterizer and the blur both sit between its pin edges.
set pin_channel 10.8
set coverage_channel 21.6

# Ring, reset synchronizers and the rectangle input registers west of the
# coverage pair.
set west_strip 21.6

# Rows are cut this far around every macro.
set halo 2.16

# Taps every 25 um keep every cell well inside the kit's 30 um along its wells.
set tap_distance 25

# POWER GRID
# M7 to M9 share the M5 pitch, so that every bump pad lands on two M9 straps of
# its net and the drop stays inside the top's 2% of the supply.
set rail_strap_pitch 10.8
set upper_strap_pitch 10.8

# PLACEMENT
set place_density 0.60

# SCAN
# The top's own chains: three on core_clk, one on ring_clk. The tiles' chains
# pass through the tiles and need no stitching here. The synchronizers' two
# stages keep their plain flops.
set scan_chains {
  {scan_in[16] scan_out[16] core_clk}
  {scan_in[17] scan_out[17] core_clk}
  {scan_in[18] scan_out[18] core_clk}
  {scan_in[19] scan_out[19] ring_clk}
}
set scan_exclude {*_sync.stage1* *_sync.stage2*}
set scan_band 10.8

# LAST BROADCAST STAGES
# Cells of tile t's last broadcast stage and of its reset register, by name;
# %d is the tile's index. The netlist keeps the brackets of generate blocks
# escaped.
set last_stage_cells {{^g_lane\\?\[%d\\?\]\.u_bc1\.} {^tile_rst_n\\?\[%d\\?\]}}

# LAYERS
# Signals on M1 to M7; M8 and M9 carry only the grid.
set signal_layers M2-M7
set clock_layers M4-M7

# ROUTING
# Share of each signal layer's tracks kept from the global route for the
# detailed router.
set routing_adjustment 0.25
