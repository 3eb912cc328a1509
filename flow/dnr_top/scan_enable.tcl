# Scan enable tree

# levels as pins a buffer, span in microns and buffer, from the flops up
set scan_enable_levels {
  32 60 BUFx4f_ASAP7_75t_R
  16 120 BUFx8_ASAP7_75t_R
  16 240 BUFx12f_ASAP7_75t_R
  16 1000 BUFx12f_ASAP7_75t_R
}

# Find the enable's net behind the port's buffer.
proc enable_net {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve pins {iterm x y} across their longer side until each part holds at
# most size pins within span microns.
proc split_pins {pins size span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $pins] <= $size && $dx <= $span && $dy <= $span} {
    return [list $pins]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_pins [lrange $sorted $half end] $size $span]]
}

# Build the tree level by level, one buffer at the centre of each cluster,
# until the port's buffer drives few enough pins. The enable is static in
# every mode, so the tree only has to meet the slew and load limits, and
# left to repair it grew up to 21 buffers deep.
proc build_enable_tree {levels} {
  set block [ord::get_db_block]
  set root [enable_net]
  set pins {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [list $iterm {*}[pin_point $iterm]]
    }
  }
  set sinks [llength $pins]
  set count 0
  set level 0
  foreach {size span master} $levels {
    if {[llength $pins] <= $size} break
    set inputs {}
    foreach cluster [split_pins $pins $size $span] {
      set xs [lmap pin $cluster { lindex $pin 1 }]
      set ys [lmap pin $cluster { lindex $pin 2 }]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

      # move the cluster onto a new buffer
      # A net may not share its buffer's name, which netlist readers refuse.
      set name scan_enable_${level}_$count
      set net [odb::dbNet_create $block ${name}_net]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      foreach pin $cluster {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm A] connect $root
      [$inst findITerm Y] connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED

      set input [$inst findITerm A]
      lappend inputs [list $input {*}[pin_point $input]]
      incr count
    }
    set pins $inputs
    incr level
  }
  puts "scan: enable tree of $count buffers in $level levels over $sinks pins"
}
