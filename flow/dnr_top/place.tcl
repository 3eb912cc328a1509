# Top-level placement

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/dnr_top/settings.tcl
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# libraries and floorplan
foreach lib [concat [corner_libs SS $flavours] $macro_libs] { read_liberty $lib }
read_db $results/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $rc_file
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers

# The flow times functional and shift paths in one session, so scan_en is
# left free here and the shift paths get their repairs too.
unset_case_analysis [get_ports scan_en]

# The layout tool's repair settings stand in its hook.
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
}

# first placement, for the scan order
global_placement -density $place_density -skip_io
source $::env(FLOW_DIR)/dnr_top/chains.tcl

# port buffers
buffer_ports -inputs -outputs

# The enable gets a tree of its own after placement, so the repairs of
# timing-driven placement must leave it alone.
source $::env(FLOW_DIR)/dnr_top/scan_enable.tcl
set enable [enable_net]
$enable setDoNotTouch 1

# timing-driven placement
global_placement -timing_driven -routability_driven -density $place_density

# scan enable tree
$enable setDoNotTouch 0
build_enable_tree $scan_enable_levels

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# reports
estimate_parasitics -placement
set reports $results/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_cell_usage -verbose > $reports/place_cells.txt
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# supply pins of the new buffers and scan cells
global_connect

write_db $results/3_place.odb
write_def $results/3_place.def
