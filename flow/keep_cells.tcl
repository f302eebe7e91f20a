# Delay cells of the forwarded SDRAM clock stay as they are
# They are buffers by function, so the floorplan's buffer removal would take
# them out. Only these get dont_touch, because a dont_touch load stops the
# resizer from buffering the net that drives it.

set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_dlygate4sd3_1"} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "keep_cells: $kept delay cells set dont_touch"

