# Tile settings

# synthesis
# SLVT is one flavour of three, so that the cells take it only where a path
# needs it: at most 28% of the cells may be SLVT. DFFHQx4 has no scan twin.
set flavours {R L SL}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# floorplan
# The outline is frozen with the RTL, at the target utilization of the routed
# tile's cells. The growth from the synthesized cells with scan flops to the
# routed cells was measured then, and bounds the placed utilization. The die
# width stays 0.006 um over a multiple of the M5 pitch, as before the freeze,
# so that the north pins of a mirrored tile land on the top's tracks.
set utilization 0.68
set scan_flop_area 0.073
set layout_growth 0.10
set core_width 47.142
set core_height 75.600
set core_margin 1.08
set tap_distance 25

# pins
set side_pin_layer M4
set north_pin_layer M5
set pin_length 0.3
set north_pin_pitch 0.96

# scan
set scan_max_flops 3000
set scan_strip_width 6.0

# placement
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFHQN*}
set place_density 0.70

# clock tree
# Skew is bounded so that the registers at the ports stay near the mean
# arrival that the port budgets count from. The platform's clock wire value
# is far above the M5 wires that the trunks take.
set clock_wire_layer M5
set clock_layers M4-M5
set clock_max_skew 25
set clock_max_sink_slew 60
set hold_margin 5
set setup_margin 5

# routing
set signal_layers M2-M6

# finishing
# The filler placer matches each gap to its neighbours' Vt, so every
# flavour needs its own fillers.
set filler_cells [concat {*}[lmap flavour $flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
