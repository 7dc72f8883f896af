set database $::env(FLAT_DATABASE)
set out $::env(FLAT_STANDIN)
if {![file readable $database]} {
  error "no database $database"
}

foreach lib [concat $::env(LIB_FILES_SLOW) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
read_db $database
source flow/common/rc.tcl

# STAND-IN FOR A SIGN-OFF RUN
# The netlist and the estimated parasitics go where a full run keeps its own.
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells {TAPCELL* FILLER*} $out/layout/final.v

# The kit has one set of wire values, so the slow and the fast corner share the
# estimate.
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
puts "flat_placed: $database as $out"
