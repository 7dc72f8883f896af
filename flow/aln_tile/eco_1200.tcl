source flow/aln_tile/setup.tcl

# 1.2 GHZ GRADE: THE TILE'S ECO STAGE
# In the grade's copy of the flow this script takes the place of release 1.x's
# ECO stage. It reads the routed tile as that stage does, moves the cells on the
# scan outputs' paths to SLVT, and then repairs as that stage does.
read_db $build/5_route.odb
source flow/common/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/5_route.spef
}

# SCAN OUTPUTS
# Each chain's end crosses the top after the tile: tile 7's second chain takes
# 508 ps of repeaters to the west edge. The tile's own budget leaves these paths
# about 190 ps, so the flow keeps them in RVT, and the flat design then missed
# 833 ps at scan_out[14] (run grade-05). The cells between each chain's last
# register and its port change flavour only: an SLVT cell of ASAP7 has the same
# outline and pins as its RVT and LVT twins, so no wire moves.
set swapped {}
foreach port [get_ports scan_out*] {
  set path [find_timing_paths -to $port -path_delay max -corner slow]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} flavour]} continue
    if {[[ord::get_db] findMaster $flavour] eq "NULL"} {
      error "no master $flavour for [get_full_name $inst]"
    }
    replace_cell $inst $flavour
    lappend swapped "[get_full_name $inst] $master to $flavour"
  }
}
if {[llength $swapped] == 0} {
  error "no cell on the scan outputs' paths to move to SLVT"
}
puts "eco: scan outputs, [llength $swapped] cells moved to SLVT before the repair: [join $swapped {, }]"
foreach port [get_ports scan_out*] {
  puts [format "eco: %s setup slack %.1f ps at the slow corner" [get_full_name $port] \
    [get_property [find_timing_paths -to $port -path_delay max -corner slow] slack]]
}

# REPAIR
source flow/common/eco/repair.tcl
