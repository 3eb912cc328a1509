# Power of one bench run

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/dnr_top/settings.tcl
set_thread_count $::env(THREADS)

set run $::env(RUN)
set activity $::env(ACTIVITY)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set sdc_file $::env(SDC_FILE)
set cell_report $::env(CELL_REPORT)

# The bench's harness names its model TOP, above the testbench.
set activity_scope TOP/dnr_top_tb/dut

# Every cell pin is traced, so a lower share means names that don't match.
set annotation_floor 99.0

# figure(name, value, unit): one result line
proc figure {name value unit} {
  puts [format "power: %s %s %s %s" $::run $name $value $unit]
}

# verdict(check, passed, detail): one check line, counted for the exit code
set failures 0
proc verdict {check passed detail} {
  puts [format "%s power %s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $::run $check $detail]
  if {!$passed} { incr ::failures }
}

# finish: close with the count of failed checks
proc finish {} {
  puts "power: $::run [expr {$::failures ? "failed $::failures checks" : "passed"}]"
  exit [expr {$::failures ? 1 : 0}]
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# check the inputs
set libraries [concat [corner_libs TT $flavours] $memory_libs]
set missing {}
foreach file [concat $libraries $top_netlist $top_spef $tile_netlist $tile_spef $sdc_file $activity] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  verdict inputs 0 "missing [join $missing {, }]"
  finish
}
puts "power: $run from $activity"

# read both levels at TT
foreach lib $libraries { read_liberty $lib }
read_verilog $top_netlist
read_verilog $tile_netlist
link_design dnr_top

# Names are kept without the escapes of brackets, which only some reports
# print. The constraints set variables of their own, so these lists take
# names that they don't use.
proc plain {name} {
  return [string map {\\ {}} $name]
}
set tile_cells [lsort [lmap cell [get_cells -quiet -filter "ref_name == dnr_tile" *] { plain [get_full_name $cell] }]]
set memory_cells [lsort [lmap cell [get_cells -quiet -hierarchical -filter "is_memory == true" *] { plain [get_full_name $cell] }]]
figure tile_copies [llength $tile_cells] copies
figure memory_macros [llength $memory_cells] macros
verdict levels [expr {[llength $tile_cells] > 0 && [llength $memory_cells] > 0}] \
  "[llength $tile_cells] tile copies and [llength $memory_cells] memories linked"
if {$failures} finish

# read the parasitics, the tile's once for each copy
foreach tile [get_cells -filter "ref_name == dnr_tile" *] {
  read_spef -path [get_full_name $tile] $tile_spef
}
read_spef $top_spef

# functional constraints on the propagated tree
# The port budgets count from the clock edge here. The helper of the
# constraints moves them to the registers' mean arrival only once a tree is
# declared built, which costs a pass over every register and moves no power.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# read the activity of the window
read_saif -scope $activity_scope $activity
with_output_to_variable text { report_activity_annotation }
set counts [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} { dict set counts $origin $count }
}
if {![dict exists $counts unannotated]} {
  error "no count of unannotated pins in the annotation report"
}
set pins [tcl::mathop::+ {*}[dict values $counts]]
set annotated [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
figure pins $pins pins
figure annotated_pins $annotated pins
figure annotated_share [format %.2f $share] %
verdict annotation [expr {$share >= $annotation_floor}] \
  "[format %.2f $share]% of $pins pins take their activity from $activity, $annotation_floor% needed"

# design power by group
with_output_to_variable text { report_power -digits 6 }
set groups [dict create]
foreach line [split $text \n] {
  if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s} $line -> group internal switching leakage total]} {
    if {[string is double -strict $total]} { dict set groups $group [list $internal $switching $leakage $total] }
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} { error "no $group line in the power report" }
}
set stdcell_groups {Sequential Combinational Clock}
set stdcell 0.0
foreach index {0 1 2 3} name {internal switching leakage total} {
  set sum 0.0
  foreach group $stdcell_groups { set sum [expr {$sum + [lindex [dict get $groups $group] $index]}] }
  if {$name eq "total"} { set stdcell $sum } else { figure stdcell_$name [mw $sum] mW }
}
foreach group $stdcell_groups {
  figure [string tolower $group] [mw [lindex [dict get $groups $group] 3]] mW
}

# power of every cell, split into top, tiles and memories
set cells [get_cells -hierarchical -filter "is_hierarchical == false" *]
report_power -instances $cells -digits 6 > $cell_report
set sums [dict create top 0.0 tiles 0.0 memories 0.0]
set ranked {}
set unplaced {}
set handle [open $cell_report]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} continue
  if {![string is double -strict $total]} continue
  set name [plain $name]
  set owner [lindex [split $name /] 0]
  if {$name in $memory_cells} {
    set part memories
  } elseif {[string first / $name] < 0} {
    set part top
    lappend ranked [list $total $name]
  } elseif {$owner in $tile_cells} {
    set part tiles
    lappend ranked [list $total $name]
  } else {
    lappend unplaced $name
    continue
  }
  dict set sums $part [expr {[dict get $sums $part] + $total}]
}
close $handle
verdict cells [expr {![llength $unplaced]}] \
  "[llength $unplaced] cells outside the top, the tiles and the memories[expr {[llength $unplaced] ? ", first [lindex $unplaced 0]" : ""}]"

set top [dict get $sums top]
set tile_sum [dict get $sums tiles]
set memory_sum [dict get $sums memories]
figure stdcell [mw $stdcell] mW
figure stdcell_top [mw $top] mW
figure stdcell_tiles [mw $tile_sum] mW
figure stdcell_tile_mean [mw [expr {$tile_sum / [llength $tile_cells]}]] mW
figure memories [mw $memory_sum] mW

# check that the cells add up to the groups
set macro [lindex [dict get $groups Macro] 3]
set gap [expr {abs($top + $tile_sum - $stdcell) / max($stdcell, 1e-12)}]
verdict split [expr {$gap < 1e-3}] \
  "top and tiles add up to [mw [expr {$top + $tile_sum}]] mW against [mw $stdcell] mW of the groups"
set gap [expr {abs($memory_sum - $macro) / max($macro, 1e-12)}]
verdict memories [expr {$gap < 1e-3}] "memories add up to [mw $memory_sum] mW against [mw $macro] mW of the group"

# highest cells, for a first look at where the power goes
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
  lassign $entry total name
  puts [format "power: %s cell %s %s mW" $run $name [mw $total]]
}

finish
