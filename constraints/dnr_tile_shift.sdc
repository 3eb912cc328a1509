# Tile constraints, scan shift

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# The enable is held high through the shift, so every flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# every port against the tester
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The chain and hub ports face the neighbouring tiles and the hub in the
# shift too, so they keep the functional mode's share of hold.
set_input_delay {*}$outside -min 20 [get_ports {wt_in_*}]
set_input_delay {*}$outside -min 20 [get_ports {act_data* rst_n}]
set_output_delay {*}$outside -min -30 [get_ports {wt_out_*}]
