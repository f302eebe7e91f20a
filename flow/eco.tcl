# Repair of the routed database
# The routed database of the base flow is repaired on its own extracted
# parasitics (slew, capacitance, hold, then setup), the changed nets are
# routed again, antennas are repaired, and the result is written as
# 6_1_fill.odb of the eco variant for the final report and the GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(FASTROUTE_TCL)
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

# repairs
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
# Setup is repaired by sizing only. Rebuffering builds its trees from the
# global routes, which no longer match the routed nets (RSZ-0074). On
# pass-4 the repair held its worst slack at -2.70 ns from iteration 330 on
# and was still resizing at 357, so it is bounded as in placement.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns $::env(ECO_TNS_END_PERCENT) -skip_buffering -max_passes 100 -max_iterations 300 -verbose
detailed_placement
check_placement -verbose

# Every net whose pins changed or moved loses its wires, so that the router
# lays them again from the new guides.
set after [net_signatures]
set block [ord::get_db_block]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets changed"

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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# routing and antennas
# Each detailed route here starts again from the router's first passes,
# so the router and the antenna repair get fewer rounds than in the route
# stage.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 20 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement -verbose
source [file join $flow_dir connect_supplies.tcl]

report_misses "after the repairs, changed nets not extracted"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The constraints go out as they came in, without the session's exception.
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
