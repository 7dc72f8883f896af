# SETTINGS FROM MAKE
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# The first Liberty file sets the units (ps, fF), so the macros' files come last.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF_FILES) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# WIRES
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# REGISTERS AND CLOCK GATES
# Registers stay as written so that the register-by-register checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# DESIGN
if {[llength $::env(SYNTH_RESETS)]} {
  set_reset_inputs $::env(SYNTH_RESETS)
}
set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages

# REPORTS AND NETLIST
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt
report_cell_usage -flat > $out/cells.rpt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
