# Reset, scan-enable and test-mode trees

# Every net that drives more than 8 asynchronous reset pins, every net of
# more than 8 loads within two gates of the scan_en pad, and the test_mode
# pad's own net, get a balanced buffer tree by place, 8 loads a buffer, with
# a buf_16 beside the driver.
# Left to repair_design, these nets became chains of up to nine buf_1
# levels. The core reset then missed recovery by 0.4 ns behind a drive 1
# select gate, and the scan enable reached the clock gates 11 to 12 ns after
# its pin against a bound of 10 ns.
source [file join [file dirname [info script]] place_groups.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# scan enable nets, the enable itself and the gates up to two deep behind it
set scan_nets {}
set frontier {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    lappend frontier [[[$iterm getInst] findITerm p2c] getNet]
  }
}
for {set depth 0} {$depth < 2} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match sg13g2_IOPad* [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $scan_nets [$output getNet]]} {
          dict set scan_nets [$output getNet] 1
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# test mode
# The test_mode pad drives the clock muxes' selects, the reset muxes and the
# output gating directly. Every mode holds it by case analysis, so no repair
# buffers it, and pass-9 read slews of 2.4 ns on the clock muxes' S pins.
set test_mode_net {}
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set test_mode_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$test_mode_net eq {}} {
  error "buffer_trees: no test_mode pad"
}

# nets and the size of their leaf buffers
# The scan enable only has to settle within a test-clock period, so its
# 2,300 leaf buffers are drive 2.
set tree_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads 0
  set resets 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {$resets > 8} {
    set leaf sg13g2_buf_4
  } elseif {$loads > 8 && [dict exists $scan_nets $net]} {
    set leaf sg13g2_buf_2
  } elseif {$loads > 8 && $net eq $test_mode_net} {
    set leaf sg13g2_buf_4
    lappend tree_nets [list $net $leaf]
    continue
  } else {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq {}} continue
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || [string match sg13g2_IOPad* [$master getName]]
      || [string match sg13g2_tie* [$master getName]] || [[$driver getInst] isDoNotTouch]} continue
  lappend tree_nets [list $net $leaf]
}

# stronger sizes of the gates that drive the trees
set stronger {
  sg13g2_inv_1 sg13g2_inv_4  sg13g2_inv_2 sg13g2_inv_4  sg13g2_buf_1 sg13g2_buf_4  sg13g2_buf_2 sg13g2_buf_4
  sg13g2_a21o_1 sg13g2_a21o_2  sg13g2_a21oi_1 sg13g2_a21oi_2  sg13g2_nand2_1 sg13g2_nand2_2
  sg13g2_nand2b_1 sg13g2_nand2b_2  sg13g2_nor2_1 sg13g2_nor2_2  sg13g2_and2_1 sg13g2_and2_2
  sg13g2_or2_1 sg13g2_or2_2  sg13g2_mux2_1 sg13g2_mux2_2  sg13g2_nor2b_1 sg13g2_nor2b_2
}

set branch_master [$db findMaster sg13g2_buf_8]
set root_master [$db findMaster sg13g2_buf_16]
set index 0
set inserted 0
set resized 0

foreach entry $tree_nets {
  lassign $entry net leaf
  set loads 0
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list {*}[pin_place $iterm] $iterm]
      incr loads
    }
  }

  # levels from the loads up, each buffer at the member nearest its group's middle
  set master [$db findMaster $leaf]
  set levels 0
  while {[llength $items] > 8} {
    set next {}
    foreach group [split_groups $items 8] {
      lassign [group_centre_item $group] x y
      set buffer [odb::dbInst_create $block $master tree_buffer_$index]
      set branch [odb::dbNet_create $block tree_net_$index]
      incr index
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr inserted
    }
    set items $next
    set master $branch_master
    incr levels
  }

  # root buffer beside the driver, or inside the core edge in front of a pad
  set driver [net_driver $net]
  set root [odb::dbInst_create $block $root_master tree_buffer_$index]
  set trunk [odb::dbNet_create $block tree_net_$index]
  incr index
  incr inserted
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $trunk
  }
  [$root findITerm X] connect $trunk
  [$root findITerm A] connect $net
  lassign [[$driver getInst] getLocation] x y
  if {[string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
    lassign [pin_place $driver] x y
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax]))}]
  }
  $root setLocation $x $y
  $root setPlacementStatus PLACED

  # The driver is sized up, and so is the gate in front of it when the driver
  # is only an inverter or buffer, because that gate drives the wire to the
  # middle of the loads (the core reset's select gate is 400 um from them).
  set cell [$driver getInst]
  for {set step 0} {$step < 2 && ![[$cell getMaster] isBlock] && ![string match sg13g2_IOPad* [[$cell getMaster] getName]]} {incr step} {
    set name [[$cell getMaster] getName]
    if {[dict exists $stronger $name]} {
      $cell swapMaster [$db findMaster [dict get $stronger $name]]
      incr resized
    }
    if {![string match sg13g2_inv_* $name] && ![string match sg13g2_buf_* $name]} break
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set source [net_driver [$input getNet]]
    if {$source eq {} || [[[$source getInst] getMaster] isBlock]} break
    set cell [$source getInst]
  }
  puts "buffer_trees: [$net getName], $loads loads, $levels buffer levels below the root"
}
puts "buffer_trees: [llength $tree_nets] nets, $inserted buffers, $resized drivers sized up"
