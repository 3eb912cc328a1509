# Top-level pins

# Regions follow the band and the field, measured on the placed blocks.
set warp_top $core_y0
set field_west $core_x1
set south_row_top $core_y1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x64"} {
    set warp_top [expr {max($warp_top, [microns [$box yMax]])}]
  } elseif {$master eq "dnr_tile"} {
    set field_west [expr {min($field_west, [microns [$box xMin]])}]
    set south_row_top [expr {min($south_row_top, [microns [$box yMax]])}]
  }
}

# ports by bus and bit
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  dict lappend buses $base [list $bit $name]
}

# Each interface is placed as one ordered group, bus after bus in the given
# order and bit 0 first. The list is built from the port names, because a
# pattern search returns the bits in no numeric order.
set grouped {}
set groups 0
proc place_group {bases region} {
  set names {}
  foreach base $bases {
    if {![dict exists $::buses $base]} {
      error "pins: no port $base"
    }
    foreach bit [lsort -integer -index 0 [dict get $::buses $base]] {
      lappend names [lindex $bit 1]
    }
  }
  lappend ::grouped {*}$names
  set_io_pin_constraint -pin_names [get_ports $names] -group -order -region $region
  incr ::groups
}

# input streams on the west edge, north of the warp columns
foreach stream {s_pix s_hid s_mv} {
  place_group [lmap field {tdata tvalid tready tlast tuser} { string cat ${stream}_ $field }] \
    "left:[expr {$warp_top + 2}]-[expr {$core_y1 - 2}]"
}

# output streams on the east edge, beside the output slot
foreach stream {m_pix m_hid} {
  place_group [lmap field {tdata tvalid tready tlast tuser} { string cat ${stream}_ $field }] \
    "right:$core_y0-$south_row_top"
}

# APB over the north band, clock and reset over the hub strip
place_group {
  pclk presetn apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb apb_pprot
  apb_pready apb_prdata apb_pslverr apb_irq
} "top:$core_x0-$band_east"
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region "top:$band_east-$field_west"

# A stream or APB port left out of its group would be placed anywhere on the
# die, so it stops the floorplan.
foreach port [get_ports {s_* m_* apb_*}] {
  if {[get_full_name $port] ni $grouped} {
    error "pins: [get_full_name $port] is in no group"
  }
}
puts "floorplan: [llength $grouped] pins in $groups ordered groups"

# Each tile's chain has its pins above the tile's column. The chains of the
# top's own flops are placed again once they are stitched.
foreach k [dict keys $tiles] {
  set box [[dict get $tiles $k] getBBox]
  set_io_pin_constraint -pin_names [get_ports [list "scan_in\[$k\]" "scan_out\[$k\]"]] \
    -region "top:[microns [$box xMin]]-[microns [$box xMax]]"
}
set test_ports {scan_en test_mode}
foreach chain {16 17 18 19} {
  lappend test_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [get_ports $test_ports] -region "top:$band_east-$core_x1"

place_pins -hor_layers $side_pin_layer -ver_layers $north_pin_layer -corner_avoidance 2
