# Top views for chip integration

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/dnr_top/settings.tcl
set results $::env(RESULTS_DIR)
set views $results/views
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
file mkdir $views

# abstract
# The chip routes its own grid on M8 and M9 over the block and places its
# thermal sensor and process monitor in the keep-out. The obstructions are
# therefore written again, up to the top routing layer only and with the
# keep-out open on every layer.
if {$corner eq "LEF"} {
  read_db $results/6_final.odb
  set lef $views/dnr_top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # find the die and the keep-out
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set holes [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  if {[llength $holes] != 1} { error "views: [llength $holes] placement blockages, the keep-out alone expected" }
  lassign $die_box x0 y0 x1 y1
  lassign [lindex $holes 0] hx0 hy0 hx1 hy1
  set rects [list [list $x0 $y0 $x1 $hy0] [list $x0 $hy1 $x1 $y1] [list $x0 $hy0 $hx0 $hy1] [list $hx1 $hy0 $x1 $hy1]]

  # write the obstructions of the block's own layers
  set top_level [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
  set dbu [$block getDbUnitsPerMicron]
  set source [open $lef]
  set text [read $source]
  close $source
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} { error "views: no OBS section in $lef" }
  set section [string range $text {*}$span]
  set obs "\n  OBS\n"
  set kept {}
  foreach {match name} [regexp -all -inline {LAYER (\S+) ;} $section] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "views: layer $name of the abstract is not in the technology" }
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} continue
    lappend kept $name
    append obs "    LAYER $name ;\n"
    foreach rect $rects {
      append obs [format "     RECT  %s ;\n" [join [lmap value $rect { format %.3f [expr {double($value) / $dbu}] }] " "]]
    }
  }
  append obs "  END\n"
  set text [string replace $text {*}$span $obs]
  set sink [open $lef w]
  puts -nonewline $sink $text
  close $sink
  puts "views: obstructions on [join $kept {, }], keep-out open at [format {%.3f %.3f %.3f %.3f} {*}[lmap value [lindex $holes 0] { expr {double($value) / $dbu} }]]"
  exit
}

# libraries and layout of one corner
set suffix [string tolower $corner]
foreach lib [concat [corner_libs $corner $flavours] $memory_libs $tile_views/dnr_tile_$suffix.lib] {
  read_liberty $lib
}
read_db $results/6_final.odb
source $rc_file

# Drop the port drivers from a copy of the constraints, because a driving
# cell on the clock ports would be counted into every arc of the view.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set view_sdc $views/dnr_top_$suffix.sdc
set sink [open $view_sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} { puts $sink $line }
}
close $sink
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
write_timing_model -library_name dnr_top_$suffix -cell_name dnr_top $views/dnr_top_$suffix.lib
