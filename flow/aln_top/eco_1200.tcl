source flow/aln_top/setup.tcl

# 1.2 GHZ GRADE: THE TOP'S ECO STAGE
# In the grade's copy of the flow this script takes the place of release 1.x's
# ECO stage. It reads the routed top as that stage does, moves the cells on the
# shortest input port paths to faster flavours, and then repairs as that stage
# does.
read_db $build/5_route.odb
source flow/aln_top/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/5_route.spef
}

# INPUT PORTS
# The clock tree's hold repair pads the rectangle inputs with chains of RVT
# buffers, and each input budget counts from a register near the mean clock
# arrival. This timer and sign-off's pick different registers for it, and on
# one layout sign-off read the rectangle inputs 10.5 ps shorter, 3 ps under
# zero (run grade-08). On every input path with under 25 ps here, buffers move
# from RVT to LVT and the other cells but registers to SLVT. A twin of another
# flavour has the same outline and pins, so no wire moves. The hold buffers'
# paths keep over 40 ps of hold at the fast corner, about three times what the
# faster buffers take from it.
set input_margin 25
set swapped {}
foreach port [all_inputs -no_clocks] {
  foreach path [find_timing_paths -from $port -path_delay max -corner slow -slack_max $input_margin \
                  -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
      if {[regexp {^(BUF|HB)} $master]} {
        set faster {_ASAP7_75t_R$}
        set twin _ASAP7_75t_L
      } else {
        set faster {_ASAP7_75t_(R|L)$}
        set twin _ASAP7_75t_SL
      }
      if {![regsub $faster $master $twin flavour]} continue
      if {[[ord::get_db] findMaster $flavour] eq "NULL"} {
        error "no master $flavour for [get_full_name $inst]"
      }
      replace_cell $inst $flavour
      lappend swapped "[get_full_name $inst] $master to $flavour"
    }
  }
}
puts "eco: input ports, [llength $swapped] cells moved to a faster flavour before the repair"
foreach line $swapped {
  puts "eco: input ports, $line"
}

# REPAIR
source flow/common/eco/repair.tcl
