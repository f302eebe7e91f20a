# Supply pins of cells added since the last step

# global_connect passes over dont_touch cells, which would leave the delay
# cells of the forwarded SDRAM clock unpowered. They are released for the
# connection and kept again after it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}

global_connect

foreach inst $held {
  $inst setDoNotTouch 1
}
