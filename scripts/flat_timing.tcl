# Flat timing of the top and its tiles

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/dnr_top/settings.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set mode $::env(MODE)
set label "[string tolower $corner] $mode"
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set sdc_file $::env(SDC_FILE)
set paths_report $::env(PATHS_REPORT)

# A loaded net without parasitics is timed as if it had no wire. Up to this
# many are accepted, and one tile copy read without its SPEF leaves thousands.
set unannotated_allowance 10

# figure(name, value, unit): one summary line
proc figure {name value unit} {
  puts [format "flat: %s %s %s %s" $::label $name $value $unit]
}

# verdict(check, passed, detail): one result line, counted for the exit code
set failures 0
proc verdict {check passed detail} {
  puts [format "%s flat %s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $::label $check $detail]
  if {!$passed} { incr ::failures }
}

# finish: close with the count of failed checks
proc finish {} {
  puts "flat timing: $::label [expr {$::failures ? "failed $::failures checks" : "passed"}]"
  exit [expr {$::failures ? 1 : 0}]
}

proc ps {value} {
  return [format %.1f $value]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# check the inputs
set libraries [concat [corner_libs $corner $flavours] $memory_libs]
set missing {}
foreach file [concat $libraries $top_netlist $top_spef $tile_netlist $tile_spef $sdc_file] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  verdict inputs 0 "missing [join $missing {, }]"
  finish
}
puts "flat timing: $label from $top_netlist and $tile_netlist"

# read both levels
foreach lib $libraries { read_liberty $lib }
read_verilog $top_netlist
read_verilog $tile_netlist
link_design dnr_top

# count cells that linked to neither a library cell nor a module
# Tap cells have no Liberty view and no connection, so they stay empty boxes.
set tiles [lsort [lmap cell [get_cells -quiet -filter "ref_name == dnr_tile" *] { get_full_name $cell }]]
set tile_cells [dict create]
set unlinked {}
set empty 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set owner [lindex [split [get_full_name $cell] /] 0]
  if {$owner in $tiles} { dict incr tile_cells $owner }
  if {[get_lib_cells -quiet -of_objects $cell] ne ""} continue
  set connected 0
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_nets -quiet -of_objects $pin] ne ""} { set connected 1; break }
  }
  if {$connected} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  } else {
    incr empty
  }
}
figure unlinked_cells [llength $unlinked] cells
figure empty_cells $empty cells
set detail "[llength $unlinked] connected cells without a library cell or module"
if {[llength $unlinked]} { append detail ", first [lindex $unlinked 0]" }
verdict links [expr {![llength $unlinked]}] $detail

# check that every tile copy holds the tile's cells
# The parasitics of a copy without cells can't be read, so the session ends here then.
figure tile_copies [llength $tiles] copies
figure tile_copies_filled [dict size $tile_cells] copies
set filled [expr {[llength $tiles] && [dict size $tile_cells] == [llength $tiles]}]
verdict "tile cells" $filled "[dict size $tile_cells] of [llength $tiles] tile copies hold cells"
if {!$filled} finish

# read the parasitics, the tile's once for each copy
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
read_spef $top_spef

# count drivers whose net has loads but no parasitics
# Outputs left open (unused carry and sum pins) have no wire and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set open_drivers 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr unannotated
  } else {
    incr open_drivers
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of partially annotated drivers in the annotation report"
}
figure unannotated_nets $unannotated nets
figure partial_nets $partial nets
figure open_drivers $open_drivers pins
verdict parasitics [expr {$unannotated + $partial <= $unannotated_allowance}] \
  "$unannotated loaded nets without parasitics and $partial in part, $unannotated_allowance allowed"

# constraints of the mode on the propagated tree
# The port budgets count from the registers' mean clock arrival, which the
# helper of the constraints finds only with this flag set. In this flat
# netlist that mean also takes in the tiles' flops and, with no LEF read,
# the memories' clock pins.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# slack and failing endpoints
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach level {top tiles} {
  foreach kind {timed setup_failing hold_failing} { set count($level,$kind) 0 }
}
set tile_timed [dict create]
foreach endpoint [sta::endpoints] {
  set setup [get_property $endpoint slack_max]
  set hold [get_property $endpoint slack_min]
  if {![finite $setup] && ![finite $hold]} continue
  set owner [lindex [split [get_full_name $endpoint] /] 0]
  set level [expr {$owner in $tiles ? "tiles" : "top"}]
  incr count($level,timed)
  if {$level eq "tiles"} { dict incr tile_timed $owner }
  if {[finite $setup] && $setup < 0} { incr count($level,setup_failing) }
  if {[finite $hold] && $hold < 0} { incr count($level,hold_failing) }
}
set setup_failing [expr {$count(top,setup_failing) + $count(tiles,setup_failing)}]
set hold_failing [expr {$count(top,hold_failing) + $count(tiles,hold_failing)}]

figure setup_wns [ps $setup_wns] ps
figure setup_tns [ps $setup_tns] ps
figure setup_failing $setup_failing endpoints
figure setup_failing_top $count(top,setup_failing) endpoints
figure setup_failing_tiles $count(tiles,setup_failing) endpoints
figure hold_wns [ps $hold_wns] ps
figure hold_tns [ps $hold_tns] ps
figure hold_failing $hold_failing endpoints
figure hold_failing_top $count(top,hold_failing) endpoints
figure hold_failing_tiles $count(tiles,hold_failing) endpoints
figure endpoints_top $count(top,timed) endpoints
figure endpoints_tiles $count(tiles,timed) endpoints
figure tiles_timed [dict size $tile_timed] copies

# check that every tile copy is timed inside
set detail "$count(tiles,timed) timed endpoints in [dict size $tile_timed] of [llength $tiles] tile copies"
foreach tile $tiles {
  if {![dict exists $tile_timed $tile]} {
    append detail ", none in $tile"
    break
  }
}
verdict tiles [expr {[llength $tiles] && [dict size $tile_timed] == [llength $tiles]}] $detail
verdict top [expr {$count(top,timed) > 0}] "$count(top,timed) timed endpoints"

# worst paths of each group
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $paths_report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $paths_report
puts "flat timing: worst paths in $paths_report"

# clock arrival at the registers of both levels
# Each register counts midway between its early and late arrival. The
# memories are left out, as in the flow's register figures.
set arrivals [dict create top {} tiles {}]
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} continue
  set owner [lindex [split [get_full_name $pin] /] 0]
  dict lappend arrivals [expr {$owner in $tiles ? "tiles" : "top"}] [expr {($early + $late) / 2}]
}
dict set arrivals all [concat [dict get $arrivals top] [dict get $arrivals tiles]]
foreach group {top tiles all} {
  set values [dict get $arrivals $group]
  figure clk_${group}_registers [llength $values] registers
  if {![llength $values]} continue
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  figure clk_${group}_min [ps $low] ps
  figure clk_${group}_mean [ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] ps
  figure clk_${group}_max [ps $high] ps
  figure clk_${group}_skew [ps [expr {$high - $low}]] ps
}
verdict clock [expr {[llength [dict get $arrivals top]] && [llength [dict get $arrivals tiles]]}] \
  "clk reaches [llength [dict get $arrivals top]] registers at the top and [llength [dict get $arrivals tiles]] in the tiles"

# judge slack
verdict setup [expr {$setup_wns >= 0}] "worst slack [ps $setup_wns] ps, TNS [ps $setup_tns] ps, $setup_failing failing endpoints"
verdict hold [expr {$hold_wns >= 0}] "worst slack [ps $hold_wns] ps, TNS [ps $hold_tns] ps, $hold_failing failing endpoints"

finish
