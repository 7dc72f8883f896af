source flow/aln_tile/setup.tcl

read_db $build/3_place.odb
source flow/common/corners.tcl
read_sdc $sdc
source flow/common/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every port that switches gets a buffer next to its pin, so that the top sees
# one known load and drive at each.
estimate_parasitics -placement
buffer_ports
detailed_placement

# CLOCK TREE
# The port registers must stay within 30 ps of the mean arrival, so the skew is
# bounded well inside that and the builder spends none of it on data paths.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 20

# A gate with a handful of registers can be left without a buffer of its own,
# which the sign-off check reads as a missing tree.
set block [ord::get_db_block]
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name [$inst getName]_leaf -net_name [$inst getName]_leaf
    incr gate_buffers
  }
}
puts "cts: $gate_buffers clock gates given a leaf buffer"

# TIMING REPAIR
# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_cts -out_file $build/reports/4_cts.tree.rpt

# Setup keeps 20 ps in hand, about what extraction and the top's flat timing
# may take from the estimates.
repair_design
repair_timing -setup -setup_margin 20

# Hold is repaired at both corners with a margin for the difference between
# placement estimates and extracted wires.
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
