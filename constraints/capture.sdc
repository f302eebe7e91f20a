# fbd_chip scan capture (test_mode high, scan_en low)

# Capture runs in test mode, where every root clock is the clk_core pad, with
# the chains stopped. The tester switches scan_en only while the clock is
# stopped, a group period clear of the nearest edge, so it is held here.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds rst_n high for the whole of capture.
set_case_analysis 1 [get_ports rst_n]

# The tester holds the unused clock pads low, as in shift.
set_case_analysis 0 [get_ports {clk_mem clk_pix}]

# The sdram_clk pad drives a constant 0 in test mode.
set_case_analysis 0 [get_ports sdram_clk]

# clk_test
create_clock -name clk_test -period 25.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

# group clocks
# With scan_en low, group g's clock gates pass their functional enable only
# on the test-clock edge after the phase counter's bit g is set, so each
# group clock has a 100 ns period and follows the one before by 25 ns. The
# phase counter's own gate opens on every edge and stays on clk_test. A gate
# belongs to the group of the phase bit that reaches its SCE pin and the AND
# in front of its GATE pin.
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
set group_clocks [get_clocks {clk_shift0 clk_shift1 clk_shift2 clk_shift3}]
set_clock_uncertainty -setup 3.0 $group_clocks
set_clock_uncertainty -hold 0.05 $group_clocks

# Clocks stay ideal until the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# design rules, as in the functional constraints
set_max_transition 1.0 [current_design]

# tester
set_load 8.0 [all_outputs]
set_input_transition 0.5 [all_inputs]

# primary inputs
# The tester sets the host bus and the DQ pins for a pattern only while the
# clock is stopped, at least one group period before the first capture edge,
# and holds them until at least one group period after the last. Their
# paths get one group period from the pin, and no hold check.
set static_inputs [get_ports {host_data[*] host_valid sdram_dq[*]}]
set_max_delay 100.0 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs

# outputs
# The tester strobes the scan outputs only while the clock is stopped, at
# least one group period after the last capture edge, so their paths get one
# group period from the clk_core pin, and no hold check. Every other output
# is held constant in test mode.
set scan_outputs [get_ports {video_r[*] video_g[*] video_b[0] video_b[1] video_b[2] video_b[3]}]
set_max_delay 100.0 -to $scan_outputs
set_false_path -hold -to $scan_outputs

# The DQ drivers are held off in test mode, so their pads are inputs and no
# path reaches the ports. Sign-off's constraint check still counts them as
# outputs, and a path bound alone did not satisfy it, so they get an output
# delay on the test clock.
set_output_delay 0.0 -clock clk_test [get_ports sdram_dq[*]]
