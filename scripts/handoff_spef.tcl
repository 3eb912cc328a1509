# Parasitics of the hand-off

source $::env(FLOW_DIR)/common/platform.tcl
set def_file $::env(DEF_FILE)
set spef_out $::env(SPEF_OUT)
set macro_lefs $::env(MACRO_LEFS)

# check the inputs
set lefs [concat $tech_lef [cell_lefs {R L SL}] $macro_lefs]
foreach file [concat $lefs $def_file $rc_file $rcx_rules] {
  if {![file readable $file]} { error "handoff parasitics: missing $file" }
}

# the routed level from its DEF
foreach lef $lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
puts "handoff parasitics: [$block getName] from $def_file, [llength [$block getNets]] nets"

# Give the cut layers the platform's via resistance, in ohms, which its RC
# settings give in kilohms for the estimates alone.
set stream [open $rc_file]
set vias 0
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} { error "handoff parasitics: no cut layer $name in the technology" }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $stream
if {!$vias} { error "handoff parasitics: no via resistance in $rc_file" }
puts "handoff parasitics: $vias cut layers take the platform's via resistance"

# extract and write
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_out
puts "handoff parasitics: wrote $spef_out"
