# Hold repair of the scan shift paths after the clock tree

# The functional and shift constraints cannot both be loaded in one session,
# so this is a step of its own, run with the flow's settings (make run
# RUN_SCRIPT=...) on the database named by SHIFT_HOLD_DATABASE, which it
# writes back. It works at the fast corner with the shift constraints.
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(SHIFT_HOLD_DATABASE)
read_sdc [file join [file dirname [info script]] .. constraints shift.sdc]
set_propagated_clock [all_clocks]

# scan_en stays free in the shift constraints, so the functional D paths
# between shift groups are timed as well. In shift every scan flop takes
# SCD, so this step leaves their D pins out and repairs only the chain, the
# lockup latches, the clock gates' test enables and the scan ports.
set_false_path -hold -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] -filter "name == D"]

# Every SRAM is disabled in shift, so its inputs are left out too. Only the
# fast corner is loaded here, and hold buffers on the logic in front of the
# SRAMs cost the tile cache's lookup paths 1 ns of functional setup at the
# slow corner on the cts-1 database.
set_false_path -hold -to [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

puts "shift_hold: before repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
source [file join [file dirname [info script]] connect_supplies.tcl]
estimate_parasitics -placement

puts "shift_hold: after repair"
report_worst_slack -min -digits 3
report_tns -min -digits 3
write_db $::env(SHIFT_HOLD_DATABASE)
