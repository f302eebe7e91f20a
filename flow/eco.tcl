# Repair of the routed database
# The routed database of the base flow gets its antenna diodes and is then
# repaired on its own extracted parasitics (slew, capacitance, hold, then
# setup). The changed nets are routed again, and the result is written as
# 6_1_fill.odb of the eco variant for the final report and the GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_dont_use $::env(DONT_USE_CELLS)
set flow_dir [file dirname [info script]]

read_spef -corner slow $::env(ROUTED_DIR)/6_final_slow.spef
read_spef -corner fast $::env(ROUTED_DIR)/6_final_fast.spef

# forwarded clocks and the read capture
# With both corners loaded, a generated clock's latency mixes them, so the
# repairs would see port and read-capture misses that neither corner has.
# Paths launched or caught by the forwarded clocks (the capture registers
# run on sdram_clk) stay as the tree stage balanced them one corner at a
# time, and sign-off judges them. This exception is the eco session's own
# and is not written out.
set_false_path -from [get_clocks {sdram_clk host_clk video_clk}]
set_false_path -to [get_clocks {sdram_clk host_clk video_clk}]

proc report_misses {when} {
  puts "eco: $when"
  report_tns
  report_wns
  report_worst_slack -min
  puts "eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance\
    violations"
}
report_misses "before the repairs, extracted parasitics"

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

# New cells go into the gaps of the routed rows without the placement
# padding, which would otherwise move routed cells to make room.
set_placement_padding -global -left 0 -right 0

remove_fillers
global_route -start_incremental

# antennas
# The diodes for the route stage's wires (608 antenna violations on pass-4)
# go in ahead of the repairs, while the gaps in the rows are still free.
# After the repairs had been legalised, two diodes found no place
# (DPL-0036). The antenna repair routes its diodes' nets with the
# incremental global router, which must accept the overflow as below.
log_cmd repair_antennas -allow_congestion

# parasitics of the repairs
# By default the repairs time the routed nets on the route stage's SPEF, and
# the nets that they create with no wire (EST-0027). On pass-9 that let the
# hold repair put a delay cell on 0.13 pF (1.38 ns on the worst setup path).
# With ECO_PARASITICS = global_route the repairs use the global router's
# estimate for every net, new ones included. Tried on pass-9's routed
# database (runs/eco-1.rst): setup -1.09 ns against -2.04 ns, but TNS -115.6
# against -81.4 and fast-corner hold -0.15 ns against met, so the default
# stays.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "global_route"} {
  log_cmd estimate_parasitics -global_routing
  report_misses "global-route parasitics"
} elseif {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne "extracted"} {
  error "eco: ECO_PARASITICS is $::env(ECO_PARASITICS), not extracted or global_route"
}

set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}

# repairs
# The design repair splits nets over the fanout limit of 8. It sees no wire
# on the nets that it makes (the session's parasitics are the route stage's
# SPEF), so it takes the smallest buffer that drives the pins. On pass-7
# that was buf_1 on routed nets of 0.4 pF, each 2 ns on a failing path (the
# aligner and a bank's read_pending). On pass-8, with buf_1 and buf_2 kept
# out, it took delay cells, which the setup sizing then made buf_1:
# fanout38710, fanout38618 and fanout38617 took 4.1 ns of the worst path,
# at -3.25 ns, and drove 4 ns slews. Those sizes and the delay cells are
# kept out of the design repair, and any buffer of theirs that it still
# adds or resizes is made a buf_4, which the legalisation below places.
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $weak_buffers
log_cmd repair_design -verbose
unset_dont_use $weak_buffers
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
puts "eco: $strengthened weak buffers of the design repair made buf_4"
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# Setup is repaired by sizing only. Rebuffering builds its trees from the
# global routes, which no longer match the routed nets (RSZ-0074). On
# pass-4 the repair held its worst slack at -2.70 ns from iteration 330 on
# and was still resizing at 357, so it is bounded as in placement.
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(ECO_TNS_END_PERCENT) -skip_buffering -max_passes 100 -max_iterations 300 -verbose
# The setup sizing speeds up paths that the hold repair had just met: pass-8
# came out of this session at -0.19 ns of hold, and sign-off read -0.05 to
# -0.16 ns at SRAM inputs. Hold is therefore repaired once more.
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# New and resized cells are legalised first with the routed cells locked.
# On pass-4 a free legalisation moved routed cells up to 207 um to make
# room, which took the wires off 7,644 nets. Where a new cell finds no gap
# within reach (DPL-0036, eight of repair_design's buffers once the diodes
# were in), the legalisation is run again with every cell free.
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
  puts "eco: legalisation with routed cells locked failed ($message)"
  log_cmd detailed_placement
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
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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
puts "eco: $rerouted nets changed, $unrouted of them still routed after the global route"

# Signal nets that the route stage left in a violation (pass-4: one net
# shorted to VSS on Metal4) lose their wires too, so that the router lays
# them again.
set report [open $::env(ROUTE_DRC)]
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
puts "eco: [llength $marked] nets with route violations laid again"

# detailed route
# The router's first three passes cover the whole die, however few nets
# lost their wires (14 minutes each on 6 threads), so the eco routes once.
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 20 -verbose 1

# antennas of the new wires
# The wires laid again break the antenna rule on some nets (89 on pass-7),
# so diodes go in and their nets are routed again, twice at most, as the
# route stage does.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 2} {
  log_cmd repair_antennas
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 20 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement -verbose
source [file join $flow_dir connect_supplies.tcl]

report_misses "after the repairs, changed nets not extracted"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The constraints go out as they came in, without the session's exception.
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
