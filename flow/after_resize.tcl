# Placement again after design repair

# The repair buffers long nets along their Steiner trees, and the nets that
# serve all eight banks run straight over the bank column. On pass-11 it left
# 1,959 buffers over macros, and legalisation then piled them into the bank
# channels' pin bands and pushed other cells up to 489 um away. These buffers
# are unplaced, and the placer places the whole design again, buffers
# included, from where it stands.
set block [ord::get_db_block]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  foreach box $macro_boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $inst setPlacementStatus NONE
      incr unplaced
      break
    }
  }
}
puts "after_resize: $unplaced cells over macros unplaced"

global_placement -incremental -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -routability_driven
estimate_parasitics -placement

source [file join [file dirname [info script]] connect_supplies.tcl]
