# Timing of a placed or routed database at one corner

# One corner a session, because a generated clock's latency mixes the
# corners when several are loaded.
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
            RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells pads sram_corner

read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach macro $macros {
  read_liberty $srams/${macro}_$sram_corner.lib
}

read_db $::env(DATABASE)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC)
source [file join [file dirname [info script]] set_rc.tcl]

# parasitics: placement estimate, global routes, or the corner's SPEF that
# the final stage writes beside its database
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
switch -- $parasitics {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  extracted { read_spef [file rootname $::env(DATABASE)]_$corner.spef }
  default { error "report_timing: unknown parasitics $parasitics" }
}

# summaries
set report $::env(REPORT)_$corner
file mkdir [file dirname $report]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count 1 -format end > ${report}_worst.txt
report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} > ${report}_paths.txt
report_tns -$delay -digits 2 > ${report}_tns.txt
report_wns -$delay -digits 2 >> ${report}_tns.txt
if {$::clock_tree_built} {
  report_clock_latency -digits 3 > ${report}_clocks.txt
}

# Violating endpoints are counted by the unit of their startpoint and of
# their endpoint, so that each owner sees the paths that start or end there.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^u_core\.(u_[a-z_]+)\.(u_[a-z_]+)} $name -> unit part]} { return "$unit.$part" }
  if {[regexp {^u_core\.(u_[a-z_]+)} $name -> unit]} { return $unit }
  return top
}

set units {}
set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0.0 -sort_by_slack]
foreach path $paths {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $units $key]} {
    dict set units $key [list $slack 0 [get_full_name [get_property $path endpoint]]]
  }
  lassign [dict get $units $key] worst count endpoint
  dict set units $key [list [expr {min($worst, $slack)}] [expr {$count + 1}] $endpoint]
}
set out [open ${report}_units.txt w]
puts $out [format "%-60s %9s %8s  %s" "start unit -> end unit" "worst ns" "endpts" "worst endpoint"]
foreach key [lsort -command {apply {{a b} {
  upvar units units
  expr {[lindex [dict get $units $a] 0] < [lindex [dict get $units $b] 0] ? -1 : 1}
}}} [dict keys $units]] {
  lassign [dict get $units $key] worst count endpoint
  puts $out [format "%-60s %9.2f %8d  %s" $key $worst $count $endpoint]
}
close $out
puts "report_timing: $corner, [llength $paths] violating endpoints"
