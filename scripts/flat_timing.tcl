# Flat timing of the top and its tiles

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/dnr_top/settings.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set label "[string tolower $corner] $mode"
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set sdc_file $::env(SDC_FILE)
set paths_report $::env(PATHS_REPORT)
set work_dir $::env(WORK_DIR)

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
set stock_libraries $libraries
set missing {}
foreach file [concat $libraries $top_netlist $top_spef $tile_netlist $tile_spef $sdc_file] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  verdict inputs 0 "missing [join $missing {, }]"
  finish
}
puts "flat timing: $label from $top_netlist and $tile_netlist"

# The clock gate's Liberty lets a rising clock edge through only under a
# condition on its enables, so that a gate whose enable is tied or held
# would leave its registers untimed. A run-time copy of each register library
# without that condition is read in its place.
file mkdir $work_dir
set libraries {}
set gate_conditions 0
foreach lib $stock_libraries {
  if {![string match *_SEQ_* [file tail $lib]]} {
    lappend libraries $lib
    continue
  }
  set source [open $lib]
  set text [read $source]
  close $source
  set removed [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  incr gate_conditions $removed
  set copy $work_dir/[file tail $lib]
  set sink [open $copy w]
  puts -nonewline $sink $text
  close $sink
  lappend libraries $copy
}
figure clock_gate_conditions_removed $gate_conditions arcs
verdict "clock gate views" [expr {$gate_conditions > 0}] "$gate_conditions enable conditions taken off the clock gates' arcs"

# read both levels
foreach lib $libraries { read_liberty $lib }
read_verilog $top_netlist
read_verilog $tile_netlist
link_design dnr_top

# the timer's own settings, where the run names them
if {[info exists ::env(TIMER_HOOK)] && $::env(TIMER_HOOK) ne ""} {
  source $::env(TIMER_HOOK)
  puts "flat timing: timer settings from $::env(TIMER_HOOK)"
}

# count cells that linked to neither a library cell nor a module
# Tap cells have no Liberty view and no connection, so they stay empty boxes.
set tiles [lsort [lmap cell [get_cells -quiet -filter "ref_name == dnr_tile" *] { get_full_name $cell }]]
set tile_cells [dict create]
set unlinked {}
set empty 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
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
# The top's port budgets count from the mean clock arrival at the top's own
# registers, the tiles' and the memories' left out, as the top alone is timed.
# The helper that the constraints source would take in every flop of this
# flat netlist, the tiles' too, and so move the reference by the difference of
# the two means. The constraints are read here without the helper, and
# at_mean_arrival names the top's register nearest that mean.
proc top_register_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} continue
    if {[lindex [split [get_full_name $pin] /] 0] in $::tiles} continue
    set gate 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} continue
    dict set arrivals $pin [expr {($early + $late) / 2}]
  }
  return $arrivals
}

proc at_mean_arrival {clock} {
  set_propagated_clock [all_clocks]
  set arrivals [top_register_arrivals $clock]
  if {![dict size $arrivals]} { error "at_mean_arrival: $clock reaches no register of the top" }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set best ""
  dict for {pin time} $arrivals {
    set off [expr {abs($time - $mean)}]
    if {$best eq "" || $off < $best_off} { set best $pin; set best_off $off }
  }
  figure reference_${clock} [get_full_name $best] pin
  figure reference_${clock}_mean [ps $mean] ps
  figure reference_${clock}_arrival [ps [dict get $arrivals $best]] ps
  return [list -clock $clock -reference_pin $best]
}

set source [open $sdc_file]
set text [read $source]
close $source
set helpers [regsub -all -line {^\s*source\s+\S*sdc\.tcl\s*$} $text {} text]
set local_sdc $work_dir/[file tail $sdc_file]
set sink [open $local_sdc w]
puts -nonewline $sink $text
close $sink
verdict "constraints helper" [expr {$helpers == 1}] "$helpers lines sourcing the constraints' helper taken out"
set ::clock_tree_built 1
read_sdc $local_sdc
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

# The report of worst paths starts with the hop around the keep-out.
close [open $paths_report w]

# path(kind, label, end): one line for a path, with its start and end
proc path_line {kind label end} {
  if {$end eq ""} {
    verdict "$kind $label" 0 "no path found"
    return
  }
  puts [format "flat path: %s %s %s %s %s %s" $::label $kind $label [ps [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# worst(side, args): the worst path end of a search, or nothing
proc worst {side args} {
  lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] 0
}

# worst distinct paths, tile copies counted once
foreach {side kind} {max setup min hold} {
  set seen {}
  set listed 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set key [regsub -all {g_tile\[\d+\]} "[get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]" {g_tile[*]}]
    if {$key in $seen} continue
    lappend seen $key
    incr listed
    path_line $kind worst_$listed $end
    if {$listed == 5} break
  }
}

# paths that cross the tiles' pins
# Tile k passes the weight word to tile k+1, and the hop from tile 8 to
# tile 9 runs around the keep-out.
set hub_inputs {act_data* rst_n}
set hub_outputs {res_data* res_valid}
foreach {side kind} {max setup min hold} {
  for {set k 0} {$k < [llength $tiles] - 1} {incr k} {
    set from [get_pins -quiet [format {g_tile[%d].u_tile/wt_out_*} $k]]
    set to [get_pins -quiet [format {g_tile[%d].u_tile/wt_in_*} [expr {$k + 1}]]]
    if {![llength $from] || ![llength $to]} {
      verdict "$kind hop_${k}_[expr {$k + 1}]" 0 "no weight-chain pins between tiles $k and [expr {$k + 1}]"
      continue
    }
    path_line $kind hop_${k}_[expr {$k + 1}] [worst $side -through $from -through $to]
  }
  if {[llength $tiles] > 9} {
    set around [list -through [get_pins {g_tile[8].u_tile/wt_out_*}] -through [get_pins {g_tile[9].u_tile/wt_in_*}]]
    report_checks -path_delay $side {*}$around -format full_clock_expanded -fields {input_pins} >> $paths_report
  }
  set into [get_pins -quiet [lmap name $hub_inputs { string cat "g_tile*/" $name }]]
  set out_of [get_pins -quiet [lmap name $hub_outputs { string cat "g_tile*/" $name }]]
  path_line $kind hub_to_tiles [worst $side -through $into]
  path_line $kind tiles_to_hub [worst $side -through $out_of]
}

# worst paths of each group
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $paths_report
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
