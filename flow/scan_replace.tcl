# Scan flops
# Replacement runs here, before the power grid, because scan_replace stops on
# IHP once the grid exists. The shift phase counter stays unscanned: it is
# held by dont_touch, which scan_replace skips, and released afterwards so
# that its nets can still be buffered.

set block [ord::get_db_block]
set phase_flops {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_shift_phase.* [$inst getName]] && [string match sg13g2_df* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend phase_flops $inst
  }
}
if {[llength $phase_flops] != 4} {
  error "scan_replace: [llength $phase_flops] shift phase flops found, 4 expected"
}

scan_replace

foreach inst $phase_flops {
  $inst setDoNotTouch 0
}

set plain {}
set scanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match *slgcp* [$master getName]] || [string match RM_* [$master getName]]} {
    continue
  }
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scanned
  } elseif {[lsearch -exact $phase_flops $inst] < 0} {
    lappend plain [$inst getName]
  }
}
puts "scan_replace: $scanned scan flops, [llength $phase_flops] phase flops left plain"
if {[llength $plain]} {
  error "scan_replace: [llength $plain] flops not replaced, first [lindex $plain 0]"
}
