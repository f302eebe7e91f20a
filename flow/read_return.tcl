# Read-data return of the SDRAM interface, after the clock tree

# captured takes DQ on sdram_clk back through its pad, and read_data takes
# captured on the next clk_mem edge. With both corners loaded, the generated
# clock's latency mixes them, so after_cts.tcl leaves these paths out of its
# repair and this step reads one corner a session. It runs with the flow's
# settings (make run RUN_SCRIPT=...) on READ_RETURN_DATABASE, which it writes
# back, first with READ_RETURN_CORNER=slow for setup and then with fast for
# hold.
set corner $::env(READ_RETURN_CORNER)
if {$corner ni {slow fast}} {
  error "read_return: READ_RETURN_CORNER is $corner, not slow or fast"
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(READ_RETURN_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(FBD_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set feed_master [[ord::get_db] findMaster sg13g2_buf_8]
set capture_gate [$block findInst u_core.u_sdram_phy.u_cg_capture.u_cell]
set return_gate [$block findInst u_core.u_sdram_phy.u_cg_return.u_cell]
if {$capture_gate eq "NULL" || $return_gate eq "NULL"} {
  error "read_return: the capture or return clock gate of sdram_phy is missing"
}
set max_fanout 8

# margins
# The transfer and the paths that read_data launches keep 0.5 ns of setup at
# the slow corner, because their wires are still placement estimates, and
# 10% more wire resistance and capacitance costs the transfer about 0.45 ns
# once the capture side is buffered. A delay cell moves it by about 0.55 ns,
# so it ends between 0.5 and 1.05 ns. Hold keeps 0.1 ns at the fast corner
# for the wires of a padded link, which are estimates as well.
set setup_margin 0.5
set hold_margin 0.1
set max_cells 16

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Buffers and delay cells that drive a net. The tree builder's dummy loads
# are buffers that drive nothing.
proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])
        && [[$inst findITerm X] getNet] ne "NULL"}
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

# Buffers of the tree below a gate, from the gate down, the registers and
# latches that it clocks, and their clock pins
proc tree_below {gate} {
  set buffers {}
  set registers {}
  set clock_pins {}
  set waiting [list [[$gate findITerm GCLK] getNet]]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend buffers $inst
        lappend waiting [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N}} {
        lappend registers $inst
        lappend clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [list $buffers $registers $clock_pins]
}

proc data_pins {registers} {
  set pins {}
  foreach inst $registers {
    lappend pins {*}[get_pins -quiet [$inst getName]/D] {*}[get_pins -quiet [$inst getName]/SCD]
  }
  return $pins
}

# worst slack of the paths that the arguments select, or {} without one
proc worst_slack {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slacks {functional scan} of the selected paths, split by whether they
# end on a scan-data pin
proc worst_by_endpoint {args} {
  set functional {}
  set scan {}
  foreach path [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {[string match */SCD [get_full_name [get_property $path endpoint]]]} {
      if {$scan eq {} || $slack < $scan} {
        set scan $slack
      }
    } elseif {$functional eq {} || $slack < $functional} {
      set functional $slack
    }
  }
  return [list $functional $scan]
}

proc latest_arrival {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc earliest_arrival {pins} {
  tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
}

# One delay cell between the net of iterm and iterm, at (x, y) for the
# detailed placement to legalise
proc insert_delay_cell {iterm name x y} {
  global block delay_master
  set cell [odb::dbInst_create $block $delay_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [[$iterm getNet] getSigType]
  [$cell findITerm A] connect [$iterm getNet]
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  reconnect $iterm $net
}

proc remove_delay_cell {iterm cell} {
  set net [[$cell findITerm X] getNet]
  reconnect $iterm [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# Delay cells go between the return gate and the root buffer of its tree,
# not in front of the gate. In shift mode the phase counter changes the
# gate's test enable on the edge that the gate takes, so a later gate clock
# would take the new value (-2.2 ns of hold at the fast corner).
set return_root {}
foreach buffer [lindex [tree_below $return_gate] 0] {
  if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    set return_root $buffer
    break
  }
}
if {$return_root eq {}} {
  error "read_return: no tree buffer below [$return_gate getName]"
}
set return_pin [$return_root findITerm A]

# delay cells in front of the return tree, the one nearest the root first
proc return_chain {} {
  global return_pin
  set cells {}
  set net [$return_pin getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq {} || ![string match clkdly_read_return_* [[$driver getInst] getName]]} {
      return $cells
    }
    lappend cells [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Transfer, read_data's own launches and inputs, and DQ capture, with the
# clock arrivals at both ends. A slack is none where no path is timed.
proc report_figures {when} {
  global corner return_gate
  lassign [tree_below $return_gate] buffers return_registers return_clocks
  set captured [get_pins -of_objects [get_cells u_core.u_sdram_phy.captured*] -filter "name == CLK"]
  set dq_inputs [get_pins -of_objects [get_cells u_core.u_sdram_phy.captured*] -filter "name == D"]
  set read_inputs [get_pins -of_objects [get_cells u_core.u_sdram_phy.read_data*] -filter "name == D"]
  set figures [list \
    [worst_slack -from $captured -to $read_inputs -path_delay max] \
    [worst_slack -from $captured -to $read_inputs -path_delay min] \
    {*}[worst_by_endpoint -from $return_clocks -path_delay max] \
    {*}[worst_by_endpoint -to [data_pins $return_registers] -path_delay min] \
    [worst_slack -to $dq_inputs -path_delay max] \
    [worst_slack -to $dq_inputs -path_delay min]]
  set figures [lmap figure $figures {
    if {$figure eq {}} {
      string cat none
    } else {
      format %.2f $figure
    }
  }]
  lassign $figures transfer_setup transfer_hold launch_setup launch_scan input_hold input_scan dq_setup dq_hold
  puts "read_return: $corner corner, $when"
  puts "  captured -> read_data      setup $transfer_setup, hold $transfer_hold"
  puts "  launched by read_data      setup $launch_setup (scan data $launch_scan)"
  puts "  inputs of read_data        hold $input_hold (scan data $input_scan)"
  puts "  sdram_dq -> captured       setup $dq_setup, hold $dq_hold"
  puts [format "  clock at captured %.2f to %.2f ns, at read_data %.2f to %.2f ns, %d delay cells" \
    [earliest_arrival $captured] [latest_arrival $captured] \
    [earliest_arrival $return_clocks] [latest_arrival $return_clocks] [llength [return_chain]]]
}

report_figures before

set captured [get_pins -of_objects [get_cells u_core.u_sdram_phy.captured*] -filter "name == CLK"]
set dq_inputs [get_pins -of_objects [get_cells u_core.u_sdram_phy.captured*] -filter "name == D"]
set read_inputs [get_pins -of_objects [get_cells u_core.u_sdram_phy.read_data*] -filter "name == D"]
lassign [tree_below $return_gate] buffers return_registers return_clocks
set changed 0

if {$corner eq "slow"} {
  # capture gate feed
  # The root mux of clk_mem_fb sits beside the sdram_clk pad, and the capture
  # gate in the middle of the DQ registers along the pad street. The mux
  # drives that wire alone, and its slow edge costs time in the gate too. A
  # buffer beside the mux stays if it brings the capture clock earlier while
  # DQ keeps its setup margin.
  set gate_pin [$capture_gate findITerm CLK]
  set feed [$gate_pin getNet]
  set driver [net_driver $feed]
  if {$driver eq {} || [is_tree_buffer [$driver getInst]] || [llength [$feed getITerms]] != 2} {
    puts "read_return: the capture gate's clock has a buffer or other loads already, left as it is"
  } else {
    set arrival [latest_arrival $captured]
    set buffer [odb::dbInst_create $block $feed_master clkbuf_read_capture]
    set net [odb::dbNet_create $block clknet_read_capture]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    reconnect $gate_pin $net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set new_arrival [latest_arrival $captured]
    set dq_setup [worst_slack -to $dq_inputs -path_delay max]
    if {$new_arrival < $arrival && $dq_setup >= $setup_margin} {
      puts [format "read_return: capture gate fed by a buffer, capture clock %.2f ns for %.2f" \
        $new_arrival $arrival]
      incr changed
    } else {
      reconnect $gate_pin $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      puts [format "read_return: a buffer on the capture gate's clock gave %.2f ns for %.2f, taken out" \
        $new_arrival $arrival]
    }
  }

  # capture tree
  # The tree has only a few leaf buffers, four for the 16 registers, which the
  # builder reaches through chains of single repeaters. The root buffer drives
  # the leaves itself if that brings the capture clock earlier while DQ keeps
  # its setup margin.
  set capture_buffers [lindex [tree_below $capture_gate] 0]
  set root [lindex $capture_buffers 0]
  set leaves {}
  set chain {}
  set mixed 0
  foreach buffer [lrange $capture_buffers 1 end] {
    set loads 0
    set buffer_loads 0
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[is_tree_buffer [$iterm getInst]]} {
        incr buffer_loads
      }
    }
    if {$buffer_loads == $loads && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      lappend chain $buffer
    } elseif {$buffer_loads == 0} {
      lappend leaves $buffer
    } else {
      incr mixed
    }
  }
  set gate_loads [llength [[[$capture_gate findITerm GCLK] getNet] getITerms]]
  if {$mixed || $gate_loads != 2 || ![llength $chain] || [llength $leaves] > $max_fanout} {
    puts "read_return: capture tree left as it is ([llength $chain] repeaters, [llength $leaves] leaf\
      buffers, $mixed others)"
  } else {
    set arrival [latest_arrival $captured]
    set root_net [[$root findITerm X] getNet]
    set moved {}
    foreach buffer [concat $leaves $chain] {
      lappend moved [list [$buffer findITerm A] [[$buffer findITerm A] getNet]]
    }
    foreach leaf $leaves {
      reconnect [$leaf findITerm A] $root_net
    }
    foreach buffer $chain {
      reconnect [$buffer findITerm A] NULL
    }
    estimate_parasitics -placement
    set new_arrival [latest_arrival $captured]
    set dq_setup [worst_slack -to $dq_inputs -path_delay max]
    if {$new_arrival < $arrival && $dq_setup >= $setup_margin} {
      foreach buffer $chain {
        set net [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      puts [format "read_return: %d repeaters taken out of the capture tree, capture clock %.2f ns for %.2f" \
        [llength $chain] $new_arrival $arrival]
      incr changed
    } else {
      foreach entry $moved {
        reconnect {*}$entry
      }
      estimate_parasitics -placement
      puts [format "read_return: the capture tree without repeaters gave %.2f ns for %.2f, left as it was" \
        $new_arrival $arrival]
    }
  }

  # read_data's clock
  # Delay cells go in front of the return tree one at a time while the
  # transfer misses its margin, and the last comes out again if it made the
  # worse of the transfer and the paths that read_data launches worse. Paths
  # to scan-data pins are left out of that, because in this mode those pins
  # never take data and shift mode gives the chain a 40 ns period.
  set transfer [worst_slack -from $captured -to $read_inputs -path_delay max]
  if {$transfer eq {}} {
    error "read_return: no timed path from captured to read_data"
  }
  set launches [lindex [worst_by_endpoint -from $return_clocks -path_delay max] 0]
  if {$launches eq {}} {
    set launches 1e9
  }
  lassign [$return_gate getLocation] x y
  set count [llength [return_chain]]
  while {$count < $max_cells && $transfer < $setup_margin} {
    insert_delay_cell $return_pin clkdly_read_return_$count $x $y
    estimate_parasitics -placement
    set new_transfer [worst_slack -from $captured -to $read_inputs -path_delay max]
    set new_launches [lindex [worst_by_endpoint -from $return_clocks -path_delay max] 0]
    if {$new_launches eq {}} {
      set new_launches 1e9
    }
    if {min($new_transfer, $new_launches) < min($transfer, $launches)} {
      remove_delay_cell $return_pin [lindex [return_chain] 0]
      estimate_parasitics -placement
      break
    }
    set transfer $new_transfer
    set launches $new_launches
    incr count
    incr changed
    puts [format "read_return: %d delay cells, transfer %.2f ns, launches %.2f ns" $count $transfer $launches]
  }
  if {$transfer < 0} {
    puts [format "read_return: the transfer misses setup by %.2f ns with %d delay cells" [expr {-$transfer}] $count]
  }

  # DQ hold
  # The minimum input delay is the device's output hold against sdram_clk at
  # the pin, and at this corner the capture clock comes back later than that
  # edge plus the pad's input delay. A register that misses hold gets delay
  # cells in front of its D pin while its setup keeps the margin. The tree's
  # hold repair leaves these paths alone, because it loads both corners.
  foreach cell [get_cells u_core.u_sdram_phy.captured*] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL"} continue
    set pin [get_pins -of_objects $cell -filter "name == D"]
    set hold [worst_slack -to $pin -path_delay min]
    set tag [string map {. _ [ _ ] _ \\ {} $ {}} $name]
    lassign [$inst getLocation] x y
    set count 0
    while {$hold ne {} && $hold < $hold_margin && $count < 4} {
      insert_delay_cell $iterm dly_read_dq_${tag}_$count $x $y
      estimate_parasitics -placement
      set new_hold [worst_slack -to $pin -path_delay min]
      set new_setup [worst_slack -to $pin -path_delay max]
      if {$new_hold <= $hold || $new_setup < $setup_margin} {
        remove_delay_cell $iterm [[net_driver [$iterm getNet]] getInst]
        estimate_parasitics -placement
        break
      }
      set hold $new_hold
      incr count
      incr changed
    }
    if {$count} {
      puts [format "read_return: %d delay cells in front of %s, hold %.2f ns" $count $name/D $hold]
    }
  }
} else {
  # hold
  # Delay cells come out again, the one nearest the root first, while the
  # functional inputs of read_data's registers miss hold. Each one taken out
  # gives back about 0.55 ns of the transfer's setup at the slow corner.
  set hold [lindex [worst_by_endpoint -to [data_pins $return_registers] -path_delay min] 0]
  while {$hold ne {} && $hold < $hold_margin && [llength [return_chain]]} {
    set cell [lindex [return_chain] 0]
    set name [$cell getName]
    lassign [$cell getLocation] x y
    remove_delay_cell $return_pin $cell
    estimate_parasitics -placement
    set new_hold [lindex [worst_by_endpoint -to [data_pins $return_registers] -path_delay min] 0]
    if {$new_hold <= $hold} {
      insert_delay_cell $return_pin $name $x $y
      estimate_parasitics -placement
      break
    }
    set hold $new_hold
    incr changed
    puts [format "read_return: %s taken out for hold, %.2f ns" $name $hold]
  }

  # scan-data inputs
  # A chain link that enters read_data's tree from another tree loses hold by
  # the delay in front of the tree. It gets delay cells of its own in front of
  # the scan-data pin, one at a time, while it misses hold. The tree's own
  # hold repair has run by now, and the one on the routed database loads both
  # corners, which mixes the latency of a generated clock such as that of the
  # lockup latch that starts the link.
  foreach inst $return_registers {
    set scan_pin [$inst findITerm SCD]
    if {$scan_pin eq "NULL"} continue
    set pin [get_pins [$inst getName]/SCD]
    set hold [worst_slack -to $pin -path_delay min]
    set tag [string map {. _ [ _ ] _ \\ {} $ {}} [$inst getName]]
    lassign [$inst getLocation] x y
    set count 0
    while {$hold ne {} && $hold < $hold_margin && $count < $max_cells} {
      set name dly_read_scan_${tag}_$count
      insert_delay_cell $scan_pin $name $x $y
      estimate_parasitics -placement
      set new_hold [worst_slack -to $pin -path_delay min]
      if {$new_hold <= $hold} {
        remove_delay_cell $scan_pin [[net_driver [$scan_pin getNet]] getInst]
        break
      }
      set hold $new_hold
      incr count
      incr changed
    }
    if {$count} {
      puts [format "read_return: %d delay cells in front of %s, hold %.2f ns" $count [get_full_name $pin] $hold]
    }
  }
}

# output paths of the forwarded-clock interfaces
# The tree stage's repair and the eco rounds load both corners, so they
# leave every path to or from a forwarded clock out, and nothing sized the
# output paths. On cts-2's 250 um tree database sdram_dq[11] missed setup by
# 0.84 ns at the slow corner: its falling-edge launch register, an
# sdfrbpq_1, drove 0.11 pF to the pad's buffer with a 0.72 ns edge. Here,
# with this corner alone and every path captured by another clock left out,
# those paths are repaired by sizing; their hold is read in the fast session
# that follows. These exceptions are this session's own.
if {$corner eq "slow"} {
  set before_outputs [worst_slack -to [all_outputs] -path_delay max]
  set_false_path -to [get_clocks {clk_core clk_mem clk_pix clk_host}]
  set_dont_use [concat sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1]
  repair_timing -setup -setup_margin 0.2 -max_passes 100 -max_iterations 300
  set after_outputs [worst_slack -to [all_outputs] -path_delay max]
  sta::clear_sta
  read_sdc $::env(FBD_SDC_FILE)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  unset_dont_use [concat sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1]
  puts [format "read_return: worst output setup %.2f ns before the output repair, %.2f ns after" \
    $before_outputs $after_outputs]
  incr changed
  source [file join [file dirname [info script]] output_hold.tcl]
}

if {$changed} {
  source [file join [file dirname [info script]] legalise.tcl]
  legalise
  check_placement -verbose
  source [file join [file dirname [info script]] connect_supplies.tcl]
  estimate_parasitics -placement
}
report_figures after
write_db $::env(READ_RETURN_DATABASE)
