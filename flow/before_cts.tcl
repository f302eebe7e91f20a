# Before the clock tree
# after_cts.tcl runs in the same session and uses the procedures and the
# lists of held pins made here.

global macro_clock_pins forwarded_taps
set block [ord::get_db_block]

# Buffers on a clock net belong to its tree: the builder's own (clkbuf_*)
# and those of its long-wire repair (wire*).
proc is_tree_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc input_of {inst} {
  foreach name {A0 A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock tree: [$inst getName] has no clock input"
}

proc pad_core_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm c2p] getNet]
    }
  }
  error "clock tree: no pad on port $port"
}

# First pin of a forwarded clock's own path, found by walking back from the
# pad to the first net that other loads share
proc clock_tap {port} {
  set net [pad_core_net $port]
  set tap {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq {} || [load_count $net] > 1} {
      return $tap
    }
    set tap [input_of [$driver getInst]]
    set net [$tap getNet]
  }
}

# dont_touch cells refuse a new connection, so they are released for it
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$net eq "NULL"} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

# SRAM clock pins
# They are taken off their nets while the tree is built, because the builder
# would give them a macro tree of their own, balanced apart from the
# registers. after_cts.tcl hangs each on a leaf of the register tree beside it.
set macro_clock_pins {}
set expected 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr expected [expr {[string match *_2P_* [[$inst getMaster] getName]] ? 2 : 1}]
  foreach pin_name {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "before_cts: [llength $macro_clock_pins] SRAM clock pins held off the tree"
if {[llength $macro_clock_pins] != $expected} {
  error "before_cts: [llength $macro_clock_pins] SRAM clock pins found, $expected expected"
}

# forwarded clocks
# The delay line of sdram_clk, the inverter of video_clk and the hold mux of
# host_clk are taken off their roots as well. The builder's latency balancing
# follows a clock into an output pad and crashes there (signal 11 after
# ODB-0047), and after_cts.tcl joins each path to the tree beside its
# interface's launch registers anyway.
set forwarded_taps {}
foreach port {sdram_clk video_clk host_clk} {
  set tap [clock_tap $port]
  if {$tap eq {}} {
    error "before_cts: no clock path found behind $port"
  }
  lappend forwarded_taps [list $port [[$tap getInst] getName] [[$tap getMTerm] getName]]
  reconnect $tap NULL
}
puts "before_cts: forwarded clock paths held off the tree: [lmap entry $forwarded_taps {lindex $entry 1}]"

# legalisation of the tree step
# The tree step legalises the builder's buffers with the default search. On
# pass-10 it found no site for 53 cells in the channels between bank pairs,
# where the banks' read data registers and their wire buffers fill the rows
# (DPL-0036). As legalise.tcl does for the later repairs, a failed call
# without arguments is run again within 600 um, which leaves the cells that
# are already legal in place.
if {[info procs ::tree_step_detailed_placement] eq ""} {
  rename ::detailed_placement ::tree_step_detailed_placement
  proc ::detailed_placement {args} {
    if {[llength $args]} {
      return [::tree_step_detailed_placement {*}$args]
    }
    if {[catch {::tree_step_detailed_placement} message]} {
      puts "before_cts: $message; placing again within 600 um"
      ::tree_step_detailed_placement -max_displacement {600 600}
    }
  }
}
