# Top constraints, functional mode

# core clock
create_clock -name clk -period 694 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# mode
# Scan shift is off in functional operation, so every flop takes its data
# input and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the memories' enables follow the logic.
set_case_analysis 0 [get_ports test_mode]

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

# pixel and hidden-state streams
set streams_in [get_ports -filter "direction == input" {s_pix_* s_hid_* m_pix_* m_hid_*}]
set_input_delay {*}$core -max 312 $streams_in
set_input_delay {*}$core -min 0 $streams_in

# motion-vector stream
set vectors_in [get_ports -filter "direction == input" {s_mv_*}]
set_input_delay {*}$core -max 278 $vectors_in
set_input_delay {*}$core -min 0 $vectors_in

# stream outputs, data and tready alike
set streams_out [get_ports -filter "direction == output" {s_pix_* s_hid_* s_mv_* m_pix_* m_hid_*}]
set_output_delay {*}$core -max 347 $streams_out
set_output_delay {*}$core -min 0 $streams_out

# APB registers
set apb_in [get_ports -filter "direction == input" {apb_*}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 [get_ports -filter "direction == output" {apb_*}]
set_output_delay {*}$apb -min 0 [get_ports -filter "direction == output" {apb_*}]

# The scan chains carry no data in functional operation, so the tester
# keeps a short share of the cycle and the wires to the tiles the rest.
# Chain 19 lies in the APB domain and takes the APB budgets.
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[19]}]]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[19]}]]
set_input_delay {*}$core -max 200 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 200 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[19]}]

# resets
# rst_n and presetn are asynchronous. Each is clocked here only so that its
# path to the first synchronizer stage is timed against the bounds below,
# which count from the pin, so the delays leave out the clock tree.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# rst_n enters a synchronizer, so its path keeps a bound of one core clock
# period and no hold check.
set_max_delay 694 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer samples rst_n at any time, so hold has no meaning here.
set_false_path -hold -from [get_ports rst_n]
# presetn enters the APB reset synchronizer, so its path keeps a bound of
# one APB clock period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# The synchronizer samples presetn at any time, so hold has no meaning here.
set_false_path -hold -from [get_ports presetn]

# clock crossings
# clk and pclk are asynchronous, and every crossing passes a handshake or a
# synchronizer. Data from pclk registers must settle within one core clock
# period before the synchronized request is seen.
set_max_delay 694 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Data and requests towards the APB side keep the same bound of one core period.
set_max_delay 694 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks keep no phase, so crossings have no hold check towards clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The clocks keep no phase, so crossings have no hold check towards pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
