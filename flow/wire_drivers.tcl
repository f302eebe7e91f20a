# Buffers beside small logic cells that drive long routed wires on failing
# setup paths, for the eco rounds
#
# The eco rounds repair setup by sizing alone, because rebuffering plans its
# trees on global routes that no longer match the routed nets (RSZ-0074). On
# pass-13 that stopped gaining after two rounds: -0.46 ns, and -0.50 after a
# third round by hand. The worst path, lookup's access_write to bank 0's
# A_ADDR[0], crosses the die several times, and on it an nor2b_2, an a21oi_2
# and two o21ai_1 (the largest sizes that the library has of the last two)
# each drive 117 to 337 um of routed wire with 0.49 to 0.67 ns edges, 0.41
# to 0.58 ns a stage, into buffers that repair_design had put at the far end.
#
# Each such driver gets a buf_8 beside it that takes over the whole net, so
# that the gate drives only the buffer's input. The buffer's input net is
# a few um long, and its output net keeps the old wire's route where the
# pins stay in their gcells; the round's incremental route lays both and
# the next round times them on extracted parasitics. On pass-13's second
# round's database, a third round with this step (margin 0.1 ns, edges over
# 0.35 ns, wires over 80 um) added 8 such buffers and read -0.23 ns at the
# slow corner (TNS -2.50 with the DQ pins), where a third round without it
# had read -0.50 ns; its worst path then had an inv_2 with a 0.347 ns edge
# on 407 um, so the flow takes edges over 0.3 ns.
#
# A driver qualifies when it is a combinational cell other than a buffer or
# a delay cell (inverters up to size 2 count as well), its net has no port,
# its pins span more than min_span um (half the box perimeter) and its
# output edge is slower than min_slew ns on a path whose setup slack is
# below margin.
proc buffer_wire_drivers {margin min_slew min_span max_count tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_cell sg13g2_buf_8
  set done {}
  set count 0
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string first / [get_full_name $pin]] < 0} continue
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|dlygate|sdf|df|dl|slgcp|lgcp|IOPad|tie|antenna)} $ref]} continue
      if {[regexp {^sg13g2_inv_(\d+)$} $ref -> size] && $size > 2} continue
      if {[string match RM_IHPSG13_* $ref]} continue
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] in $done || [$net isDoNotTouch]} continue
      if {[llength [$net getBTerms]]} continue
      if {[$net getSigType] ne "SIGNAL"} continue
      set slew [get_property $pin slew_max]
      if {$slew < $min_slew} continue
      set box [$net getTermBBox]
      set span [expr {double([$box dx] + [$box dy]) / $dbu}]
      if {$span < $min_span} continue
      lassign [$inst getLocation] x y
      set name wiredrv_${tag}_$count
      # one lib cell of the corners that the session holds
      insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex [get_lib_cells */$buffer_cell] 0] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      lappend done [$net getName]
      puts [format "wire_drivers: %s (%s) drove %.0f um with a %.2f ns edge on a path at %.3f ns, %s added" \
        [get_full_name $pin] $ref $span $slew [get_property $path slack] $name]
      incr count
      if {$count >= $max_count} {
        return $count
      }
    }
  }
  return $count
}
