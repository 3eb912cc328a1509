# Stand-alone constraints for the hand-off

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(SCRIPTS_DIR)/liberty_copies.tcl
set design $::env(DESIGN)
source $::env(FLOW_DIR)/$design/settings.tcl
set results $::env(RESULTS_DIR)
set mode $::env(MODE)
set sdc_source $::env(SDC_SOURCE)
set sdc_out $::env(SDC_OUT)
set commit $::env(COMMIT)
set_thread_count $::env(THREADS)

# read the project's constraints
set source [open $sdc_source]
set text [read $source]
close $source
set helper_pattern {^\s*source\s+\S*sdc\.tcl[ \t]*\n}
set reference_pattern {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\][ \t]*$}
if {[regexp -all -line $helper_pattern $text] != 1} {
  error "handoff constraints: $sdc_source must source the constraints' helper exactly once"
}
set references [regexp -all -inline -line $reference_pattern $text]
if {![llength $references]} {
  error "handoff constraints: no port budget reference in $sdc_source"
}
puts "handoff constraints: $design $mode [string toupper $::env(CORNER)], [expr {[llength $references] / 3}] references in $sdc_source"

# libraries of one corner and the routed level
# Sign-off times each corner in a session of its own, where the reference is
# the register nearest that corner's mean, so each corner gets its own copy.
set corner [string tolower $::env(CORNER)]
set libs [corner_libs [string toupper $corner] $flavours]
if {$design eq "dnr_top"} {
  lappend libs {*}$memory_libs $tile_views/dnr_tile_$corner.lib
}
foreach lib [gate_free_libs $libs $::env(WORK_DIR)/$corner] {
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $::env(SPEF_FILE)

# constraints on the routed tree
set ::clock_tree_built 1
read_sdc $sdc_source
set_propagated_clock [all_clocks]

# resolve each reference
set resolved {}
foreach {line variable clock} $references {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "handoff constraints: at_mean_arrival gave no reference pin for $clock" }
  set pin [get_full_name [lindex $words $at+1]]
  set found [get_pins -quiet [list $pin]]
  if {[llength $found] != 1 || [get_full_name $found] ne $pin} {
    error "handoff constraints: the name $pin does not find its pin again"
  }
  set mean [format "%.1f ps at %s" [mean_clock_arrival $clock] [string toupper $corner]]
  puts "handoff constraints: $clock from $pin, mean arrival $mean"
  dict set resolved $variable [list $clock $pin $mean]
}

# write the stand-alone copy
set lines [split $text \n]
set title [lindex $lines 0]
set body [join [lrange $lines 1 end] \n]
regsub -all -line $helper_pattern $body {} body
dict for {variable entry} $resolved {
  lassign $entry clock pin mean
  set note "# The reference for $clock is the register nearest its mean arrival at this corner.\n"
  append note "# The mean is $mean.\n"
  append note "# A timer without -reference_pin can add the mean to each delay below."
  regsub -all -line "^\\s*set\\s+$variable\\s+\\\[at_mean_arrival\\s+$clock\\\]\[ \\t\]*$" $body $note body
  set words "-clock $clock -reference_pin \[get_pins {$pin}\]"
  set body [string map [list "{*}\$$variable " "$words "] $body]
}
foreach leftover {at_mean_arrival {{*}$} {source }} {
  if {[string first $leftover $body] >= 0} {
    error "handoff constraints: '$leftover' is left in the copy of $sdc_source"
  }
}
set sink [open $sdc_out w]
puts $sink $title
puts $sink "# Written from $sdc_source by scripts/handoff_sdc.tcl at commit $commit."
puts $sink [string trimright $body]
puts $sink ""
puts $sink "# routed clock tree"
puts $sink "set_propagated_clock \[all_clocks\]"
close $sink
puts "handoff constraints: wrote $sdc_out"
