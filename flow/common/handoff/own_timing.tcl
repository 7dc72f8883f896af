set level $::env(HANDOFF_LEVEL)

# The database, extraction and corner that the timing view was written from.
read_db $::env(HANDOFF_BUILD)/6_final.odb
if {[file exists flow/$level/corners.tcl]} {
  source flow/$level/corners.tcl
} else {
  source flow/common/corners.tcl
}
read_sdc $::env(PORT_SDC)
source flow/common/rc.tcl
read_spef $::env(HANDOFF_BUILD)/6_final.spef
source flow/common/handoff/port_slack.tcl
