# Top-level timing ECO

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
read_db $results/5_route.odb
source $rc_file
set_dont_use $layout_dont_use
read_spef $results/5_route.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Hold buffers on one path, by instance
proc path_hold_buffers {path} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[regexp {^hold\d+$} [$inst getName]]} { lappend found $inst }
  }
  return [lsort -unique $found]
}

# Worst hold slack at FF of the endpoints behind a buffer
proc hold_behind {inst} {
  set output [sta::db_to_sta_pin [$inst findITerm Y]]
  set worst ""
  foreach path [find_timing_paths -through $output -path_delay min -scene ff -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Hold repair pads the port inputs against the tree as it stood after
# placement, and the routed tree leaves some of them far above the hold
# margin while their setup stays under its margin. Each such path gives up
# one hold buffer, where every endpoint behind that buffer keeps the floor
# of hold slack at FF, which is more than one hold buffer's delay there.
# Port registers clocked later than the bound at SS get a faster clock
# path: the leaf buffer that clocks only late registers, and the clock gate
# and buffers above it that drive nothing else, take the SLVT cell of the
# same size. The cells keep their footprint and pins, so no wire changes.
# The routed tree clocked the pixel input's data register 39 ps after the
# mean, past the 34.7 ps that sign-off allows.
set arrivals [register_arrivals clk ss]
set average [mean [dict values $arrivals]]
set swapped {}
foreach name [port_registers clk] {
  if {![dict exists $arrivals $name/CLK] || [dict get $arrivals $name/CLK] - $average <= $port_skew_bound} continue
  set net [[sta::sta_to_db_pin [get_pins $name/CLK]] getNet]
  while 1 {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)\w*_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName]]} break
    set exclusive 1
    foreach iterm $sinks {
      set sink [$iterm getInst]
      set pin [get_full_name [sta::db_to_sta_pin $iterm]]
      if {$sink in $swapped} continue
      if {[dict exists $arrivals $pin] && [dict get $arrivals $pin] - $average > $port_skew_bound / 2.0} continue
      set exclusive 0
    }
    if {!$exclusive} break
    if {$driver ni $swapped} { lappend swapped $driver }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
  }
}
set count 0
foreach inst $swapped {
  set master [[$inst getMaster] getName]
  set faster [regsub {_ASAP7_75t_(R|L)$} $master _ASAP7_75t_SL]
  if {$faster eq $master} continue
  $inst swapMaster [[ord::get_db] findMaster $faster]
  puts "eco: [$inst getName] from $master to $faster"
  incr count
}
puts "eco: $count clock cells of late port registers made faster"

set removed {}
set paths [find_timing_paths -path_delay max -scene ss -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $eco_setup_target]
puts "eco: [llength $paths] endpoints under $eco_setup_target ps of setup at SS"
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set choice ""
  foreach inst [path_hold_buffers $path] {
    if {$inst in $removed} {
      set choice ""
      break
    }
    set hold [hold_behind $inst]
    if {$hold ne "" && $hold >= $eco_hold_floor} {
      set choice $inst
      break
    }
  }
  if {$choice eq ""} continue
  lappend removed $choice
  puts [format "eco: %s setup %.1f ps, takes off %s (hold %.1f ps at FF behind it)" $endpoint \
    [get_property $path slack] [$choice getName] [hold_behind $choice]]
}

# Take the buffers off and route the joined nets again. Either side's net
# may be the one that stays, so both are looked up by name afterwards.
lassign [split $signal_layers -] bottom_layer top_layer
if {[llength $removed]} {
  set names [lmap inst $removed { $inst getName }]
  set nets {}
  foreach inst $removed {
    foreach pin {A Y} { lappend nets [[[$inst findITerm $pin] getNet] getName] }
  }
  global_route -start_incremental
  remove_buffers {*}[get_cells $names]
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  global_connect
}
puts "eco: [llength $removed] hold buffers taken off"

# Stop here if the router left markers.
drt::check_drc -output_file $reports/5_2_eco_drc.rpt
set markers [count_markers $reports/5_2_eco_drc.rpt]
puts "eco: $markers router violations"
if {$markers > 0} { error "eco: router violations are left, see $reports/5_2_eco_drc.rpt" }
check_antennas -report_file $reports/5_2_eco_antennas.txt

write_db $results/5_2_eco.odb
write_def $results/5_2_eco.def

# timing on the extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/5_2_eco.spef
read_spef $results/5_2_eco.spef
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded > $reports/5_2_eco_setup.txt
foreach corner {ss ff} {
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded > $reports/5_2_eco_hold_$corner.txt
}
report_clock_figures eco {ss ff}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {[info exists ::env(REPORT_HOOK)]} {
  set stage 5_2_eco
  source $::env(REPORT_HOOK)
}
