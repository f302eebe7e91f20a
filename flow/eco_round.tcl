# One round of repair on the routed database
# Run by eco.tcl in a session of its own for each round. It reads the
# database and the extracted parasitics that the previous round (or the base
# flow) left, repairs, routes the changed nets, and writes the round's
# database and its extracted parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 6_0_routed.sdc
set_dont_use $::env(DONT_USE_CELLS)
set flow_dir [file dirname [info script]]
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

read_spef -corner slow $::env(ECO_PARASITICS)_slow.spef
read_spef -corner fast $::env(ECO_PARASITICS)_fast.spef

# forwarded clocks and the read capture
# With both corners loaded, a generated clock's latency mixes them, so the
# repairs would see port and read-capture misses that neither corner has.
# Paths launched or caught by the forwarded clocks (the capture registers
# run on sdram_clk) stay as the tree stage balanced them one corner at a
# time. eco.tcl judges them after every round with one corner a session,
# as sign-off does. This exception is the repair session's own and is not
# written out.
set_false_path -from [get_clocks {sdram_clk host_clk video_clk}]
set_false_path -to [get_clocks {sdram_clk host_clk video_clk}]

proc report_misses {when} {
  puts "eco round $::round: $when"
  report_tns
  report_wns
  report_worst_slack -min
  puts "eco round $::round: [sta::max_slew_violation_count] slew,\
    [sta::max_capacitance_violation_count] capacitance violations"
}
report_misses "before the repairs"

# connections and places before the repairs
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]

# diodes in line with their gates
# For a violation on a vertical layer the antenna repair puts the diode in a
# row above or below the gate, at the gate's left edge. The diode's pin then
# lies off the track on which the router reaches the gate's pin, and the
# router joins the two on Metal3, above the Metal2 island that the rule
# counts. On pass-9 three diodes on net20097 were all joined that way and
# its Metal2 ratio stayed at 220. Each new diode is therefore moved along
# its row until its pin lies under the gate's pin, where the row has room.
proc pin_center_x {inst mterm} {
  set xmin ""
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "Metal1"} continue
      if {$xmin eq ""} {
        set xmin [$shape xMin]
        set xmax [$shape xMax]
      }
      set xmin [expr {min($xmin, [$shape xMin])}]
      set xmax [expr {max($xmax, [$shape xMax])}]
    }
  }
  set center [expr {($xmin + $xmax) / 2}]
  if {[$inst getOrient] in {MY R180}} {
    set center [expr {[[$inst getMaster] getWidth] - $center}]
  }
  return [expr {[lindex [$inst getLocation] 0] + $center}]
}

proc align_diodes {known} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set diodes {}
  set occupied {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && ![dict exists $known [$inst getName]]} {
      lappend diodes $inst
    }
  }
  set moved 0
  foreach diode $diodes {
    set diode_iterm [lindex [$diode getITerms] 0]
    foreach iterm [$diode getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set diode_iterm $iterm
      }
    }
    set net [$diode_iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$diode getLocation] x y

    # the gate that the diode was placed for: same column, nearest row
    set gate ""
    set distance 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" || [$iterm getIoType] ne "INPUT"} continue
      lassign [$inst getLocation] gate_x gate_y
      if {$gate_x != $x || $gate_y == $y} continue
      if {$gate eq "" || abs($gate_y - $y) < $distance} {
        set gate $iterm
        set distance [expr {abs($gate_y - $y)}]
      }
    }
    if {$gate eq ""} continue

    set shift [expr {[pin_center_x [$gate getInst] [$gate getMTerm]] - [pin_center_x $diode [$diode_iterm getMTerm]]}]
    set shift [expr {round(double($shift) / $site_width) * $site_width}]
    if {$shift == 0} continue
    set box [$diode getBBox]
    set xmin [expr {[$box xMin] + $shift}]
    set xmax [expr {[$box xMax] + $shift}]
    set core [$block getCoreArea]
    if {$xmin < [$core xMin] || $xmax > [$core xMax]} continue
    set free 1
    foreach cell [dict get $occupied [$box yMin]] {
      lassign $cell left right other
      if {$other ne $diode && $left < $xmax && $right > $xmin} {
        set free 0
        break
      }
    }
    if {!$free} continue
    # Diodes that the repair could not place come back FIRM from the fallback.
    if {[$diode getPlacementStatus] eq "FIRM"} {
      $diode setPlacementStatus PLACED
    }
    $diode setLocation [expr {$x + $shift}] $y
    set row_cells [dict get $occupied [$box yMin]]
    dict set occupied [$box yMin] [linsert $row_cells 0 [list $xmin $xmax $diode]]
    incr moved
  }
  puts "eco round $::round: [llength $diodes] new diodes, $moved moved under their gate's pin"
}

proc diode_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# New cells go into the gaps of the routed rows without the placement
# padding, which would otherwise move routed cells to make room.
set_placement_padding -global -left 0 -right 0

remove_fillers
global_route -start_incremental

# capture-hold cells that capture_trim.tcl listed (round 1 only): each comes
# out and its input net takes its loads, so that the net's pins change and
# it is routed again below.
if {$round == 1} {
  set handle [open $::env(CAPTURE_TRIM_LIST)]
  set trim [split [string trim [read $handle]] \n]
  close $handle
  set trimmed 0
  foreach name $trim {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco round 1: capture_trim cell $name not found"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach iterm $loads {
      set held [[$iterm getInst] isDoNotTouch]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $in_net
      [$iterm getInst] setDoNotTouch $held
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr trimmed
  }
  puts "eco round 1: $trimmed capture_hold cells taken out (capture_trim.tcl)"
}

# antennas of the base route
# The diodes for the route stage's wires (608 antenna violations on pass-4)
# go in ahead of the first round's repairs, while the gaps in the rows are
# still free. After the repairs had been legalised, two diodes found no
# place (DPL-0036). The antenna repair routes its diodes' nets with the
# incremental global router, which must accept the overflow as below.
if {$round == 1} {
  set diodes [diode_names]

  # The repair places each diode within a short search of its gate. On
  # pass-11, whose channel bands were full, 84 found no site there
  # (DPL-0036), so the rest are placed within 600 um as the tree step does.
  if {[catch {log_cmd repair_antennas -allow_congestion} message]} {
    puts "eco round 1: repair_antennas stopped ($message), its diodes are placed within 600 um"
    detailed_placement -max_displacement {600 600}
  }
  align_diodes $diodes
}

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}

# SRAM ports moved in time on the extracted wires, after the places are
# taken, so that a new delay cell is legalised with the repairs' cells
source [file join $flow_dir sram_balance.tcl]

# repairs
# The session times the routed nets on the previous round's extracted
# parasitics and the nets that its repairs create with no wire (EST-0027).
# On pass-9, in one session, that let the hold repair put a delay cell on
# 0.13 pF (1.38 ns on the worst setup path). Here such a net is extracted
# at the end of the round, and the next round repairs on its real wire.
#
# The design repair splits nets over the fanout limit of 8. It sees no wire
# on the nets that it makes, so it takes the smallest buffer that drives the
# pins. On pass-7 that was buf_1 on routed nets of 0.4 pF, each 2 ns on a
# failing path (the aligner and a bank's read_pending). On pass-8, with
# buf_1 and buf_2 kept out, it took delay cells, which the setup sizing then
# made buf_1: fanout38710, fanout38618 and fanout38617 took 4.1 ns of the
# worst path, at -3.25 ns, and drove 4 ns slews. Those sizes and the delay
# cells are kept out of the design repair, and any buffer of theirs that it
# still adds or resizes is made a buf_4, which the legalisation below
# places.
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $weak_buffers
log_cmd repair_design -verbose
unset_dont_use [lrange $weak_buffers 2 end]
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set strengthened 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $weak_buffers} continue
  set name [$inst getName]
  if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq $master} continue
  if {![$inst swapMaster $strong_buffer]} {
    error "eco: $name ($master) could not be made a buf_4"
  }
  incr strengthened
}
puts "eco round $round: $strengthened weak buffers of the design repair made buf_4"

# buf_1 and buf_2 stay out of the hold and setup repairs below too, and
# the delay cells come back for hold.
#
# A hold cell goes in only where the path's setup slack exceeds the cell's
# delay by ECO_HOLD_SETUP_MARGIN. The delay is computed without the new
# net's wire, and the margin stands for that wire until the next round
# extracts it.
set hold_setup_margin [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] ? $::env(ECO_HOLD_SETUP_MARGIN) : 0.3}]
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $hold_setup_margin -verbose

# Setup is repaired by sizing only. Rebuffering builds its trees from the
# global routes, which no longer match the routed nets (RSZ-0074). On
# pass-4 the repair held its worst slack at -2.70 ns from iteration 330 on
# and was still resizing at 357, so it is bounded as in placement.
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(ECO_TNS_END_PERCENT) -skip_buffering -max_passes 100 -max_iterations 300 -verbose

# Small logic cells that drive long routed wires on failing paths get a
# buffer beside them (wire_drivers.tcl), which sizing cannot give them.
source [file join $flow_dir wire_drivers.tcl]
set wire_buffers [buffer_wire_drivers $::env(ECO_WIRE_MARGIN) 0.3 80 60 r$round]
puts "eco round $round: $wire_buffers buffers beside the drivers of long wires"

# The setup sizing speeds up paths that the hold repair had just met: pass-8
# came out of its eco session at -0.19 ns of hold. Hold is therefore
# repaired once more.
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $hold_setup_margin -verbose

# hold cells on setup-critical paths
set critical 0
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] || ![string match hold* [$inst getName]]} continue
  set output_pin [get_pins -quiet [$inst getName]/X]
  if {$output_pin eq ""} continue
  set slack [get_property $output_pin slack_max]
  if {$slack < $hold_setup_margin} {
    puts "eco round $round: hold cell [$inst getName] on a path with [format %.3f $slack] ns of setup slack"
    incr critical
  }
}
puts "eco round $round: $critical new hold cells within $hold_setup_margin ns of a setup miss"
report_misses "after the repairs, new nets without wires"

# New and resized cells are legalised first with the routed cells locked.
# On pass-4 a free legalisation moved routed cells up to 207 um to make
# room, which took the wires off 7,644 nets. Where a new cell finds no gap
# within reach (DPL-0036, eight of repair_design's buffers once the diodes
# were in), the legalisation is run again with every cell free, within
# 600 um, since the default reach failed as well on pass-11's full bands.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
      && [dict get $places $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
set failed [catch {log_cmd detailed_placement} message]
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
if {$failed} {
  puts "eco round $round: legalisation with routed cells locked failed ($message)"
  log_cmd detailed_placement -max_displacement {600 600}
}
check_placement -verbose

# incremental global route
# The router takes the wires off every net that the repairs touched and
# routes them again where their pins moved to another gcell. Others keep the
# route stage's guides. The database holds the route stage's layer
# adjustments, which are kept, and the overflow that the route stage left
# over the bank column is allowed. Without that the router rips up every
# routed net that crosses an overflowed gcell, up to 30 times, which did not
# end in over two hours on pass-4.
log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_round$round.rpt

# Any other net whose pins changed or moved loses its wires too, and the
# detailed router lays it again in its old guides.
set after [net_signatures]
set rerouted 0
set unrouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
  incr rerouted
}
puts "eco round $round: $rerouted nets changed, $unrouted of them still routed after the global route"

# Signal nets that the previous route left in a violation (pass-4: one net
# shorted to VSS on Metal4) lose their wires too, so that the router lays
# them again.
set report [open $::env(ECO_ROUTE_DRC)]
set marked {}
foreach line [split [read $report] \n] {
  if {[regexp {^\s*srcs:(.*)} $line -> sources]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $name ni $marked} {
        lappend marked $name
      }
    }
  }
}
close $report
foreach name $marked {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco round $round: [llength $marked] nets with route violations laid again"

# detailed route
# The router's first three passes cover the whole die, however few nets
# lost their wires (14 minutes each on 6 threads), so each round routes
# once and then only for its antenna diodes.
set drc_report $::env(REPORTS_DIR)/eco_round${round}_drc.rpt
log_cmd detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1

# antennas of the new wires
# The wires laid again break the antenna rule on some nets (89 on pass-7),
# so diodes go in and their nets are routed again, four times at most. On
# pass-15 the last round's two passes took 11 nets to 2 and then 1, and
# net40321 went to sign-off at a Metal4 ratio of 222.82.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 4} {
  set diodes [diode_names]
  log_cmd repair_antennas
  global_route -start_incremental
  align_diodes $diodes
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  log_cmd detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_round${round}_antennas.log]

# The placer keeps the grid of its last run, and align_diodes moves diodes
# in the database after it. On pass-12b filler_placement therefore put fill
# cells over two moved diodes and left their old sites empty; the fillers
# over the diodes were taken out and the gap that stayed broke NW.b. A
# detailed placement with every cell locked moves nothing and reads the
# placement again before the fillers go in.
set statuses {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    lappend statuses $inst
    $inst setPlacementStatus LOCKED
  }
}
log_cmd detailed_placement
foreach inst $statuses {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)

# A filler that still lands over a diode is taken out (DPL-0033 on pass-12),
# and the count is printed: any such gap is a possible NW.b violation.
set diode_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    set box [$inst getBBox]
    dict lappend diode_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set covering {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  if {![dict exists $diode_boxes [$box yMin]]} continue
  foreach diode [dict get $diode_boxes [$box yMin]] {
    lassign $diode left right
    if {$left < [$box xMax] && $right > [$box xMin]} {
      lappend covering $inst
      break
    }
  }
}
foreach inst $covering {
  odb::dbInst_destroy $inst
}
puts "eco round $round: [llength $covering] fillers over diodes taken out"
check_placement -verbose
source [file join $flow_dir connect_supplies.tcl]

write_db $output.odb

# extraction
# As the final report does, with the kit's rules, and scaled to the slow and
# fast corners as write_spef.tcl does.
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $output\_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $output\_fast.spef
adjust_rc -cc_factor 1.0 -gndc_factor 1.0
write_spef $output.spef

# nets without parasitics
# On pass-15 the extraction left net40715 (a fanout buffer's net with six
# diodes from these rounds) partly annotated while LVS and the routing check
# passed, and the hand-off's timing models stopped on it. A routed net whose
# driver has no parasitics loses its wires and is routed again, and the
# round extracts once more.
proc bare_nets {spef} {
  global block
  read_spef -corner slow $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $annotation] != 2} {
    error "eco round: cannot read report_parasitic_annotation"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name ne "" && ![string match Found* $name]} {
      dict set unannotated $name 1
    }
  }
  set bare {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[$iterm getIoType] in {OUTPUT INOUT} && [dict exists $unannotated $name]} {
        lappend bare [$net getName]
      }
    }
  }
  return [lsort -unique $bare]
}

set bare [bare_nets $output\_slow.spef]
puts "eco round $round: [llength $bare] routed nets without parasitics ([lrange $bare 0 4])"
if {[llength $bare]} {
  foreach name $bare {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  log_cmd detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_round${round}_antennas.log]
  source [file join $flow_dir connect_supplies.tcl]
  write_db $output.odb
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $output\_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $output\_fast.spef
  adjust_rc -cc_factor 1.0 -gndc_factor 1.0
  write_spef $output.spef
  set bare [bare_nets $output\_slow.spef]
  puts "eco round $round: [llength $bare] routed nets without parasitics after routing them again ([lrange $bare 0 4])"
}

set violations 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
  if {[string match "*violation type:*" $line]} {
    incr violations
  }
}
close $report
set summary [open $output.txt w]
puts $summary "antenna_nets $antenna_nets"
puts $summary "route_violations $violations"
puts $summary "antenna_rounds $antenna_rounds"
puts $summary "bare_nets [llength $bare]"
close $summary
puts "eco round $round: $antenna_nets antenna nets, $violations route violations"
