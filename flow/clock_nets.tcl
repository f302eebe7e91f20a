# Clock nets of the built tree within the fanout limit and without registers
# on long trunk nets
# Sourced by after_cts.tcl right after the tree is built, in the session of
# before_cts.tcl, whose procedures (net_driver, is_tree_buffer, reconnect)
# it uses. The buffers it adds are placed at their loads' centre and
# legalised with the tree stage's other cells.
#
# Registers on trunk nets
# At 250 um between buffers the builder hung a few registers on nets that
# also carry leaf buffers across the die: on pass-13 bank_beat[513] and
# bank_beat[113] shared a 1,470 um net of the tile cache's bank clock with
# five leaf buffers, behind a repeater, and their clock pins saw a 668 ps
# edge at the typical corner (150 ps allowed). Such a register (or latch) is moved to
# the output net of the nearest leaf buffer on the same net that has room,
# which also puts it at the depth of the registers beside it. The rest get
# leaf buffers of their own (below).
#
# Nets over the fanout limit
# The root buffer of each small gated subtree drove all of its cluster
# buffers, up to 32 (26 nets on pass-13; the limit is 8 on clocks too). The
# loads of such a net are split by halving along the longer side of their
# box until each part has at most 8, and each part gets a buffer of the
# driver's kind at its centre. The subtree then gets one level more, as a
# whole, which the later balancing and repairs see.

set dbu [$block getDbUnitsPerMicron]
set trunk_span [expr {300 * $dbu}]

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    lappend loads $iterm
  }
  return $loads
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a tree buffer whose output net drives sinks only
proc is_leaf_buffer {inst} {
  if {![is_tree_buffer $inst]} {
    return 0
  }
  set out [[$inst findITerm X] getNet]
  if {$out eq "NULL"} {
    return 0
  }
  foreach iterm [clock_loads $out] {
    if {[is_tree_buffer [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

# Only register and latch clock pins move. Clock gates, SRAM clock pins and
# the forwarded clocks' taps sit where the builder balanced their subtrees.
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}
        && [regexp {^sg13g2_(sdf|df|dl[lh])} [$master getName]]}
}

# registers on trunk nets
set moved 0
set left 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq {} || ![is_tree_buffer [$driver getInst]]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < $trunk_span} continue
  set leaves {}
  set sinks {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[is_leaf_buffer $inst]} {
      lappend leaves $inst
    } elseif {[is_register_clock $iterm]} {
      lappend sinks $iterm
    }
  }
  if {![llength $leaves] || ![llength $sinks]} continue
  foreach sink $sinks {
    lassign [pin_xy $sink] x y
    set best {}
    set best_distance {}
    foreach leaf $leaves {
      set out [[$leaf findITerm X] getNet]
      if {[llength [clock_loads $out]] >= $max_fanout} continue
      lassign [pin_xy [$leaf findITerm A]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $out
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      incr left
      puts "clock_nets: [[$sink getInst] getName] stays on trunk net [$net getName], no leaf with room"
      continue
    }
    reconnect $sink $best
    incr moved
    puts [format "clock_nets: %s moved from trunk net %s (%.0f um) to leaf %s, %.0f um away" \
      [[$sink getInst] getName] [$net getName] [expr {double([$box dx] + [$box dy]) / $dbu}] \
      [$best getName] [expr {double($best_distance) / $dbu}]]
  }
}
puts "clock_nets: $moved registers moved off trunk nets to leaves, $left left"

# Registers that stay on a long net, where no leaf beside them has room or
# the net has no leaves at all, get leaf buffers of their own: the builder
# also hung registers straight on its upper levels, such as four of the
# memory bridge's on a 2,353 um net of mem_gclk in the cts-2 trials. Those
# within 100 um of each other, up to 8, share one buffer of the driver's
# kind at their centre.
set cluster_reach [expr {100 * $dbu}]
set leaf_index 0
set given 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq {} || ![is_tree_buffer [$driver getInst]]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < $trunk_span} continue
  set sinks {}
  foreach iterm [clock_loads $net] {
    if {[is_register_clock $iterm]} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} continue
  set master [[$driver getInst] getMaster]
  set keyed [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [pin_xy $iterm] 0] $iterm}]]
  set waiting [lmap entry $keyed {lindex $entry 1}]
  while {[llength $waiting]} {
    set seed [lindex $waiting 0]
    lassign [pin_xy $seed] sx sy
    set group {}
    set rest {}
    foreach iterm $waiting {
      lassign [pin_xy $iterm] x y
      if {[llength $group] < $max_fanout && abs($x - $sx) + abs($y - $sy) <= $cluster_reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set waiting $rest
    set name clkbuf_trunk_leaf_$leaf_index
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block clknet_trunk_leaf_$leaf_index]
    $out setSigType CLOCK
    incr leaf_index
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    set cx 0
    set cy 0
    foreach iterm $group {
      lassign [pin_xy $iterm] x y
      incr cx $x
      incr cy $y
      reconnect $iterm $out
    }
    set n [llength $group]
    $buffer setLocation [expr {$cx / $n - [$master getWidth] / 2}] [expr {$cy / $n}]
    $buffer setPlacementStatus PLACED
    incr given $n
  }
}
puts "clock_nets: $given registers left on long nets given $leaf_index leaf buffers of their own"

# nets over the fanout limit
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [pin_xy $iterm] $axis] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  # halves whose sizes are multiples of the limit where possible
  set parts [expr {([llength $sorted] + $limit - 1) / $limit}]
  set first [expr {(($parts + 1) / 2) * $limit}]
  if {$first >= [llength $sorted]} {
    set first [expr {[llength $sorted] / 2}]
  }
  concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_loads [lrange $sorted $first end] $limit]
}

set split 0
set added 0
set index 0
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [clock_loads $net]] > $max_fanout} {
    lappend nets $net
  }
}
foreach net $nets {
  set driver [net_driver $net]
  if {$driver eq {}} continue
  set loads [clock_loads $net]
  set groups [split_loads $loads $max_fanout]
  if {[llength $groups] > $max_fanout} {
    error "clock_nets: [$net getName] has [llength $loads] loads, more than one level of buffers can take"
  }
  set driver_master [[$driver getInst] getMaster]
  set master [expr {[is_tree_buffer [$driver getInst]] ? $driver_master : [[ord::get_db] findMaster sg13g2_buf_16]}]
  foreach group $groups {
    set name clkbuf_split_$index
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block clknet_split_$index]
    $out setSigType CLOCK
    incr index
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [pin_xy $iterm] x y
      incr sx $x
      incr sy $y
      reconnect $iterm $out
    }
    set n [llength $group]
    $buffer setLocation [expr {$sx / $n - [$master getWidth] / 2}] [expr {$sy / $n}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  incr split
  puts "clock_nets: [$net getName] ([[$driver getInst] getName]) had [llength $loads] loads, now [llength $groups] buffers"
}
puts "clock_nets: $split nets over fanout $max_fanout split with $added buffers"
