# CLOCK
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# The outputs drive the top's channel wires, so their slew is limited to keep the
# tile's timing view close to what the top sees.
set_max_transition 100 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the tile's registers, and every
# data port has a register at the tile's edge, so the tile needs little of them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The top's last broadcast stage stands at the channel edge that faces the tile's
# pins. Its clock-to-output at SS (about 90 ps at the load of a channel wire), one
# repeater and the channel (about 40 ps) and a skew allowance between the levels
# (60 ps) need under 200 ps, at any period. Half the period goes to each side. The
# synchronized reset comes the same way, from a register of the top next to the
# tile.
set broadcast [get_ports {bc_* core_rst_n}]
set_input_delay {*}$outside -max 415 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# The read-out runs straight between the unload at the hub and the tile, about two
# tile pitches for the far tiles. Clock-to-output (90 ps), 250 um of repeated wire
# (150 ps), the unload's select and setup (100 ps) and the skew allowance (60 ps)
# take 400 ps on the top's side. The tile's side took 180 ps at 833 ps, so the
# remaining 253 ps are split evenly and the top gets 525 ps.
set_input_delay {*}$outside -max 525 [get_ports sc_shift]
set_input_delay {*}$outside -min 0 [get_ports sc_shift]
set_output_delay {*}$outside -max 525 [get_ports sc_score*]
set_output_delay {*}$outside -min 0 [get_ports sc_score*]

# The scan enable stays free here, so that placement and repair also see the
# shift paths. It has to reach every flop and clock gate of the tile, so it gets
# the broadcast budget as well.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 415 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 415 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
