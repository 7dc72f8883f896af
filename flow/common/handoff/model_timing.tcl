# The timing view alone, as the one instance of a wrapper with the same ports.
read_liberty $::env(VIEW_LIB)
read_verilog $::env(WRAPPER)
link_design handoff_wrapper
read_sdc $::env(PORT_SDC)
source flow/common/handoff/port_slack.tcl
