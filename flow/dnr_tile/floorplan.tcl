# Tile floorplan

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/dnr_tile/settings.tcl
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# libraries and netlist
read_lef $tech_lef
foreach lef [cell_lefs $flavours] { read_lef $lef }
foreach lib [corner_libs SS $flavours] { read_liberty $lib }
read_verilog $results/1_synth.v
link_design dnr_tile
read_sdc $::env(SDC_FILE)
source $rc_file

# expected placed area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match DFFHQN* [$master getName]]} { incr flops }
}
set placed_area [expr {($cell_area + $flops * $scan_flop_area) * (1 + $layout_growth)}]

# frozen core outline, on the row and site grid
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set rows [expr {round($core_height / $row_height)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || $rows % 2 || abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is off the row and site grid"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %d cells of %.1f um2, %d flops, expected placed area %.1f um2" \
  [llength [$block getInsts]] $cell_area $flops $placed_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, %.0f%% of the core expected" \
  $core_width $core_height $rows $die_width $die_height [expr {100 * $placed_area / $core_width / $core_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Bit of a port name, or -1 for a scalar
proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
  return -1
}

# weight chain pins
# The chain passes east through every tile, so each wt_out pin sits at the
# height of its wt_in pin and faces the next tile's across the channel. The
# data bytes go from south to north with the control word in the middle.
set data {}
set control {}
foreach bterm [$block getBTerms] {
  if {![regexp {^wt_in_(.*)$} [$bterm getName] -> signal]} continue
  if {[string match data* $signal]} {
    lappend data $signal
  } else {
    lappend control $signal
  }
}
set data [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} $data]
set half [expr {[llength $data] / 2}]
set chain [concat [lrange $data 0 $half-1] [lsort $control] [lrange $data $half end]]

set side_span [expr {0.9 * $core_height}]
set side_pitch [expr {$side_span / ([llength $chain] - 1)}]
set y [expr {$die_height / 2 - $side_span / 2}]
foreach signal $chain {
  place_pin -pin_name wt_in_$signal -layer $side_pin_layer -location [list 0 $y] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
  place_pin -pin_name wt_out_$signal -layer $side_pin_layer -location [list $die_width $y] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
  set y [expr {$y + $side_pitch}]
}

# check that the pins face each other
foreach signal $chain {
  set west [[[$block findBTerm wt_in_$signal] getBBox] yCenter]
  set east [[[$block findBTerm wt_out_$signal] getBBox] yCenter]
  if {$west != $east} { error "floorplan: wt_in_$signal and wt_out_$signal lie at different heights" }
}

# feeder, collector, clock, reset and scan pins
# The north edge takes every other port, in this order from west to east.
set north_order {scan_in scan_en rst_n act_data clk res_valid res_data scan_out}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match wt_* $name] || [$bterm getSigType] in {POWER GROUND}} continue
  set group [lsearch -exact $north_order [regsub {\[\d+\]$} $name ""]]
  if {$group < 0} { error "floorplan: port $name has no place on the north edge" }
  lappend north [list $group [bit_of $name] $name]
}
set north [lsort -integer -index 1 $north]
set north [lsort -integer -index 0 $north]

set x [expr {$die_width / 2 - $north_pin_pitch * ([llength $north] - 1) / 2}]
foreach port $north {
  place_pin -pin_name [lindex $port 2] -layer $north_pin_layer -location [list $x $die_height] \
    -pin_size [list 0.024 $pin_length] -force_to_die_boundary
  set x [expr {$x + $north_pin_pitch}]
}

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# power grid
source $::env(FLOW_DIR)/dnr_tile/grid.tcl

# scan flops
source $::env(FLOW_DIR)/common/scan.tcl
scan_swap scan_en

# Connect the supplies again, because the swapped flops are new instances.
global_connect

# check and save
report_design_area
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
