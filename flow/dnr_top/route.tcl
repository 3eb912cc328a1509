# Top-level detailed routing

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/dnr_top/figures.tcl
source $::env(FLOW_DIR)/dnr_top/settings.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# libraries of both corners and the global routes
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [corner_libs [string toupper $corner] $flavours] $memory_libs $tile_views/dnr_tile_$corner.lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $results/5_1_grt.odb
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# detailed routes
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/5_route_drc.rpt -verbose 1

# Long clock branches come out faster when routed than the tree builder
# priced them, and the output stage's control registers, in the corner
# farthest from the clock port, came 39 ps ahead of the mean arrival at SS.
# Each leaf buffer of port registers that early gets a delay buffer in
# front. Only the new buffers are placed, and the changed nets are routed
# again.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
set leaves [early_port_leaves $port_skew_bound]
if {[llength $leaves]} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  global_route -start_incremental
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set input [sta::db_to_sta_pin [$leaf findITerm A]]
    insert_buffer -load_pins $input -buffer_cell $clock_delay_buffer \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name port_delay -net_name port_delay
  }
  detailed_placement
  foreach inst $fixed { $inst setPlacementStatus PLACED }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/5_route_drc.rpt -verbose 1
  global_connect
}
puts "route: [llength $leaves] leaf buffers of early port registers delayed"

# One change to the routed clock. Only new cells are placed, and the nets
# that lost their wires are routed again and extracted.
# The cells are freed again by name, since a change may remove one.
proc routed_round {change} {
  global bottom_layer top_layer reports results rcx_rules
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed [$inst getName]
    }
  }
  global_route -start_incremental
  eval $change
  detailed_placement
  foreach name $fixed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/5_route_drc.rpt -verbose 1
  global_connect
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $results/5_route.spef
  read_spef $results/5_route.spef
}

# Balance the tiles once more on the routed wires, which the global routes
# foretold 13 ps in the tiles' favour. The flow's extraction also reads the
# trunk faster than sign-off's, so its offset takes an allowance.
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
balance_routed_tiles $tile_extraction_allowance routed_round

# Repair setup and hold on the extracted wires. The layout tool's repair
# on routed wires stands in its hook, and its reroutes are checked again.
set drc_report $reports/5_route_drc.rpt
if {[info exists ::env(ROUTE_HOOK)]} {
  source $::env(ROUTE_HOOK)
  set drc_report $reports/5_route_repair_drc.rpt
  drt::check_drc -output_file $drc_report
}

# Stop here if the router left markers: a later stage would only hide them.
set markers [count_markers $drc_report]
puts "route: $markers router violations"
if {$markers > 0} { error "route: router violations are left, see $drc_report" }
check_antennas -report_file $reports/5_route_antennas.txt

# Save before extraction, which drops the router's patches.
write_db $results/5_route.odb
write_def $results/5_route.def

# timing on the extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $reports/5_route_setup.txt
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded > $reports/5_route_hold_$corner.txt
}
report_wire_length -summary -detailed_route
report_clock_figures route {ss ff}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {[info exists ::env(REPORT_HOOK)]} {
  set stage 5_route
  source $::env(REPORT_HOOK)
}
