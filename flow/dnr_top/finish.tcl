# Top-level finishing

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/dnr_top/figures.tcl
source $::env(FLOW_DIR)/dnr_top/settings.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# libraries of both corners and the routed top
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [corner_libs [string toupper $corner] $flavours] $memory_libs $tile_views/dnr_tile_$corner.lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $results/5_2_eco.odb
source $rc_file

# fill the rows
filler_placement $filler_cells
check_placement

# Connect the fillers, taps and every cell added since placement to the
# supplies.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/6_final_grid_$net.txt
}

# input ports that meet logic without a buffer
puts "final: [llength [bare_inputs]] input ports meet logic without a buffer"

# rule check of the finished wiring
drt::check_drc -output_file $reports/6_final_drc.rpt
set markers [count_markers $reports/6_final_drc.rpt]
puts "final: $markers rule violations"
if {$markers > 0} { error "final: rule violations are left, see $reports/6_final_drc.rpt" }
check_antennas -report_file $reports/6_final_antennas.txt

# Save before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $filler_cells $results/6_final.v

# timing on the extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_final.spef

# The port delays follow the extracted tree, and the loads of the
# constraints need the parasitics read again after them.
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# Stop where a pin breaks its slew or capacitance limit with test_mode free,
# as sign-off judges the nets that it keeps constant.
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -violators > $reports/6_final_design_rules.txt
set stream [open $reports/6_final_design_rules.txt]
set over [regexp -all -line {\(VIOLATED\)$} [read $stream]]
close $stream
puts "final: $over pins over their slew or capacitance limit"
if {$over > 0} { error "final: design rule violations are left, see $reports/6_final_design_rules.txt" }
set_case_analysis 0 [get_ports test_mode]

# reports
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $reports/6_final_setup.txt
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded > $reports/6_final_hold_$corner.txt
}
report_cell_usage -verbose > $reports/6_final_cells.txt
report_design_area
report_vt_share
report_clock_figures final {ss ff}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {[info exists ::env(REPORT_HOOK)]} {
  set stage 6_final
  source $::env(REPORT_HOOK)
}
