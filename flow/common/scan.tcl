# Scan insertion

# Swap every plain flop for its scan twin and put its scan enable on the port.
# ASAP7's DFFHQNx* and SDFHx* share the QN polarity, so no logic changes.
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "scan: no scan twin for [[$inst getMaster] getName]" }

    # rebuild the instance on the twin, pin by pin
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped to scan flops"
}

# Stitch the scan flops into one chain by place, from the input port to the
# output port. The chain runs down and up strips of the core, an even number
# of them, so it starts and ends on the north edge where the scan pins are.
proc scan_stitch {in_port out_port max_flops strip_width buffer} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # scan flops by place
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  if {[llength $flops] > $max_flops} {
    error "scan: [llength $flops] flops exceed the chain limit of $max_flops"
  }

  # order them strip by strip
  set width [expr {[$core dx] / double($dbu)}]
  set strips [expr {2 * max(1, round($width / $strip_width / 2))}]
  set step [expr {double([$core dx]) / $strips}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach flop $flops {
      set index [expr {min($strips - 1, int(([lindex $flop 1] - [$core xMin]) / $step))}]
      if {$index == $strip} { lappend members $flop }
    }
    set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 2 $members]
  }

  # the scan input feeds the first flop
  set previous [[$block findBTerm $in_port] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
  }

  # The output port's tie cell gives way to a buffer from the last flop.
  set out_net [[$block findBTerm $out_port] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      error "scan: $out_port is driven by [$driver getName], not by a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set cell [odb::dbInst_create $block [$db findMaster $buffer] scan_out_buffer]
  [$cell findITerm A] connect $previous
  [$cell findITerm Y] connect $out_net
  puts "scan: [llength $order] flops stitched in $strips strips from $in_port to $out_port"
}

# Next stop of a scan chain from a net: the SI pin or the output port that
# the net reaches through buffers and inverters alone, with the cells on
# the way and the number of inverters among them.
proc scan_next {net out_port} {
  set found {}
  set queue [list [list $net {} 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net path inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} { lappend found [list port $bterm $path $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $iterm $path $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set step [expr {[regexp {^(INV|CKINV)} $master] ? 1 : 0}]
        lappend queue [list $output [concat $path [list $inst]] [expr {$inversions + $step}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: net [$net getName] reaches [llength $found] scan inputs or ports, not one"
  }
  return [lindex $found 0]
}

# Flops of a chain in order, from its input port to its output port
proc scan_trace {in_port out_port} {
  set block [ord::get_db_block]
  set flops {}
  set hops {}
  set net [[$block findBTerm $in_port] getNet]
  while 1 {
    lassign [scan_next $net $out_port] kind stop path inversions
    lappend hops [list $path $inversions]
    if {$kind eq "port"} break
    set inst [$stop getInst]
    lappend flops $inst
    if {[llength $flops] > 100000} { error "scan: chain from $in_port does not end" }
    set net [[$inst findITerm QN] getNet]
  }
  return [list $flops $hops]
}

# The clock gate or port behind a flop's clock pin, through the tree's
# buffers and inverters
proc scan_clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    if {[llength [$net getBTerms]]} { return port }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return none }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
}

# Clock arrival at a pin at one corner, midway between early and late
proc scan_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
    error "scan: no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# Stitch a chain again once the clock tree stands. Its first and last flops
# stay, so that its ports keep their wires. The others are ordered by the
# arrival of their clock gate's branch, then of their leaf, the latest
# first, so that a hop's capture clock comes no later than its launch clock
# wherever the tree allows, and hops within one branch share its clock path.
# Buffers and inverters left on the old hops without loads are removed.
proc scan_restitch {in_port out_port corner} {
  set block [ord::get_db_block]
  lassign [scan_trace $in_port $out_port] flops hops
  set count [llength $flops]
  if {$count < 3} return
  set first [lindex $flops 0]
  set last [lindex $flops end]

  # inversions of the hops that are rewired, from the second flop on
  set inversions 0
  set cells {}
  foreach hop [lrange $hops 1 end-1] {
    lassign $hop path steps
    incr inversions $steps
    lappend cells {*}$path
  }
  if {$inversions % 2} {
    error "scan: the hops of the chain from $in_port invert an odd number of times"
  }

  # arrivals of the leaves and branches
  set leaf_arrival [dict create]
  set members [dict create]
  foreach inst [lrange $flops 1 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $leaf_arrival $leaf]} {
      dict set leaf_arrival $leaf [scan_arrival [$inst getName]/CLK $corner]
    }
    dict lappend members [scan_clock_group $inst] [list $inst $leaf]
  }
  set order {}
  dict for {group entries} $members {
    set times [lmap entry $entries { dict get $leaf_arrival [lindex $entry 1] }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set rows {}
    foreach entry $entries {
      lassign $entry inst leaf
      lassign [$inst getLocation] x y
      lappend rows [list $inst [dict get $leaf_arrival $leaf] $y $x]
    }
    set rows [lsort -real -index 3 $rows]
    set rows [lsort -real -index 2 $rows]
    set rows [lsort -real -decreasing -index 1 $rows]
    lappend order [list $mean [lmap row $rows { lindex $row 0 }]]
  }
  set middle {}
  foreach group [lsort -real -decreasing -index 0 $order] {
    lappend middle {*}[lindex $group 1]
  }

  # rewire the hops
  set previous [[$first findITerm QN] getNet]
  foreach inst [concat $middle [list $last]] {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # remove the old hops' cells that drive nothing now
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach cell $cells {
      set output [[$cell findITerm Y] getNet]
      set loads 0
      if {$output ne "NULL"} {
        set loads [llength [$output getBTerms]]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
      }
      if {$loads} {
        lappend kept $cell
        continue
      }
      odb::dbInst_destroy $cell
      if {$output ne "NULL" && [llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
      incr removed
      set changed 1
    }
    set cells $kept
  }

  # the chain must hold the same flops
  lassign [scan_trace $in_port $out_port] again
  if {[llength $again] != $count || [lsort [lmap inst $again { $inst getName }]] ne [lsort [lmap inst $flops { $inst getName }]]} {
    error "scan: the chain from $in_port changed its flops when stitched again"
  }
  puts "scan: $count flops of the chain from $in_port stitched again by clock arrival in [dict size $members] branches, $removed cells of old hops removed"
}
