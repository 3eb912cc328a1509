# Top-level clock tree

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/dnr_top/figures.tcl
source $::env(FLOW_DIR)/dnr_top/settings.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# libraries of both corners and the placement
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [corner_libs [string toupper $corner] $flavours] $memory_libs $tile_views/dnr_tile_$corner.lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $results/3_place.odb
read_constraints
source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Take the tiles' clock pins off the clock net. Built with the registers,
# the tiles came 400 ps after the clock port, the registers were held back
# to the tiles' own flops, 640 ps after it, and the memories were put on the
# tiles' branch, ahead of the registers that serve them. Without the tiles
# the memories are clocked with the registers.
set tiles [get_cells -filter "ref_name == dnr_tile" *]
foreach cell $tiles {
  [[sta::sta_to_db_inst $cell] findITerm clk] disconnect
}
puts "clock: [llength $tiles] tile clock pins taken off the clock net"

# Build the registers' tree. The layout tool's bounds and buffers stand in
# its hook, and without one the tree takes the tool's defaults.
if {[info exists ::env(TREE_HOOK)]} {
  source $::env(TREE_HOOK)
} else {
  clock_tree_synthesis
}
set_propagated_clock [all_clocks]

# Give a clock port that still drives its sinks directly one buffer, which
# the tree builder can leave out on a small clock.
foreach port {clk pclk} {
  set net [[$block findBTerm $port] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { incr sinks }
  }
  if {$sinks > 0} {
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer -buffer_name ${port}_root -net_name ${port}_root
    puts "clock: $port drove $sinks sinks directly and got a root buffer"
  }
}

# Places of pins and ports, in microns
proc pin_place {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_place $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [mean $xs] [mean $ys]]
}

# Put one buffer in front of pins of one clock net and return its input.
set clock_cells 0
proc drive {pins master location prefix} {
  set name ${prefix}_$::clock_cells
  incr ::clock_cells
  set buffer [insert_buffer -load_pins $pins -buffer_cell $master -location $location \
    -buffer_name $name -net_name $name]
  return [get_pins [get_full_name $buffer]/A]
}

# tile trunk
# Each row of tiles is fed in groups of neighbours no wider than the leaf
# span, from a buffer in the channel above their clock pins, and the rows
# from one buffer at their centre.
set clock_box [[$block findBTerm clk] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2000.0}]
set clock_y [expr {[$clock_box yMin] / 1000.0 - 2}]
foreach cell $tiles {
  [[sta::sta_to_db_inst $cell] findITerm clk] connect $clock_net
}
set rows [dict create]
foreach cell $tiles {
  set pin [get_pins [get_full_name $cell]/clk]
  lassign [pin_place $pin] x y
  dict lappend rows [expr {round($y)}] [list $x $pin]
}
set row_inputs {}
dict for {y members} $rows {
  set groups {}
  set group {}
  foreach member [lsort -real -index 0 $members] {
    if {[llength $group] && [lindex $member 0] - [lindex $group 0 0] > $trunk_leaf_span} {
      lappend groups $group
      set group {}
    }
    lappend group $member
  }
  lappend groups $group
  set inputs {}
  foreach group $groups {
    set pins [lmap member $group { lindex $member 1 }]
    lassign [centre $pins] x y
    lappend inputs [drive $pins $trunk_buffer [list $x [expr {$y + 3}]] tile_clock]
  }
  lappend row_inputs [drive $inputs $trunk_buffer [centre $inputs] tile_clock]
}
set trunk_input [drive $row_inputs $trunk_buffer [centre $row_inputs] tile_clock]

# repeaters from the trunk's centre back to the clock port
lassign [pin_place $trunk_input] trunk_x trunk_y
set length [expr {abs($trunk_x - $clock_x) + abs($trunk_y - $clock_y)}]
set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
for {set k 1} {$k <= $steps} {incr k} {
  set share [expr {double($k) / $steps}]
  set location [list [expr {$trunk_x + ($clock_x - $trunk_x) * $share}] [expr {$trunk_y + ($clock_y - $trunk_y) * $share}]]
  set trunk_input [drive [list $trunk_input] $trunk_buffer $location tile_clock]
}
puts [format "clock: tile trunk of %d buffers, %.1f um from the clock port to its centre" $clock_cells $length]

# Clock the memories ahead of the registers that drive them, so that their
# hold need is met by the tree rather than by buffers on every address and
# data bit.
estimate_parasitics -placement
place_memory_clocks $memory_clock_lead $memory_clock_tolerance {estimate_parasitics -placement}

# legalize the tree's cells
detailed_placement

# Balance the trunk against the registers only once the memory gates have
# moved and the tree is legal, and legalize each delay buffer before the
# offset is read again. Balanced ahead of both, the tiles came 24 ps early:
# the moved gates slowed the registers by 9 ps, and legalizing a delay
# buffer that lay on the trunk's last repeater at the port made the trunk
# 15 ps faster.
estimate_parasitics -placement
balance_tiles {estimate_parasitics -placement} {{} detailed_placement}

# Read the constraints again now that the tree stands, so that the port
# delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints

# Stitch the top's own chains again by the clock arrivals of the tree, so
# that their hops between clock gates' branches need no hold buffers.
estimate_parasitics -placement
foreach chain {16 17 18 19} {
  scan_restitch "scan_in\[$chain\]" "scan_out\[$chain\]" ff
}

# tree figures before repair
estimate_parasitics -placement
report_clock_figures tree {ss ff}

# Give each input port that meets logic a buffer of its own, which sign-off
# asks for. The layout tool's setting that keeps port buffers through the
# repairs stands in its hook. The buffers' names leave out the port's
# brackets, which sign-off's power run could not match to the parasitics.
foreach bterm [bare_inputs] {
  set name [regsub -all {\W+} [$bterm getName] _]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
  puts "ports: [$bterm getName] meets logic and gets a buffer"
}
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}

# setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $reports/4_cts_setup.txt
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded > $reports/4_cts_hold_$corner.txt
}
report_cts -out_file $reports/4_cts_tree.txt
report_design_area
report_vt_share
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
