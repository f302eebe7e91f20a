# Capture-hold delay cells that cost functional setup on the routed database
# Run by eco.tcl before the first round, in a session of its own with the
# slow corner alone, as sign-off reads the forwarded clocks (the rounds hold
# both corners and leave paths from sdram_clk out). It writes the names of
# the cells to take out to CAPTURE_TRIM_LIST; the first round takes them
# out inside its incremental route.
#
# On pass-14 the tree stage's capture-hold step judged each pin's
# functional room at the fast corner in its second session, and put 8 more
# delay cells in front of each of read_data's 16 pins: the routed database
# missed functional setup there by 3.86 ns at the slow corner
# (captured -> read_data). flow/capture_hold.tcl now judges the room at the
# slow corner in both sessions; this step mends a database that still has
# such cells. Each register data pin whose functional setup at the slow
# corner is under the margin loses capture_hold cells in front of it, the
# nearest the pin first, about slow_cell_ns each, until the estimate
# reaches the margin.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CAPTURE_TRIM_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(FBD_SDC_FILE)
read_spef $::env(CAPTURE_TRIM_SPEF)

set margin 0.1
set slow_cell_ns 0.64
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

set names {}
set pins 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $margin] {
  set pin [get_property $path endpoint]
  if {[string first / [get_full_name $pin]] < 0} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  # capture_hold cells in a chain in front of the pin, nearest first
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq {} || ![string match capture_hold_* [[$driver getInst] getName]]} break
    # a cell whose output has other loads stays, and ends the chain
    if {[llength [$net getITerms]] != 2} break
    lappend chain [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![llength $chain]} continue
  set slack [get_property $path slack]
  set needed [expr {int(ceil(($margin - $slack) / $slow_cell_ns))}]
  set taken [lrange $chain 0 [expr {min($needed, [llength $chain]) - 1}]]
  lappend names {*}$taken
  incr pins
  puts [format "capture_trim: %s at %.3f ns, %d of %d capture_hold cells out" \
    [get_full_name $pin] $slack [llength $taken] [llength $chain]]
}
set handle [open $::env(CAPTURE_TRIM_LIST) w]
puts $handle [join $names \n]
close $handle
puts "capture_trim: [llength $names] cells in front of $pins pins listed in $::env(CAPTURE_TRIM_LIST)"
