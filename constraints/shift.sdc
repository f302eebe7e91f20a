# fbd_chip scan shift (test_mode and scan_en high)

# Shift runs in test mode, where every root clock is the clk_core pad.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free. Held at 1 it holds every clock gate's GATE pin at 0,
# and OpenSTA then takes the gated clocks as stopped, although SCE still
# opens the gates. The functional paths that this leaves timed are bounded
# below.

# The tester holds rst_n high for the whole of shift.
set_case_analysis 1 [get_ports rst_n]

# The tester holds the host bus and the unused clock pads low in shift.
set_case_analysis 0 [get_ports {host_data[*] host_valid clk_mem clk_pix}]

# The sdram_clk pad drives a constant 0 in test mode.
set_case_analysis 0 [get_ports sdram_clk]

# scan_en is set before the first shift edge and held, so its paths get a
# bound of one test-clock period and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# clk_test
create_clock -name clk_test -period 10.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

# shift clocks
# Group g's clock gates pass one test-clock edge in four, the one after the
# phase counter's bit g is set, so each group clock has a 40 ns period and
# follows the one before by 10 ns. A gate belongs to the group of the phase
# bit that reaches its SCE pin. The stitching routes the same bit to the AND
# in front of its GATE pin, which only capture uses.
proc gates_reached {pin} {
  set gates {}
  set waiting [list $pin]
  set seen {}
  while {[llength $waiting]} {
    set driver [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set master [get_property $cell ref_name]
      if {$master eq "sg13g2_slgcp_1"} {
        lappend gates [get_pins -of_objects $cell -filter "direction == output"]
      } elseif {![string match sg13g2_*df* $master]} {
        lappend waiting {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $gates
}

set group_edges {{1 2 9} {3 4 11} {5 6 13} {7 8 15}}
foreach flop [get_cells u_core.u_shift_phase.phase*] {
  regexp {phase\[(\d)\]} [get_name $flop] -> group
  set gates [gates_reached [get_pins -of_objects $flop -filter "direction == output"]]
  create_generated_clock -name clk_shift$group -source [get_ports clk_core] \
    -edges [lindex $group_edges $group] $gates
}
set shift_clocks [get_clocks {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]
set_clock_uncertainty -setup 1.20 $shift_clocks
set_clock_uncertainty -hold 0.05 $shift_clocks

# tester's group edges at the clk_core pin
# The scan ports are timed against these virtual clocks, which have the
# group clocks' edges and no latency, so that the budgets count from the
# clk_core pin as the tester applies them. Against the generated group
# clocks, OpenSTA would count them from a clock gate's insertion delay.
set pin_clocks {}
for {set group 0} {$group < 4} {incr group} {
  create_clock -name clk_shift${group}_pin -period 40.0 \
    -waveform [list [expr {10.0 * $group}] [expr {10.0 * $group + 5.0}]]
  lappend pin_clocks clk_shift${group}_pin
}
set_clock_uncertainty -setup 1.20 [get_clocks $pin_clocks]
set_clock_uncertainty -hold 0.05 [get_clocks $pin_clocks]

# Clocks stay ideal until the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_test clk_shift0 clk_shift1 clk_shift2 clk_shift3}]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# design rules, as in the functional constraints
set_max_transition 1.0 [current_design]

# tester
set_load 8.0 [all_outputs]
set_input_transition 0.5 [all_inputs]

# functional paths
# The library's D setup and hold checks have no condition on SCE, and
# scan_en is free here, so the paths into the scan flops' D pins and the
# clock gates' GATE pins are timed against the 10 ns between group edges. In
# shift the tester holds scan_en at 1. Every SCE pin of a scan flop is on the
# net scan_enable (scan_en AND test_mode), and every stitched gate's GATE is
# its functional enable ANDed with ~scan_enable & (~test_mode | phase[g]),
# so no flop takes D and no GATE opens a gate
# (scripts/check_scan_enable.tcl checks both on the netlist). These paths
# get one shift period and no hold check. Lockup latches, the phase counter
# and the scan_en bound above keep their checks.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq_*"]
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set functional_pins [concat [get_pins -of_objects $scan_flops -filter "name == D"] \
  [get_pins -of_objects $clock_gates -filter "name == GATE"]]

# Every SRAM's memory enables are held low in test mode, so in shift no
# SRAM is accessed and its other inputs are never sampled. The SRAM inputs get
# the same bound (scripts/check_scan_enable.tcl checks the enables too).
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "direction == input"] {
  if {[regexp {/[AB]_(BIST_)?(ADDR|DIN|BM|MEN|REN|WEN)(\[\d+\])?$} [get_full_name $pin]]} {
    lappend functional_pins $pin
  }
}
set_max_delay 40.0 -to $functional_pins
set_false_path -hold -to $functional_pins

# scan data, chain i in group i / 4
# The scan-out ports are named one by one, because get_ports returns a bus
# from its top bit.
set scan_outputs {
  video_r[0] video_r[1] video_r[2] video_r[3] video_r[4] video_r[5]
  video_g[0] video_g[1] video_g[2] video_g[3] video_g[4] video_g[5]
  video_b[0] video_b[1] video_b[2] video_b[3]
}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock clk_shift[expr {$chain / 4}]_pin
  set scan_in [get_ports "sdram_dq\[$chain\]"]
  set scan_out [get_ports [lindex $scan_outputs $chain]]
  set_input_delay -clock $clock -max 10.0 $scan_in
  set_input_delay -clock $clock -min 0.0 $scan_in
  set_output_delay -clock $clock -max 10.0 $scan_in
  set_output_delay -clock $clock -min 0.0 $scan_in
  set_output_delay -clock $clock -max 10.0 $scan_out
  set_output_delay -clock $clock -min 0.0 $scan_out
}
