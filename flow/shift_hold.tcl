# Hold repair of the scan shift paths after the clock tree

# The functional and shift constraints cannot both be loaded in one session,
# so this is a step of its own, run with the flow's settings (make run
# RUN_SCRIPT=...) on the database named by SHIFT_HOLD_DATABASE, which it
# writes back, once for each corner in SHIFT_HOLD_CORNER (fast, then slow).
# The group clocks are generated, and their latency mixes the corners when
# both are loaded. The slow corner needs its own session because the
# read-return delay cells put about 7 ns in front of the read-data
# registers' clock there, against about 3 ns at the fast corner, and a
# lockup latch feeding them missed shift hold by 1.14 ns at the slow corner
# only.
set corner $::env(SHIFT_HOLD_CORNER)
if {$corner ni {slow fast}} {
  error "shift_hold: SHIFT_HOLD_CORNER is $corner, not slow or fast"
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SHIFT_HOLD_DATABASE)
read_sdc [file join [file dirname [info script]] .. constraints shift.sdc]
set_propagated_clock [all_clocks]

# scan_en stays free in the shift constraints, so the functional D paths
# between shift groups are timed as well. In shift every scan flop takes
# SCD, so this step leaves their D pins out and repairs only the chain, the
# lockup latches, the clock gates' test enables and the scan ports.
set_false_path -hold -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] -filter "name == D"]

# Every SRAM is disabled in shift, so its inputs are left out too. One
# corner is loaded here, and hold buffers on the logic in front of the
# SRAMs cost the tile cache's lookup paths 1 ns of functional setup at the
# slow corner on the cts-1 database.
set_false_path -hold -to [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

puts "shift_hold ($corner): before repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# lockup latch and chain head hold
# repair_timing leaves the D pin of a lockup latch short of hold (RSZ-0064).
# A head latch fed straight from its scan-in pad closes over 2 ns after the
# tester may change the pin. Delay cells go in front of each such D pin, one
# at a time, and the last one comes out again if it made hold worse or setup
# negative. A latch that borrows time shows a setup slack of exactly 0.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# A delay cell adds about 0.23 ns at the fast corner. The head latch of
# chain 9 needed 2.45 ns after the tree while the scan ports were timed from
# a clock gate's output. Timed from the clk_core pin, a head also needs the
# gates' own insertion delay, so up to 24 cells go in front of one pin.
set max_cells 24

proc insert_delay_cell {iterm name x y} {
  global block delay_master
  set cell [odb::dbInst_create $block $delay_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [[$iterm getNet] getSigType]
  [$cell findITerm A] connect [$iterm getNet]
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $iterm connect $net
  return $cell
}

# A chain head, fed from its scan-in pad through buffers and delay cells
# only, keeps a larger margin than the flow's hold margin. The scan-in wire
# runs from the west pad street to wherever the head sits, and its routed
# delay at the fast corner falls short of the placement estimate: on pass-9
# chain 9's first flop read +0.347 ns here and -0.044 ns at sign-off, and on
# pass-8 the head latch scan_lockup_3_0 read above 0.03 ns here and -0.05 ns
# at sign-off. Heads therefore keep 0.6 ns at the fast corner, which shift
# setup (a 10 ns input budget against 40 ns between a group's edges) can
# afford. Latches inside the chains met at sign-off and keep the flow's
# margin.
proc fed_from_pad {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} { return 1 }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} { return 0 }
    set iterm [[$driver getInst] findITerm A]
  }
}
set head_margin 0.6

# chain heads
# The first element of a chain, a lockup latch or a scan flop, sees its
# scan-in pad through buffers and delay cells only. Pass-9 left the first
# flop of chain 9 (SCD fed from sdram_dq[9]) at -0.044 ns of hold at the
# fast corner on the routed layout, so flops at the head keep the head
# margin as latches do.
set heads {}
for {set chain 0} {$chain < 16} {incr chain} {
  set waiting {}
  foreach iterm [[[$block findBTerm "sdram_dq\[$chain\]"] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      lappend waiting [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend waiting [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        dict set heads [$inst getName] SCD
      }
    }
  }
}
if {[dict size $heads] == 0} {
  error "shift_hold: no chain head flop found behind the scan-in pads"
}

# pins to hold: every lockup latch's D, and the SCD of every head flop
set targets {}
foreach latch [get_cells -filter "ref_name =~ sg13g2_dllrq_*" scan_lockup_*] {
  set name [get_full_name $latch]
  set margin $::env(HOLD_SLACK_MARGIN)
  if {[fed_from_pad [[$block findInst $name] findITerm D]]} {
    set margin $head_margin
  }
  lappend targets [list $name D $margin]
}
dict for {name pin_name} $heads {
  lappend targets [list $name $pin_name $head_margin]
}

foreach target $targets {
  lassign $target name pin_name hold_margin
  set pin [get_pins $name/$pin_name]
  set hold [get_property $pin slack_min]
  if {$hold_margin == $head_margin} {
    puts [format "shift_hold: head %s/%s, hold %.3f ns" $name $pin_name $hold]
  }
  if {$hold >= $hold_margin} continue
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin_name]
  set is_latch [string match sg13g2_dllrq_* [[$inst getMaster] getName]]
  lassign [$inst getLocation] x y
  set count 0
  while {$hold < $hold_margin && $count < $max_cells} {
    # names go on from those that an earlier run of this step left
    set index $count
    while {[$block findInst dly_${name}_$index] ne "NULL"} { incr index }
    set cell [insert_delay_cell $iterm dly_${name}_$index $x $y]
    estimate_parasitics -placement
    set new_hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$is_latch} {
      set setup [expr {min($setup, [get_property [get_pins $name/Q] slack_max])}]
    }
    if {$new_hold <= $hold || $setup < 0} {
      set net [[$cell findITerm X] getNet]
      $iterm connect [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    set hold $new_hold
    incr count
  }
  puts [format "shift_hold: %d delay cells in front of %s/%s, hold %.3f ns" $count $name $pin_name $hold]
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join [file dirname [info script]] legalise.tcl]
legalise
source [file join [file dirname [info script]] connect_supplies.tcl]
estimate_parasitics -placement

puts "shift_hold ($corner): after repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3
write_db $::env(SHIFT_HOLD_DATABASE)
