# Repair of the routed database, in rounds
# Each round (eco_round.tcl, a session of its own) repairs on the extracted
# parasitics that the round before it left, routes the changed nets,
# extracts them, and is timed as the stage timing times a database. The
# rounds stop when the timing stops improving, and the best round is
# written as 6_1_fill.odb of the eco variant.

set flow_dir [file normalize [file dirname [info script]]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
file mkdir $reports

# Slow-corner setup and fast-corner hold of both modes, one corner a
# session, with the same script and settings as the Makefile's stage timing,
# so that a round's figures are the ones that the stage timing gives.
proc stage_timing {database name} {
  set figures {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set ::env(CORNER) $corner
      set ::env(DATABASE) $database
      set ::env(SDC) [file join $::flow_dir .. constraints $mode.sdc]
      set ::env(CLOCK_TREE_BUILT) 1
      set ::env(PARASITICS) extracted
      set ::env(REPORT) $::reports/${name}_$mode
      set log $::reports/${name}_${mode}_$corner.log
      if {[catch {exec $::openroad -threads $::threads -exit [file join $::flow_dir report_timing.tcl] >& $log}]} {
        error "eco: stage timing of $database ($mode, $corner) failed, see $log"
      }
      set summary [open $::reports/${name}_${mode}_${corner}_tns.txt]
      foreach line [split [read $summary] \n] {
        if {[regexp {^(tns|wns) (max|min) (\S+)} $line -> kind delay value]} {
          dict set figures $mode $corner $kind $value
        }
      }
      close $summary
    }
  }
  foreach variable {CORNER DATABASE SDC CLOCK_TREE_BUILT PARASITICS REPORT} {
    unset ::env($variable)
  }
  return $figures
}

proc report_round {name figures} {
  puts [format "eco: %-8s setup slow %7.2f ns (TNS %8.2f), shift %6.2f; hold fast %6.2f, shift %6.2f" $name \
    [dict get $figures func slow wns] [dict get $figures func slow tns] [dict get $figures shift slow wns] \
    [dict get $figures func fast wns] [dict get $figures shift fast wns]]
}

# A round is better when it misses less hold, then when its setup WNS is
# higher by 10 ps or more, then when its setup TNS is higher by 1 ns or
# more at the same WNS. Hold comes first because the next round can still
# win back setup by sizing, while it repairs hold only where setup allows.
proc better {figures than} {
  set hold [expr {min([dict get $figures func fast wns], [dict get $figures shift fast wns])}]
  set best_hold [expr {min([dict get $than func fast wns], [dict get $than shift fast wns])}]
  set setup [expr {min([dict get $figures func slow wns], [dict get $figures shift slow wns])}]
  set best_setup [expr {min([dict get $than func slow wns], [dict get $than shift slow wns])}]
  set tns [dict get $figures func slow tns]
  set best_tns [dict get $than func slow tns]
  if {$hold > $best_hold + 0.005} { return 1 }
  if {$hold < $best_hold - 0.005} { return 0 }
  if {$setup > $best_setup + 0.005} { return 1 }
  if {$setup < $best_setup - 0.005} { return 0 }
  return [expr {$tns > $best_tns + 1.0}]
}

# The routed database of the base flow is timed for the record only. It
# still has the route's antenna violations, so the first round is kept
# whatever its timing.
report_round "routed" [stage_timing $::env(ROUTED_DIR)/6_final.odb eco_round0]

# capture-hold cells that cost functional setup, listed for round 1
# (capture_trim.tcl, slow corner alone)
set ::env(CAPTURE_TRIM_DATABASE) $::env(ROUTED_DIR)/6_final.odb
set ::env(CAPTURE_TRIM_SPEF) $::env(ROUTED_DIR)/6_final_slow.spef
set ::env(CAPTURE_TRIM_LIST) $results/capture_trim.txt
set log $::env(LOG_DIR)/6_0_capture_trim.log
if {[catch {exec $openroad -threads $threads -exit [file join $flow_dir capture_trim.tcl] >& $log}]} {
  error "eco: capture_trim.tcl failed, see $log"
}
puts "eco: [exec tail -1 $log]"

set input 6_0_routed.odb
set parasitics $::env(ROUTED_DIR)/6_final
set route_drc $::env(ROUTE_DRC)
for {set round 1} {$round <= $rounds} {incr round} {
  set start [clock seconds]
  set ::env(ECO_ROUND) $round
  set ::env(ECO_INPUT) $input
  set ::env(ECO_PARASITICS) $parasitics
  set ::env(ECO_ROUTE_DRC) $route_drc
  set ::env(ECO_OUTPUT) eco_round$round
  set log $::env(LOG_DIR)/6_0_eco_round$round.log
  puts "eco: round $round from $input, log $log"
  if {[catch {exec $openroad -no_init -threads $threads -exit [file join $flow_dir eco_round.tcl] >& $log}]} {
    error "eco: round $round failed, see $log"
  }
  set repaired [clock seconds]
  set figures [stage_timing $results/eco_round$round.odb eco_round$round]
  set summary [open $results/eco_round$round.txt]
  set counts [string map {\n " "} [read $summary]]
  close $summary
  report_round "round $round" $figures
  puts "eco: round $round, [dict get $counts antenna_nets] antenna nets,\
    [dict get $counts route_violations] route violations,\
    [expr {($repaired - $start) / 60}] min repair and route, [expr {([clock seconds] - $repaired) / 60}] min timing"

  if {$round > 1 && ![better $figures $best_figures]} {
    puts "eco: round $round is no better than round $best, the rounds end"
    break
  }
  set best $round
  set best_figures $figures
  if {[dict get $figures func slow wns] >= 0 && [dict get $figures func fast wns] >= 0
      && [dict get $figures shift slow wns] >= 0 && [dict get $figures shift fast wns] >= 0} {
    break
  }
  set input eco_round$round.odb
  set parasitics $results/eco_round$round
  set route_drc $reports/eco_round${round}_drc.rpt
}

puts "eco: round $best is written as 6_1_fill.odb"
file copy -force $results/eco_round$best.odb $results/6_1_fill.odb
# The constraints go out as they came in, without the rounds' exception.
file copy -force $results/6_0_routed.sdc $results/6_1_fill.sdc
