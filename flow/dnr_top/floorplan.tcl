# Top-level floorplan

source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/dnr_top/settings.tcl
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# libraries and netlist
read_lef $tech_lef
foreach lef [concat [cell_lefs $flavours] $macro_lefs] { read_lef $lef }
foreach lib [concat [corner_libs SS $flavours] $macro_libs] { read_liberty $lib }
read_verilog $results/1_synth.v
link_design dnr_top
read_sdc $::env(SDC_FILE)
source $rc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# tiles, memories and cells
# Names are matched with either hierarchy separator, and with or without the
# escapes that the netlist puts before brackets.
set tiles [dict create]
set banks [dict create]
set cells 0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_tile\[(\d+)\][./]u_tile$} $name -> k]} {
    dict set tiles $k $inst
  } elseif {[regexp {^(u_weights|u_linebuf|u_warp)[./]g_bank\[(\d+)\][./]u_sram[./]u_mem$} $name -> unit b]} {
    dict set banks $unit $b $inst
  } elseif {[$master isBlock]} {
    error "floorplan: block $name has no place in the floorplan"
  } else {
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match DFFHQN* [$master getName]]} { incr flops }
  }
}
if {[dict size $tiles] != 16} {
  error "floorplan: found [dict size $tiles] tiles instead of 16"
}
foreach {unit count} {u_weights 3 u_linebuf 8 u_warp 8} {
  if {![dict exists $banks $unit] || [dict size [dict get $banks $unit]] != $count} {
    error "floorplan: $unit has not $count banks"
  }
}

proc outline {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [outline [dict get $tiles 0]] tile_width tile_height
lassign [outline [dict get $banks u_linebuf 0]] wide_width wide_height
lassign [outline [dict get $banks u_warp 0]] narrow_width narrow_height

# expected placed areas
set placed_area [expr {($cell_area + $flops * $scan_flop_area) * (1 + $layout_growth)}]
set tile_area [expr {16 * $tile_width * $tile_height}]
set memory_area [expr {11 * $wide_width * $wide_height + 8 * $narrow_width * $narrow_height}]
set keepout_area [expr {$keepout_size * $keepout_size}]
puts [format "floorplan: %d cells of %.1f um2, %d flops, expected placed area %.1f um2" \
  $cells $cell_area $flops $placed_area]
puts [format "floorplan: tiles %.1f um2 (%.3f x %.3f um each), memories %.1f um2" \
  $tile_area $tile_width $tile_height $memory_area]

# Three pairs of memory columns stand back to back along the west edge, and
# the tile field of 3 rows by 6 slots takes the east. Between them lies the
# hub strip.
set pair_width [expr {2 * $wide_width + $sram_channel}]
set band_width [expr {3 * $pair_width}]
set field_width [expr {6 * $tile_width + 5 * $tile_channel}]
set field_height [expr {3 * $tile_height + 2 * $tile_channel}]
set need_width [expr {$band_width + $hub_width + $field_width + $field_east_margin}]
set need_height [expr {max($field_height + $field_north_margin, 3 * $wide_height)}]

# The frozen core must hold the field and the memory columns.
if {$need_width > $core_width || $need_height > $core_height} {
  error [format "floorplan: the field needs %.1f x %.1f um, the core is %.1f x %.1f um" \
    $need_width $need_height $core_width $core_height]
}
puts [format "floorplan: %.0f%% of the core less the keep-out expected" \
  [expr {100 * ($placed_area + $tile_area + $memory_area) / ($core_width * $core_height - $keepout_area)}]]

# die, core and rows
# The core is a whole number of 8-row steps high, on the grid that keeps both
# rows and M4 tracks in step with the memories' pins.
if {abs([snap $core_width 0.432] - $core_width) > 1e-6 || abs([snap $core_height 2.16] - $core_height) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is off the grid"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# memory columns
# Each column stands on the south edge of the core. In a pair the west column
# is mirrored, so that the pins of both face the channel between them.
# Memories stand a small gap apart, because the lowest pin of each lies
# closer to its bottom edge than the wide-metal spacing to the obstruction
# of the memory below, and the router cannot reach it from there.
proc place_column {unit indexes x orient} {
  set y $::core_y0
  foreach b $indexes {
    set inst [dict get $::banks $unit $b]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set y [expr {[microns [[$inst getBBox] yMax]] + $::memory_gap}]
  }
}

# The data runs from the input ports through the warp window and the line
# buffers to the weights at the head of the chain, so the pairs follow it
# from the west edge inwards.
set x $core_x0
foreach {west_unit west_banks east_unit east_banks} {
  u_warp {3 2 1 0} u_warp {7 6 5 4}
  u_linebuf {2 1 0} u_linebuf {5 4 3}
  u_linebuf {7 6} u_weights {0 1 2}
} {
  place_column $west_unit $west_banks $x MY
  place_column $east_unit $east_banks [expr {$x + $wide_width + $sram_channel}] R0
  set x [expr {$x + $pair_width}]
}
set band_east $x

# tile slots
# The weight chain runs along row 1 west to east, back along row 2 and along
# row 3 again. Row 2 is mirrored, so that each tile's chain input faces the
# tile before it. The keep-out takes row 2 column 3, and row 3 column 6 is
# left to the output stage.
# Slots step on the M4 and M5 track pitch, so that the tiles' pins stay on
# the top's tracks.
set pitch_x [snap [expr {$tile_width + $tile_channel}] 0.048]
set pitch_y [snap [expr {$tile_height + $tile_channel}] 0.048]
set field_x0 [snap [expr {$core_x1 - $field_east_margin - 5 * $pitch_x - $tile_width}] 0.048]
set field_y0 $core_y0

proc slot_origin {row column} {
  return [list [expr {$::field_x0 + ($column - 1) * $::pitch_x}] [expr {$::field_y0 + (3 - $row) * $::pitch_y}]]
}

foreach {row column k orient} {
  1 1 0 R0   1 2 1 R0   1 3 2 R0   1 4 3 R0   1 5 4 R0   1 6 5 R0
  2 6 6 MY   2 5 7 MY   2 4 8 MY   2 2 9 MY   2 1 10 MY
  3 1 11 R0  3 2 12 R0  3 3 13 R0  3 4 14 R0  3 5 15 R0
} {
  set inst [dict get $tiles $k]
  place_macro -macro_name [$inst getName] -location [slot_origin $row $column] -orientation $orient
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: band %.3f um, hub strip %.3f um, slot pitch %.3f x %.3f um, channels %.3f x %.3f um" \
  [expr {$band_east - $core_x0}] [expr {$field_x0 - $band_east}] $pitch_x $pitch_y \
  [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]]

# keep-out
# It is centred in its slot and holds no cell and no wire of any net, so it is
# a placement blockage and an obstruction on every routing and cut layer.
lassign [slot_origin 2 3] slot_x slot_y
set keepout_x0 [snap [expr {$slot_x + ($tile_width - $keepout_size) / 2}] 0.054]
set keepout_y0 [snap [expr {$slot_y + ($tile_height - $keepout_size) / 2}] 0.27]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
create_blockage -region $keepout
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    create_obstruction -region $keepout -layer [$layer getName]
  }
}
puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f" {*}$keepout]

# Taps ignore placement blockages, so the rows under the keep-out and its
# halo are cut by hand.
set cut_x0 [expr {round(($keepout_x0 - $macro_halo) * $dbu)}]
set cut_x1 [expr {round(($keepout_x1 + $macro_halo) * $dbu)}]
set cut_y0 [expr {round(($keepout_y0 - $macro_halo) * $dbu)}]
set cut_y1 [expr {round(($keepout_y1 + $macro_halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1 || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set step [$row getSpacing]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_x0 - $x0) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL $west_sites $step
  }
  set east_x [expr {$x0 + int(ceil(double($cut_x1 - $x0) / $step)) * $step}]
  set east_sites [expr {($x1 - $east_x) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $east_sites $step
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
source $::env(FLOW_DIR)/dnr_top/pins.tcl

# The scan flops come first, so that the grid's global connection reaches them.
source $::env(FLOW_DIR)/common/scan.tcl
scan_swap scan_en

# port stages
# Regions follow the scan swap, which makes the flops anew. The stream
# buffers hold the port registers, so each side's buffers are kept
# in a region beside their pins: the inputs north of the warp columns on the
# west edge, the outputs in row 3 column 6 out to the east edge.
proc keep_in_region {name box pattern} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "floorplan: %d cells of %s in %.3f %.3f %.3f %.3f" $count $name {*}$box]
}

set input_south [expr {$warp_top + $macro_halo}]
keep_in_region input_stage [list $core_x0 $input_south [expr {$core_x0 + $pair_width}] $core_y1] \
  {^u_(pix|hid|mv)_in[./]}
lassign [slot_origin 3 6] slot_x slot_y
keep_in_region output_stage [list $slot_x $slot_y $core_x1 [expr {$slot_y + $tile_height}]] \
  {^u_(pix|hid)_out[./]}

# power grid
source $::env(FLOW_DIR)/dnr_top/grid.tcl

# check and save
report_design_area
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
