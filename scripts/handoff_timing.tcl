# Timing of the hand-off package

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(SCRIPTS_DIR)/liberty_copies.tcl
set package $::env(PACKAGE_DIR)
set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)
set label "$design [string tolower $corner] $mode"
if {[info commands set_thread_count] ne ""} { set_thread_count $::env(THREADS) }

proc figure {name value unit} {
  puts [format "handoff: %s %s %s %s" $::label $name $value $unit]
}

proc ps {value} {
  return [format %.1f $value]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# files of the package and of the kit
# The kit's standard cells and memories are the chip team's own copies, so
# the package names them and does not carry them.
set suffix [string tolower $corner]
set netlist $package/$design/$design.v
set spef $package/$design/$design.spef
set sdc $package/$design/${design}_${mode}_[string tolower $corner].sdc
set libs [corner_libs $corner {R L SL}]
if {$design eq "dnr_top"} {
  lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib $package/dnr_tile/dnr_tile_$suffix.lib
}
foreach file [concat $netlist $spef $sdc $libs] {
  if {![file readable $file]} { error "handoff timing: $label is missing $file" }
}
puts "handoff timing: $label from $package"

# read the level
foreach lib [gate_free_libs $libs $::env(WORK_DIR)] { read_liberty $lib }
read_verilog $netlist
link_design $design
read_spef $spef
read_sdc $sdc

# count nets left without parasitics
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "handoff timing: no count of unannotated drivers in the annotation report"
}
figure unannotated_drivers $unannotated drivers

# slack
figure setup_wns [ps [worst_slack -max]] ps
figure setup_tns [ps [total_negative_slack -max]] ps
figure hold_wns [ps [worst_slack -min]] ps
figure hold_tns [ps [total_negative_slack -min]] ps
set timed 0
foreach endpoint [sta::endpoints] {
  if {[finite [get_property $endpoint slack_max]] || [finite [get_property $endpoint slack_min]]} { incr timed }
}
figure endpoints $timed endpoints

# clock arrival at the registers and macros
# Each pin counts midway between its early and late arrival. The tiles and
# memories are macros here, and their clock pins are listed apart from the
# registers. Clock gates are left out.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups [dict create registers {} tiles {} memories {}]
  foreach pin [all_registers -clock_pins -rise_clock $name -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} continue
    set gate 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_* $master]} {
      set kind registers
    } elseif {$master eq "dnr_tile"} {
      set kind tiles
    } else {
      set kind memories
    }
    dict lappend groups $kind [expr {($early + $late) / 2}]
  }
  dict for {kind values} $groups {
    figure ${name}_${kind} [llength $values] pins
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    figure ${name}_${kind}_min [ps $low] ps
    figure ${name}_${kind}_mean [ps [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] ps
    figure ${name}_${kind}_max [ps $high] ps
    figure ${name}_${kind}_skew [ps [expr {$high - $low}]] ps
  }
}

# worst paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(PATHS_REPORT)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $::env(PATHS_REPORT)
puts "handoff timing: $label done, paths in $::env(PATHS_REPORT)"
