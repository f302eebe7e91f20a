# SDRAM output hold at the slow corner
# Sourced by read_return.tcl in its slow-corner session, after the output
# repair, with its procedures and the variables block, delay_master,
# setup_margin and changed.
#
# At the slow corner the six-cell delay line brings sdram_clk to the pins
# later than the shortest output paths allow for: pass-14 missed output hold
# by 0.027 ns at sdram_dq[3], through the output enable, whose pad arc is the
# fastest, and pass-15's tree read -0.043 ns there. A pin whose hold here is
# within the margin gets delay cells in front of the first cell after its
# launch register, on the worst path only, while that path keeps the setup
# margin. The output enables turn on a cycle ahead of the data, so their
# paths have most of a cycle of setup to give.
set output_hold_margin 0.3

proc first_load {path} {
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  return {}
}

set output_hold_cells 0
foreach port [get_ports {sdram_*}] {
  if {[get_property $port direction] eq "input"} continue
  set name [get_full_name $port]
  set tag [string map {[ _ ] {}} $name]
  set count 0
  while {$count < 4} {
    set path [lindex [find_timing_paths -to $port -path_delay min -group_path_count 1] 0]
    if {$path eq {}} break
    set hold [get_property $path slack]
    if {$hold >= $output_hold_margin} break
    set pin [first_load $path]
    if {$pin eq {}} break
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
    }
    lassign [$inst getLocation] x y
    insert_delay_cell $iterm dly_output_hold_${tag}_$count $x $y
    estimate_parasitics -placement
    set new_path [lindex [find_timing_paths -to $port -path_delay min -group_path_count 1] 0]
    set new_hold [get_property $new_path slack]
    set new_setup [worst_slack -through $pin -to $port -path_delay max]
    if {$new_hold <= $hold || $new_setup eq {} || $new_setup < $setup_margin} {
      remove_delay_cell $iterm [[net_driver [$iterm getNet]] getInst]
      estimate_parasitics -placement
      puts [format "output_hold: %s keeps %.3f ns of hold, a cell at %s would leave %s ns of setup" \
        $name $hold [get_full_name $pin] $new_setup]
      break
    }
    incr count
    incr output_hold_cells
    incr changed
    puts [format "output_hold: %s hold %.3f -> %.3f ns with a cell at %s, setup %.3f ns" \
      $name $hold $new_hold [get_full_name $pin] $new_setup]
  }
}
puts "output_hold: $output_hold_cells delay cells"
