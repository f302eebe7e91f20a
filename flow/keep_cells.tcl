# Delay cells of the forwarded SDRAM clock stay as they are
# They are buffers by function, so the floorplan's buffer removal would take
# them out. Only these get dont_touch, because a dont_touch load stops the
# resizer from buffering the net that drives it. They are found by their
# instance in the delay line, since the line mixes three delay cell sizes.

set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[string match u_core.u_sdram_phy.u_clock_delay.u_stage* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "keep_cells: $kept delay cells set dont_touch"
if {$kept != 6} {
  error "keep_cells: $kept cells of the sdram_clk delay line found, 6 expected"
}

