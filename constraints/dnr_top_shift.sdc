# Top constraints, scan shift

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# mode
# The enable is held high through the shift, so every flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on through the shift, so every memory is held inactive.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10% each way.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# APB domain against the tester: the APB ports, its reset and chain 19
set apb_in [get_ports {apb_* presetn scan_in[19]} -filter "direction == input"]
set apb_out [get_ports {apb_* scan_out[19]} -filter "direction == output"]
set_input_delay {*}$apb -max 2000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 2000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# core domain against the tester: every other port
set core_in [delete_from_list [all_inputs] [concat [get_ports {clk pclk scan_en test_mode}] $apb_in]]
set core_out [delete_from_list [all_outputs] $apb_out]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# clock crossings
# The tester runs clk and pclk without a common phase, and no chain crosses
# between them, so functional crossings keep a bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Towards the APB side the same bound of one shift period holds.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks keep no phase, so crossings have no hold check towards clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The clocks keep no phase, so crossings have no hold check towards pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
