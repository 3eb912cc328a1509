# Top-level settings

# synthesis
set flavours {R L SL}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# tile and memory views
set tile_views [file join [file dirname $::env(RESULTS_DIR)] dnr_tile views]
set macro_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  $tile_views/dnr_tile.lef]
set memory_libs [list \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram_256x64.lib]
set macro_libs [concat $memory_libs [list $tile_views/dnr_tile_ss.lib]]

# floorplan
# The utilization counts cells, memories and tile outlines over the core less
# the keep-out. The outline is frozen with the RTL, from the routed areas of
# that time, and makes a die of exactly 2:1. The growth from the synthesized
# cells with scan flops to the routed cells, taps and trunks was measured
# then, and bounds the placed utilization.
set utilization 0.62
set core_width 548.640
set core_height 272.160
set scan_flop_area 0.073
set layout_growth 0.69
set core_margin 2.16
set tap_distance 25
set macro_halo 2.0
set keepout_size 45.0
set sram_channel 20.0
# Two M4 tracks, which keeps the stacked memories' pins on the tracks.
set memory_gap 0.096
set hub_width 20.0
set tile_channel 10.0
set field_east_margin 10.0
set field_north_margin 10.0

# pins
set side_pin_layer M4
set north_pin_layer M5

# power grid
set m5_pitch 2.16
set m6_pitch 5.4
set m7_pitch 10.8
set v6_cut_pitch {0.34 0.08}

# placement
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFHQN*}
set place_density 0.60

# clock tree
# The registers' tree, memories included, is built with the tiles' clock
# pins taken off the clock net, and the tiles then get a trunk of their own.
# Skew is bounded so that the port registers stay near the mean arrival. The
# platform's clock wire value is far above the M5 and M6 wires that the
# trunks take.
set clock_wire_layer M5
set clock_layers M5-M6
set clock_max_skew 25
set clock_max_sink_slew 60
set clock_buffers BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set setup_margin 25
set hold_margin 5

# tile clock trunk
# Trunk buffers stand at most one step apart, and each leaf buffer feeds
# tiles within the leaf span. Delay buffers at the root of the register tree
# or of the trunk bring the tiles' own flops within the tolerance of the
# registers' mean arrival at SS.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 200
set trunk_leaf_span 130
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_balance_tolerance 10

# memory clocks
# Each memory's clock pin is placed ahead of the registers that drive it at
# SS by the lead, which meets the memories' 50 ps hold in the tree.
set memory_clock_lead 55
set memory_clock_tolerance 12
set memory_delay_buffer BUFx2_ASAP7_75t_L

# ports
set port_buffer BUFx2_ASAP7_75t_R

# routing
# The port registers must stay within 34.7 ps of the mean arrival, 5% of
# the period. Port registers that the routed tree clocks earlier than the
# bound get one more delay buffer in front of their leaf buffer.
set signal_layers M2-M7
set port_skew_bound 25

# routed tile balance
# Sign-off extracts the routed top with OpenROAD, whose extraction of the 1.1
# top put the tiles' own flops 7.4 ps later against the registers than the flow's
# extraction did (trunk 10.4 ps slower, registers 4.1 ps), and the routed
# balance adds that to the flow's offset.
set tile_extraction_allowance 7.4

# timing ECO
# Paths under the setup target at SS give up one hold buffer where every
# endpoint behind it keeps the floor of hold slack at FF, which is above one
# hold buffer's delay there with the hold margin on top.
set eco_setup_target 30
set eco_hold_floor 30

# scan
set scan_max_flops 3000
set scan_strip_width 12.0

# picture, in microns a pixel
set picture_resolution 0.15

# finishing
# The filler placer matches each gap to its neighbours' Vt, so every
# flavour needs its own fillers.
set filler_cells [concat {*}[lmap flavour $flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
