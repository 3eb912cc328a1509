# Top-level flow helpers and figures

# Constraints of a flow session
# Shift paths are timed too, so scan_en is left free and they get their
# repairs.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]

  # The reset inputs keep their hold checks in scan shift, which the flow
  # does not time. There they count from the registers' mean clock arrival,
  # and a first synchronizer stage may be clocked up to 30 ps after that, so
  # the flow keeps at least 40 ps from each pin, which covers the hold
  # uncertainty.
  foreach reset {rst_n presetn} {
    unset_path_exceptions -hold -from [get_ports $reset]
    set_min_delay 40 -ignore_clock_latency -from [get_ports $reset]
  }
}

# Input ports whose net meets a cell other than a buffer or inverter
proc bare_inputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# Registers of a clock that start or end a path to a port
proc port_registers {clock} {
  set quiet [get_ports {clk pclk rst_n presetn scan_en test_mode}]
  set inputs [delete_from_list [all_inputs] $quiet]
  set cells {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[is_block $cell]} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq "" || [clock_arrival $clock_pin $clock ss] eq ""} continue
    lappend cells [get_full_name $cell]
  }
  return [lsort -unique $cells]
}

# Whether a cell is a memory or a tile, by its layout view
proc is_block {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { return "" }
  return [expr {($early + $late) / 2}]
}

# Arrivals at the clock pins of the top's own registers, by pin
proc register_arrivals {clock corner} {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[is_block [get_cells -of_objects $pin]]} continue
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} { dict set arrivals [get_full_name $pin] $arrival }
  }
  return $arrivals
}

# Arrivals at the clock pins of the memories and tiles, by master
proc macro_arrivals {clock corner} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![is_block $cell]} continue
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} { dict lappend arrivals [get_property $cell ref_name] $arrival }
  }
  return $arrivals
}

# Insertion delay of a block's clock pin at a given input slew, from its
# timing view: midway between the early and late clock tree paths of a rise
proc insertion_delay {lib_file slew} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set delays {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> template values]} { error "no $kind clock tree path in $lib_file" }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} { error "no template $template in $lib_file" }
    lappend delays [interpolate [split $index ,] [split $values ,] $slew]
  }
  return [mean $delays]
}

# Linear interpolation in a table of one index, held at its ends
proc interpolate {index values x} {
  if {$x <= [lindex $index 0]} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index $i-1]
      set y0 [lindex $values $i-1]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * (min($x, $x1) - $x0) / ($x1 - $x0)}]
    }
  }
}

# Mean of a list
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / max(1, [llength $values])}]
}

# Insertion delay and skew at the registers, the port registers' spread from
# the mean, arrivals at the memories' and tiles' clock pins, the tiles' own
# flops by their timing views, and clock pin slew
proc report_clock_figures {stage corners} {
  foreach clock {clk pclk} {
    set registers [port_registers $clock]
    foreach corner $corners {
      set arrivals [register_arrivals $clock $corner]
      set values [dict values $arrivals]
      if {![llength $values]} {
        puts "clock: $stage $corner $clock reaches no register"
        continue
      }
      set average [mean $values]
      set spread 0.0
      foreach name $registers {
        if {[dict exists $arrivals $name/CLK]} {
          set spread [expr {max($spread, abs([dict get $arrivals $name/CLK] - $average))}]
        }
      }
      puts [format "clock: %s %s %s mean arrival %.1f ps, %.1f to %.1f ps over %d registers, %d port registers within %.1f ps of the mean" \
        $stage $corner $clock $average [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [llength $values] [llength $registers] $spread]
      dict for {master times} [macro_arrivals $clock $corner] {
        puts [format "clock: %s %s %s %d %s clock pins at %.1f to %.1f ps, mean %.1f ps" \
          $stage $corner $clock [llength $times] $master \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
      }
      set flops {}
      foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == dnr_tile" *] -filter "name == clk"] {
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival eq ""} continue
        set lib [file join $::tile_views dnr_tile_$corner.lib]
        lappend flops [expr {$arrival + [insertion_delay $lib [get_property $pin slew_max]]}]
      }
      if {[llength $flops]} {
        puts [format "clock: %s %s %s tiles' own flops at %.1f to %.1f ps, mean %+.1f ps from the registers" \
          $stage $corner $clock [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [expr {[mean $flops] - $average}]]
      }
    }
  }

  set slew 0.0
  set worst ""
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $slew} {
      set slew [get_property $pin slew_max]
      set worst [get_full_name $pin]
    }
  }
  puts [format "clock: %s clock pin slew at most %.1f ps over the corners, at %s" $stage $slew $worst]
}

# Own flops of the tiles against the registers' mean arrival at SS, in ps,
# and that mean
proc tile_offset {} {
  set lib [file join $::tile_views dnr_tile_ss.lib]
  set flops {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == dnr_tile" *] -filter "name == clk"] {
    lappend flops [expr {[clock_arrival $pin clk ss] + [insertion_delay $lib [get_property $pin slew_max]]}]
  }
  set registers [mean [dict values [register_arrivals clk ss]]]
  return [list [expr {[mean $flops] - $registers}] $registers]
}

# Put one delay buffer at the clock port, in front of the register tree if
# the tiles are late, else in front of the trunk. The trunk is the side whose
# first cell is a tile_clock or tile_delay buffer.
proc add_port_pad {late} {
  set block [ord::get_db_block]
  set net [[$block findBTerm clk] getNet]
  set box [[$block findBTerm clk] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMin] / 1000.0 - 2}]]
  set trunk {}
  set tree {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^tile_(clock|delay)_} [[$iterm getInst] getName]]} {
      lappend trunk [sta::db_to_sta_pin $iterm]
    } else {
      lappend tree [sta::db_to_sta_pin $iterm]
    }
  }
  set prefix [expr {$late ? "clock_delay" : "tile_delay"}]
  set name ${prefix}_[incr ::clock_cells]
  insert_buffer -load_pins [expr {$late ? $tree : $trunk}] -buffer_cell $::clock_delay_buffer \
    -location $location -buffer_name $name -net_name $name
}

# Delay buffer of one side whose input is on the clock port's net, or none
proc port_pad {prefix} {
  set net [[[ord::get_db_block] findBTerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp "^${prefix}_" [[$iterm getInst] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Take one delay buffer off the clock port, and the wires of both its nets,
# which the router joins again.
proc take_port_pad {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "clock: no delay buffer $name" }
  set nets [lmap pin {A Y} { [[$inst findITerm $pin] getNet] getName }]
  # Check the match first: remove_buffers with no instance strips every buffer.
  set cells [get_cells $name]
  if {[llength $cells] != 1} { error "clock: $name matches [llength $cells] cells" }
  remove_buffers $cells
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# Balance the tile trunk against the registers at SS. Delay buffers go at
# the clock port, in front of whichever side is early, until the tiles' own
# flops come within the tolerance of the registers' mean arrival or pass it.
# The update script refreshes the parasitics after each buffer, and the two
# scripts of around, if given, run before and after each insertion.
proc balance_tiles {update {around {}}} {
  lassign [tile_offset] offset registers
  puts [format "clock: tiles' own flops %+.1f ps from the registers' mean arrival of %.1f ps at SS" $offset $registers]
  set late [expr {$offset > 0}]
  set pads 0
  while {abs($offset) > $::clock_balance_tolerance && ($offset > 0) == $late && $pads < 20} {
    if {[llength $around]} { eval [lindex $around 0] }
    add_port_pad $late
    if {[llength $around]} { eval [lindex $around 1] }
    incr pads
    eval $update
    lassign [tile_offset] offset registers
  }
  puts [format "clock: %d delay buffers, tiles' own flops %+.1f ps from the registers' mean arrival of %.1f ps at SS" \
    $pads $offset $registers]
}

# Balance the routed tiles once more, one delay buffer at a time. A buffer
# on the early side is taken off before one is added to the late side. The
# allowance is added to the offset that the flow's extraction gives, and
# the round script makes each change and extracts the wires again.
proc balance_routed_tiles {allowance round} {
  lassign [tile_offset] offset registers
  set offset [expr {$offset + $allowance}]
  puts [format "clock: routed, tiles' own flops %+.1f ps from the registers' mean arrival of %.1f ps at SS, allowance %+.1f ps included" \
    $offset $registers $allowance]
  set late [expr {$offset > 0}]
  set changes 0
  while {abs($offset) > $::clock_balance_tolerance && ($offset > 0) == $late && $changes < 6} {
    set pad [port_pad [expr {$late ? "tile_delay" : "clock_delay"}]]
    if {$pad ne ""} {
      puts "clock: routed, $pad taken off"
      {*}$round [list take_port_pad $pad]
    } else {
      puts "clock: routed, delay buffer added in front of the [expr {$late ? {registers} : {tiles}}]"
      {*}$round [list add_port_pad $late]
    }
    incr changes
    lassign [tile_offset] offset registers
    set offset [expr {$offset + $allowance}]
  }
  puts [format "clock: routed, %d changes, tiles' own flops %+.1f ps from the registers' mean arrival of %.1f ps at SS, allowance %+.1f ps included" \
    $changes $offset $registers $allowance]
  if {abs($offset) > $::clock_balance_tolerance} {
    error "clock: routed tiles stay [format %+.1f $offset] ps from the registers, over the tolerance of $::clock_balance_tolerance ps"
  }
}

# Leaf buffers that clock port registers early at SS by more than the
# bound, in ps, against the registers' mean arrival
proc early_port_leaves {bound} {
  set arrivals [register_arrivals clk ss]
  set average [mean [dict values $arrivals]]
  set leaves {}
  foreach name [port_registers clk] {
    if {![dict exists $arrivals $name/CLK] || $average - [dict get $arrivals $name/CLK] <= $bound} continue
    set net [[sta::sta_to_db_pin [get_pins $name/CLK]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend leaves [$iterm getInst] }
    }
  }
  return [lsort -unique $leaves]
}

# Markers in a report of the router or its checker
proc count_markers {file} {
  if {![file exists $file]} { error "no rule report $file" }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

# Memories and the clock gates in front of them, by memory name. The gate is
# found through any buffers on the memory's clock net.
proc memory_gates {} {
  set gates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^fakeram_} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { error "clock: no clock gate in front of [$inst getName]" }
      set master [[$driver getMaster] getName]
      if {[regexp {^ICG} $master]} {
        dict set gates [$inst getName] $driver
        break
      }
      if {![regexp {^BUF} $master]} { error "clock: $master in front of [$inst getName]" }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $gates
}

# Clock pins of the registers that start paths into a memory's inputs
proc memory_launchers {memory} {
  set inputs {}
  foreach iterm [[[ord::get_db_block] findInst $memory] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [sta::db_to_sta_pin $iterm]
    }
  }
  set pins {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_port]} continue
    set cell [get_cells -of_objects $start]
    if {[is_block $cell]} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin ne ""} { lappend pins $clock_pin }
  }
  if {![llength $pins]} { error "clock: no register starts a path into $memory" }
  return [lsort -unique $pins]
}

# Clock arrival at a memory's clock pin from the mean arrival at the
# registers that drive it, at SS
proc memory_offset {memory launchers} {
  set pin [sta::db_to_sta_pin [[[ord::get_db_block] findInst $memory] findITerm clk]]
  set arrivals {}
  foreach launcher $launchers {
    set arrival [clock_arrival $launcher clk ss]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return [expr {[clock_arrival $pin clk ss] - [mean $arrivals]}]
}

# Place each memory's clock arrival ahead of the registers that drive it by
# the lead at SS, within the tolerance. A gate whose memory is clocked too
# late takes its clock from one level further up the tree, and one that is
# clocked too early gets delay buffers in front of its clock pin. The update
# script refreshes the parasitics after each round.
proc place_memory_clocks {lead tolerance update} {
  set gates [memory_gates]
  set launchers [dict create]
  dict for {memory gate} $gates {
    dict set launchers $memory [memory_launchers $memory]
  }
  foreach phase {raise delay} {
    for {set round 0} {$round < 12} {incr round} {
      set changed 0
      dict for {memory gate} $gates {
        set offset [memory_offset $memory [dict get $launchers $memory]]
        set clock_iterm [$gate findITerm CLK]
        if {$phase eq "raise" && $offset > -$lead} {
          set driver ""
          foreach iterm [[$clock_iterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
          }
          if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
          set upper [[$driver findITerm A] getNet]
          $clock_iterm disconnect
          $clock_iterm connect $upper
          incr changed
        } elseif {$phase eq "delay" && $offset < -$lead - $tolerance} {
          set box [$gate getBBox]
          set name memory_delay_[incr ::clock_cells]
          insert_buffer -load_pins [list [sta::db_to_sta_pin $clock_iterm]] -buffer_cell $::memory_delay_buffer \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name $name -net_name $name
          incr changed
        }
      }
      if {!$changed} break
      eval $update
    }
  }
  set offsets {}
  dict for {memory gate} $gates {
    set offset [memory_offset $memory [dict get $launchers $memory]]
    lappend offsets $offset
    puts [format "clock: %s at %+.1f ps from the %d registers that drive it at SS" $memory $offset \
      [llength [dict get $launchers $memory]]]
  }
  puts [format "clock: %d memory clocks at %+.1f to %+.1f ps from the registers that drive them at SS, lead %.1f ps" \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $lead]
}
