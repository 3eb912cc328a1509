# Tile clock tree

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/dnr_tile/figures.tcl
source $::env(FLOW_DIR)/dnr_tile/settings.tcl
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# libraries of both corners and the placement
define_corners ss ff
foreach lib [corner_libs SS $flavours] { read_liberty -corner ss $lib }
foreach lib [corner_libs FF $flavours] { read_liberty -corner ff $lib }
read_db $results/3_place.odb
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the tree. The layout tool's bounds on skew and sink slew stand in
# its hook, and without one the tree takes the tool's defaults.
if {[info exists ::env(TREE_HOOK)]} {
  source $::env(TREE_HOOK)
} else {
  clock_tree_synthesis
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the constraints again now that the tree stands, so that the port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

# Stitch the chain again by the clock arrivals of the tree. Stitched by
# place before the tree, its hops went between clock gates' branches that
# the tree clocks apart, and took most of the tile's hold buffers.
estimate_parasitics -placement
scan_restitch scan_in scan_out ff

# legalize the tree's cells
detailed_placement

# tree figures before repair
report_clock_figures tree {ss ff}

# setup, then hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $reports/4_cts_setup.txt
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded > $reports/4_cts_hold_$corner.txt
}
report_cts -out_file $reports/4_cts_tree.txt
report_design_area
report_vt_share
report_gate_levels
report_clock_figures cts {ss ff}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {[info exists ::env(REPORT_HOOK)]} {
  set stage 4_cts
  source $::env(REPORT_HOOK)
}

write_db $results/4_cts.odb
write_def $results/4_cts.def
