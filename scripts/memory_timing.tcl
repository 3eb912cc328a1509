# Memory clock arrival and hold buffers

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/dnr_top/figures.tcl
source $::env(FLOW_DIR)/dnr_top/settings.tcl
set_thread_count $::env(THREADS)
set database $::env(DATABASE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# check the inputs
set libraries {}
foreach corner {ss ff} {
  dict set libraries $corner [concat [corner_libs [string toupper $corner] $flavours] $memory_libs \
    $tile_views/dnr_tile_$corner.lib]
}
foreach file [concat [dict get $libraries ss] [dict get $libraries ff] $database $::env(SDC_FILE) $spef] {
  if {![file readable $file]} { error "memory timing: missing $file" }
}

# read the layout at both corners
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [dict get $libraries $corner] { read_liberty -corner $corner $lib }
}
read_db $database
source $rc_file
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Buffers that hold repair inserted, by the name it gives them
proc is_hold_buffer {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

# Hold buffers in front of one input pin, through any chain of buffers
proc hold_buffers_before {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    if {[is_hold_buffer $driver]} { lappend found [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# Clock gate in front of a memory, through any buffers, or none
proc gate_of {inst} {
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} { return $driver }
    if {![regexp {^BUF} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc slack_of {paths} {
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

proc shown {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# memories, their clock arrival against the registers, and their slacks
set register_mean [dict create]
foreach corner {ss ff} {
  dict set register_mean $corner [mean [dict values [register_arrivals clk $corner]]]
}
puts [format "memory timing: registers' mean clock arrival %.1f ps at SS, %.1f ps at FF" \
  [dict get $register_mean ss] [dict get $register_mean ff]]
set memory_holds {}
set gates 0
set memories [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] in {fakeram_256x128 fakeram_256x64} ? [$inst getName] : [continue]} }]]
if {![llength $memories]} { error "memory timing: no memory in $database" }
puts "memory timing: memory, clock pin arrival from the registers that drive it at SS and FF (ps), input setup SS, input hold FF, read setup SS, gate enable setup SS, gate enable hold FF, hold buffers on its inputs"
foreach name $memories {
  set inst [$block findInst $name]
  set clock_pin [sta::db_to_sta_pin [$inst findITerm clk]]
  set launchers [memory_launchers $name]
  set offsets {}
  foreach corner {ss ff} {
    set arrival [clock_arrival $clock_pin clk $corner]
    set starts [mean [lmap pin $launchers { clock_arrival $pin clk $corner }]]
    lappend offsets [expr {$arrival eq "" ? "" : $arrival - $starts}]
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    if {[$iterm isInputSignal]} { lappend inputs [sta::db_to_sta_pin $iterm] }
    if {[$iterm isOutputSignal]} { lappend outputs [sta::db_to_sta_pin $iterm] }
  }
  set setup_in [slack_of [find_timing_paths -to $inputs -path_delay max -scene ss]]
  set hold_in [slack_of [find_timing_paths -to $inputs -path_delay min -scene ff]]
  set setup_out [slack_of [find_timing_paths -from $outputs -path_delay max -scene ss]]
  set gate [gate_of $inst]
  set setup_gate ""
  set hold_gate ""
  if {$gate ne ""} {
    set enable [sta::db_to_sta_pin [$gate findITerm ENA]]
    set setup_gate [slack_of [find_timing_paths -to $enable -path_delay max -scene ss]]
    set hold_gate [slack_of [find_timing_paths -to $enable -path_delay min -scene ff]]
    incr gates
  }
  set holds {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend holds {*}[hold_buffers_before $iterm]
    }
  }
  set holds [lsort -unique $holds]
  lappend memory_holds {*}$holds
  puts [format "memory timing: %s %s %s %s %s %s %s %s %d" $name [shown [lindex $offsets 0]] [shown [lindex $offsets 1]] \
    [shown $setup_in] [shown $hold_in] [shown $setup_out] [shown $setup_gate] [shown $hold_gate] [llength $holds]]
}

# hold buffers of the whole top
set all_holds 0
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} { incr all_holds }
}
puts [format "memory timing: %d memories, %d behind a clock gate" [llength $memories] $gates]
puts [format "memory timing: %d hold buffers on the memories' inputs, %d in the top" \
  [llength [lsort -unique $memory_holds]] $all_holds]
