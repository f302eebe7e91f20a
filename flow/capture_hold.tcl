# Hold repair of the scan capture paths after the clock tree

# In capture the tester's clock on the clk_core pad runs every register,
# through the functional domains' own trees. The clk_mem and clk_pix trees
# start behind their root muxes and end up to 2.3 ns later than clk_core's
# at the slow corner, so a path that crosses from clk_core into those
# domains (a synchroniser's first stage, the write-data FIFO's read side)
# is a same-clock path in capture with that skew against its hold. Pass-12b
# missed capture hold by 1.64 ns at 26 such endpoints, while functional
# timing bounds them only by the crossings' maximum delay.
#
# The functional and capture constraints cannot both be loaded, so this is
# a step of its own, run with the flow's settings (make run RUN_SCRIPT=...)
# on CAPTURE_HOLD_DATABASE, which it writes back, once for each corner in
# CAPTURE_HOLD_CORNER (slow, then fast). It times the functional
# constraints first, to learn how much delay each endpoint can take, and
# then puts delay cells in front of each capture hold miss within that.
set corner $::env(CAPTURE_HOLD_CORNER)
if {$corner ni {slow fast}} {
  error "capture_hold: CAPTURE_HOLD_CORNER is $corner, not slow or fast"
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CAPTURE_HOLD_DATABASE)
set constraints [file join [file dirname [info script]] .. constraints]
set ::clock_tree_built 1
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Pins that miss capture hold are repaired until they keep 0.1 ns, as the
# read return's hold does, for the wires that are still placement estimates.
# Pins that meet it already are left alone: at the fast corner 514 met it by
# less than 0.1 ns, paths inside one domain that the functional hold repair
# has already set with the flow's margin. The functional paths through the new cells keep
# 0.5 ns of setup, the read return's margin at the slow corner.
set hold_margin 0.1
set setup_margin 0.5
set max_cells 8

proc load_constraints {file} {
  sta::clear_sta
  read_sdc $file
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# capture hold misses at register data pins, with their pins by name
set pin_objects {}
proc hold_misses {} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] ne "D" || ![string match sg13g2_*df* [get_property $cell ref_name]]} continue
    dict set misses [get_full_name $pin] [get_property $path slack]
    dict set ::pin_objects [get_full_name $pin] $pin
  }
  return $misses
}

load_constraints [file join $constraints capture.sdc]
set misses [hold_misses]
puts "capture_hold ($corner): [dict size $misses] register data pins miss capture hold"
if {[dict size $misses] == 0} {
  write_db $::env(CAPTURE_HOLD_DATABASE)
  return
}

# functional setup slack of each, the delay that it can take
# The room is the functional setup at the slow corner in both sessions. The
# fast session reads, from a file that the slow session writes beside the
# database, each pin's slow-corner setup after the slow session's cells, and
# lets a pin take only as many cells more as that room holds at
# slow_cell_ns each. A delay cell takes 0.24 ns at the fast corner and 0.64
# to 0.68 ns at the slow one: on pass-14 the fast session, judging the room
# at its own corner, put 8 more cells in front of each of read_data's 16
# pins, and the functional transfer into read_data then missed setup by
# 3.86 ns at the slow corner on the routed database.
set slow_cell_ns 0.7
set room_file [file rootname $::env(CAPTURE_HOLD_DATABASE)]_capture_room.txt
load_constraints [file join $constraints func.sdc]
set room {}
set slow_room {}
if {$corner eq "fast"} {
  if {![file exists $room_file]} {
    error "capture_hold: $room_file from the slow session is missing"
  }
  set handle [open $room_file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set slow_room {*}$line
    }
  }
  close $handle
}
dict for {name slack} $misses {
  set setup [get_property [dict get $pin_objects $name] slack_max]
  if {$setup eq "INFINITY" || $setup > 1e20} {
    set setup 1e3
  }
  dict set room $name [expr {$setup - $setup_margin}]
  if {$corner eq "fast"} {
    set slow_setup [expr {[dict exists $slow_room $name] ? [dict get $slow_room $name] : -1e3}]
    # the slow room in this corner's delay: cells it holds, 0.24 ns each here
    dict set room $name [expr {min([dict get $room $name], ($slow_setup - $setup_margin) / $slow_cell_ns * 0.24)}]
    puts [format "capture_hold (%s): %s capture hold %.3f ns, functional setup %.3f ns here and %.3f ns at the slow corner" \
      $corner $name $slack $setup $slow_setup]
  } else {
    puts [format "capture_hold (%s): %s capture hold %.3f ns, functional setup %.3f ns" $corner $name $slack $setup]
  }
}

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

proc remove_delay_cell {cell iterm} {
  set net [[$cell findITerm X] getNet]
  $iterm connect [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# One delay cell goes in front of every pin still short, then all are timed
# again. The delay that a pin has taken is read as the rise of its capture
# hold slack, which is the rise of its data arrival. A cell that takes a pin
# past its functional room, or does not improve its hold, comes out again
# and the pin is left as it is.
load_constraints [file join $constraints capture.sdc]
set start $misses
set hold_count 0
set open [dict keys $misses]
set added {}
for {set step 0} {$step < $max_cells && [llength $open]} {incr step} {
  set cells {}
  foreach name $open {
    set iterm [sta::sta_to_db_pin [dict get $pin_objects $name]]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set index 0
    while {[$block findInst capture_hold_${hold_count}_$index] ne "NULL"} { incr index }
    dict set cells $name [insert_delay_cell $iterm capture_hold_${hold_count}_$index $x $y]
    incr hold_count
  }
  estimate_parasitics -placement
  set still {}
  set removed 0
  dict for {name cell} $cells {
    set pin [dict get $pin_objects $name]
    set slack [get_property $pin slack_min]
    set taken [expr {$slack - [dict get $start $name]}]
    if {$slack <= [dict get $misses $name] || $taken > [dict get $room $name]} {
      remove_delay_cell $cell [sta::sta_to_db_pin $pin]
      incr removed
      puts [format "capture_hold (%s): %s keeps %.3f ns, a further cell would take %.3f ns of %.3f ns room" \
        $corner $name [dict get $misses $name] $taken [dict get $room $name]]
      continue
    }
    dict set misses $name $slack
    dict incr added $name
    if {$slack < $hold_margin} {
      lappend still $name
    }
  }
  if {$removed} {
    estimate_parasitics -placement
  }
  set open $still
}
dict for {name count} $added {
  puts [format "capture_hold (%s): %d delay cells in front of %s, capture hold %.3f ns (was %.3f)" \
    $corner $count $name [dict get $misses $name] [dict get $start $name]]
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join [file dirname [info script]] legalise.tcl]
legalise
source [file join [file dirname [info script]] connect_supplies.tcl]
estimate_parasitics -placement

set left [hold_misses]
puts "capture_hold ($corner): [dict size $left] register data pins miss capture hold after repair"
report_worst_slack -min -digits 3

# slow-corner room for the fast session: the functional setup of every
# register data pin within 2 ns of a capture hold miss here
if {$corner eq "slow"} {
  set near {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 2.0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "D"} continue
    lappend near $pin
  }
  load_constraints [file join $constraints func.sdc]
  set handle [open $room_file w]
  foreach pin $near {
    set setup [get_property $pin slack_max]
    if {$setup eq "INFINITY" || $setup > 1e20} {
      set setup 1e3
    }
    puts $handle [list [get_full_name $pin] [format %.3f $setup]]
  }
  close $handle
  puts "capture_hold (slow): slow-corner setup of [llength $near] pins written to $room_file"
}
write_db $::env(CAPTURE_HOLD_DATABASE)
