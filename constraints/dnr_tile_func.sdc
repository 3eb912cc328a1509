# Tile constraints, functional mode

# core clock
create_clock -name clk -period 694 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Scan shift is off in functional operation, so every flop takes its data
# input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# weight chain from the previous tile
# The previous tile holds its chain outputs for 30 ps past its registers'
# mean clock arrival. Less the 10 ps that the two tiles' pins may stand
# apart, 20 ps of that hold is credited here.
set chain_in [get_ports {wt_in_*}]
set_input_delay {*}$outside -max 410 $chain_in
set_input_delay {*}$outside -min 20 $chain_in

# weight chain to the next tile
set chain_out [get_ports {wt_out_*}]
set_output_delay {*}$outside -max 410 $chain_out
set_output_delay {*}$outside -min -30 $chain_out

# feeder and reset from the hub
# The hub's registers are clocked with the tile's flops, and their clock to
# output and the repeated wire to the farthest tile give at least 20 ps.
set hub_in [get_ports {act_data* rst_n}]
set_input_delay {*}$outside -max 360 $hub_in
set_input_delay {*}$outside -min 20 $hub_in

# collector in the hub
set hub_out [get_ports {res_data* res_valid}]
set_output_delay {*}$outside -max 360 $hub_out
set_output_delay {*}$outside -min 0 $hub_out

# The scan chain carries no data in functional operation. Its ports are
# wired to the top's scan ports, which keep 200 ps outside the top, and the
# top's wire to the farthest tile takes another 250 ps.
set_input_delay {*}$outside -max 450 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 450 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
