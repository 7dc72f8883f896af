# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# SCAN SHIFT
# The enable is held high, which selects the scan inputs of every flop and opens
# every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE CLOCK PORTS
# Every port gets the scan budget of 4 ns.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set core_in [get_ports {img_valid img_data* img_last rect_valid rect_data* res_ready}]
set core_out [get_ports {img_ready rect_ready res_valid res_data*}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# RING CLOCK PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_in [get_ports {cfg_in cfg_load scan_in[19]}]
set ring_out [get_ports {cfg_out scan_out[19]}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# RING TO CORE
# The update toggle enters a two-stage synchronizer and the core copies the
# holding register after the synchronized toggle changes, so both must arrive
# within one core period of the functional clock. The copy on the first clock
# after a core reset does not wait for the toggle, and a load that it meets is
# copied again once its toggle arrives. Hold is meaningless between unrelated
# clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 833
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ASYNCHRONOUS RESETS
# Each reset pin reaches only the asynchronous inputs of its reset synchronizer.
# Its assertion is bounded to one core period, and release is taken care of by
# the synchronizer, so there is no hold requirement.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 833
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
