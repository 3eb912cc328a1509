# Top views for chip integration

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/dnr_top/settings.tcl
set results $::env(RESULTS_DIR)
set views $results/views
set corner $::env(CORNER)
set_thread_count $::env(THREADS)
file mkdir $views

# abstract
if {$corner eq "LEF"} {
  read_db $results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/dnr_top.lef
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
