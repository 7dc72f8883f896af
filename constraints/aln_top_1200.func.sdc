# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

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
# Budgets count from the mean clock arrival at the top's registers, in both
# directions, the returning ready included.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set image_in [get_ports {img_valid img_data* img_last}]
set_input_delay {*}$core_outside -max 330 $image_in
set_input_delay {*}$core_outside -min 0 $image_in
set_output_delay {*}$core_outside -max 330 [get_ports img_ready]
set_output_delay {*}$core_outside -min 0 [get_ports img_ready]

set rectangle_in [get_ports {rect_valid rect_data*}]
set_input_delay {*}$core_outside -max 470 $rectangle_in
set_input_delay {*}$core_outside -min 0 $rectangle_in
set_output_delay {*}$core_outside -max 470 [get_ports rect_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rect_ready]

set result_out [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -max 425 $result_out
set_output_delay {*}$core_outside -min 0 $result_out
set_input_delay {*}$core_outside -max 425 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]

# The scan ports carry no function, but the enable stays free here so that the
# layout repairs the shift paths too. The enable crosses the die (about 520 um to
# the far tiles) and then each tile's own tree (about 290 ps), so the ports keep
# 100 ps of the period outside. That is the clock-to-output and short wire of a
# test controller's register beside the block, which the faster clock does not
# shorten.
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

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
# within one core period. The copy on the first clock after a core reset does
# not wait for the toggle, and a load that it meets is copied again once its
# toggle arrives. Hold is meaningless between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 833
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# CORE TO RING
# Only the scan enable crosses this way, into the ring's clock gates and scan
# flops, and it holds still in operation. One core period bounds its tree
# without timing it against the ring's unrelated edges.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 833
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ASYNCHRONOUS RESETS
# Each reset pin reaches only the asynchronous inputs of its reset synchronizer.
# Its assertion is bounded to one core period, and release is taken care of by
# the synchronizer, so there is no hold requirement.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] 833
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
