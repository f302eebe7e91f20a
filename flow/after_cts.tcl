# After the clock tree
# Uses the procedures and held pins of before_cts.tcl, from the same session.

global macro_clock_pins forwarded_taps forwarded_launch
set block [ord::get_db_block]
set max_fanout 8

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# nets in which the builder's buffers drive the sinks of a tree
proc tree_leaves {root} {
  set leaves {}
  set waiting [list $root]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    set has_sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend waiting [[$inst findITerm X] getNet]
      } else {
        set has_sinks 1
      }
    }
    set driver [net_driver $net]
    if {$has_sinks && $driver ne {} && [is_tree_buffer [$driver getInst]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# input net of the clock gate in front of the register that drives a data pad,
# with the names of that register and gate
proc launch_gate_net {port} {
  set waiting [list [pad_core_net $port]]
  set register {}
  for {set depth 0} {$depth < 6 && $register eq {}} {incr depth} {
    set next {}
    foreach net $waiting {
      set driver [net_driver $net]
      if {$driver eq {}} continue
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL" && ![string match *slgcp* [[$inst getMaster] getName]]} {
        set register $inst
        break
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set waiting $next
  }
  if {$register eq {}} {
    error "after_cts: no launch register found behind $port"
  }
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set inst [[net_driver $net] getInst]
    if {[string match *slgcp* [[$inst getMaster] getName]]} {
      return [list [[$inst findITerm CLK] getNet] [$register getName] [$inst getName]]
    }
    set net [[input_of $inst] getNet]
  }
  error "after_cts: no clock gate found in front of [$register getName]"
}

# the tree's own nets within the fanout limit, registers off trunk nets
source [file join [file dirname [info script]] clock_nets.tcl]

# SRAM clock pins
# Each pin gets a buffer of its own beside it, of the kind that drives the
# nearest leaf of its clock's tree, so the macro sits at about the depth of
# the clock gates around it. Joining the leaf itself would hang several
# macros on one distant buffer, or break the fanout limit.
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set added 0

# The leaves are listed before any buffer is added, so that no macro is
# hung behind another macro's buffer.
set leaves {}
foreach entry $macro_clock_pins {
  set net_name [lindex $entry 2]
  if {![dict exists $leaves $net_name]} {
    dict set leaves $net_name [tree_leaves [$block findNet $net_name]]
  }
}

foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet $net_name]
  lassign [iterm_center $iterm] pin_x pin_y
  set nearest {}
  set nearest_distance {}
  foreach leaf [dict get $leaves $net_name] {
    lassign [[[net_driver $leaf] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest_distance eq {} || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq {}} {
    $iterm connect $root
    puts "after_cts: $inst_name/$pin_name stays on $net_name, which has no tree"
    continue
  }
  # The leaf's parent gives the leaf's depth. A full parent sends the buffer
  # one level down, onto the leaf, or else one level up.
  set leaf_buffer [[net_driver $nearest] getInst]
  set parent [[input_of $leaf_buffer] getNet]
  set candidates [list $parent $nearest]
  set parent_driver [net_driver $parent]
  if {$parent_driver ne {} && [is_tree_buffer [$parent_driver getInst]]} {
    lappend candidates [[input_of [$parent_driver getInst]] getNet]
  }
  set feed {}
  foreach candidate $candidates {
    if {[load_count $candidate] < $max_fanout} {
      set feed $candidate
      break
    }
  }
  if {$feed eq {}} {
    error "after_cts: no net near [$nearest getName] has room for the buffer of $inst_name/$pin_name"
  }

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_sram_$added"]
  set net [odb::dbNet_create $block "clknet_sram_$added"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $iterm connect $net
  set box [[$iterm getInst] getBBox]
  if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMin] - 3 * $row_height}]
  } else {
    set y [expr {[$box yMax] + $row_height}]
  }
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  incr added
  puts [format "after_cts: %s/%s on clkbuf_sram_%d from %s, whose leaf buffer is %.0f um away" \
    $inst_name $pin_name [expr {$added - 1}] [$feed getName] [expr {$nearest_distance / double($dbu)}]]
}

# forwarded clocks
# Each forwarded clock leaves the tree on the net that feeds the clock gate
# of its interface's launch registers, so that the lag at the pins is the one
# the specification derives. Where that leaf is full, the clock is taken one
# buffer higher.
# sdram_clk is the launch registers' gated clock itself, so it leaves on the
# leaf of the gate's own tree nearest its delay line. Taken in front of the
# gate, it needed seven delay cells and a 2 mm wire to match the gate and the
# tree below it, which scale with the corner unlike that tree, and left the
# DQ output hold 2.8 ns short at the slow corner.
# Synthesis may have made a pad constant in func mode (sdram_cs_n is test_mode
# itself), so the first of each list with a launch register is taken.
set launch_pads {
  sdram_clk {sdram_ras_n sdram_cas_n sdram_we_n sdram_a[0]}
  video_clk {video_de video_hsync video_vsync}
  host_clk {host_ready host_irq}
}
set forwarded_launch {}
foreach entry $forwarded_taps {
  lassign $entry port inst_name pin_name
  set tap [[$block findInst $inst_name] findITerm $pin_name]
  set target {}
  set reasons {}
  foreach data_port [dict get $launch_pads $port] {
    if {![catch {launch_gate_net $data_port} found]} {
      lassign $found target register gate
      dict set forwarded_launch $port [list $register $gate]
      break
    }
    lappend reasons "$data_port: $found"
  }
  if {$target eq {}} {
    error "after_cts: no launch gate found for $port ([join $reasons {, }])"
  }
  if {$port eq "sdram_clk"} {
    set gate_out [[[$block findInst $gate] findITerm GCLK] getNet]
    lassign [[$tap getInst] getLocation] tap_x tap_y
    set target $gate_out
    set nearest_distance {}
    foreach leaf [tree_leaves $gate_out] {
      lassign [[[net_driver $leaf] getInst] getLocation] x y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$nearest_distance eq {} || $distance < $nearest_distance} {
        set target $leaf
        set nearest_distance $distance
      }
    }
  }
  set target_driver [net_driver $target]
  if {[load_count $target] >= $max_fanout && $target_driver ne {} && [is_tree_buffer [$target_driver getInst]]} {
    set target [[input_of [$target_driver getInst]] getNet]
  }
  reconnect $tap $target
  puts "after_cts: $port leaves the tree on [$target getName], for the launch gate of $data_port"
}

# constraints for the built tree
# The placement SDC carries source latencies and output hold exceptions that
# stand only until the tree is built, and sourcing the SDC again adds to
# them rather than replacing them, so the timer is cleared first.
sta::clear_sta
set ::clock_tree_built 1
source $::env(FBD_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] connect_supplies.tcl]
estimate_parasitics -placement

# SRAM clock pins and forwarded clocks at the depth of their registers
source [file join [file dirname [info script]] clock_balance.tcl]

# timing repair
# This session holds both corners, and a generated clock's latency then mixes
# them: the forwarded clocks are read with the fast corner's latency against
# slow data, and the read-capture registers, clocked by sdram_clk back
# through its pad, the same way. Their slack here is off by about 2 ns, and
# the first tree run spent its setup repair on sdram_ba[0] at -5.8 ns. Paths
# to and from those clocks are therefore left out of this repair only; the
# stage timing reports and sign-off read them one corner at a time, and the
# timer is cleared and the SDC read again below, which drops these exceptions.
set_false_path -to [get_clocks {sdram_clk host_clk video_clk}]
set_false_path -from [get_clocks {sdram_clk host_clk video_clk}]

# The scan-data pins are timed here against the functional clocks, because
# the library's SCD checks carry no condition on the scan enable. Functional
# mode never selects them, and the delay cells in front of clock gates leave
# chain links up to 3.1 ns short against those clocks, which held the whole
# setup repair on one of them. Their setup is left out of this repair; their
# hold stays in, and shift mode times both.
set_false_path -setup -to [get_pins -hierarchical */SCD]

# Weak buffers and delay cells are kept out of the setup repair, and the
# delay cells come back for the hold repair below.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [concat sg13g2_buf_1 sg13g2_buf_2 $delay_cells]

# clock gates moved to their registers' paths, on this session's view
source [file join [file dirname [info script]] gate_balance.tcl]

# Setup repair gives each endpoint a bounded number of passes, because paths
# that the constraints make impossible (scan-in pins into the core domain)
# stay among the failing endpoints. Hold is repaired in full.
repair_timing_helper -setup -max_passes $::env(CTS_SETUP_REPAIR_PASSES) \
  -max_iterations $::env(CTS_SETUP_REPAIR_ITERATIONS)

# On pass-2 this repair left 21 buf_1 in series on a lookup path (-2.05 ns
# at the global route). Taking its chains out of that tree database moved
# the worst setup slack from -1.35 to -1.01 ns.
source [file join [file dirname [info script]] remove_rebuffer_chains.tcl]
estimate_parasitics -placement
unset_dont_use $delay_cells
repair_timing_helper -hold
source [file join [file dirname [info script]] legalise.tcl]
legalise
check_placement -verbose
source [file join [file dirname [info script]] connect_supplies.tcl]

sta::clear_sta
source $::env(FBD_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
report_tns
report_wns
