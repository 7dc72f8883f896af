# NETLIST FOR THE EQUIVALENCE CHECK
# The scan outputs, which the RTL ties low, are dropped from this copy; the
# database itself is not written back.
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
foreach name $::env(NETLIST_DROP_PORTS) {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "netlist: no port $name"
  }
  odb::dbBTerm_destroy $port
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
