# Top-level global routing

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/dnr_top/figures.tcl
source $::env(FLOW_DIR)/dnr_top/settings.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# libraries of both corners and the clock tree
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [corner_libs [string toupper $corner] $flavours] $memory_libs $tile_views/dnr_tile_$corner.lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $results/4_cts.odb
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Global routing stops with an error where overflow is left, so a database
# from this stage routed without overflow.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_report_file $reports/5_1_congestion.rpt

# Balance the tile trunk again on the routes' parasitics, which foretell
# the routed trunk far better. Routed, the trunk came out 25 ps faster than
# the placement's estimate.
estimate_parasitics -global_routing
balance_tiles {estimate_parasitics -global_routing} \
  {{global_route -start_incremental} {detailed_placement; global_route -end_incremental}}

# repair on the routes' parasitics
# Sign-off holds the nets that test_mode keeps constant to the slew and
# capacitance limits too, where the repair would see no transition, so the
# design rules are repaired with test_mode free and its case set again after.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion.rpt
check_placement

# antennas on the routes
check_antennas -report_file $reports/5_1_antennas.txt

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $reports/5_1_grt_setup.txt
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded > $reports/5_1_grt_hold_$corner.txt
}
report_wire_length -summary -global_route
report_design_area
report_vt_share
report_clock_figures grt {ss ff}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {[info exists ::env(REPORT_HOOK)]} {
  set stage 5_1_grt
  source $::env(REPORT_HOOK)
}

write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
write_guides $results/5_1_grt.guide
