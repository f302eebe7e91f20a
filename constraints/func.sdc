# fbd_chip functional mode (test_mode and scan_en low)

# Functional mode holds both test pins low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_mem and its derived clocks
create_clock -name clk_mem -period 10.0 [get_ports clk_mem]

# The host clock is defined on the mux after the divider flop, because the
# tree builder stops on a generated clock placed on a register output.
create_generated_clock -name clk_host -source [get_ports clk_mem] -divide_by 2 \
  [get_pins u_core.u_clock_reset.u_host_root.u_cell/X]

create_generated_clock -name host_clk -source [get_pins u_core.u_clock_reset.u_host_root.u_cell/X] \
  -master_clock clk_host -divide_by 1 [get_ports host_clk]

# sdram_clk is defined on the pad pin behind its port. The port is
# bidirectional, and OpenSTA gives a generated clock on a bidirectional port
# no source latency, so the pin would see the forwarded edge at 0 ns.
create_generated_clock -name sdram_clk -source [get_ports clk_mem] -divide_by 1 \
  [get_pins u_pad_sdram_clk/pad]

# The read capture registers are clocked by sdram_clk itself, which reaches
# them through the input side of its pad and the u_mem_fb_root mux. A separate
# clk_mem_fb on that side would start again at 0 ns, because OpenSTA carries
# no generated-clock latency through the pad, and would miss the round trip.

set_clock_uncertainty -setup 0.30 [get_clocks {clk_mem sdram_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_mem sdram_clk}]
set_clock_uncertainty -setup 0.60 [get_clocks {clk_host host_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_host host_clk}]

# clk_pix and the forwarded video clock
create_clock -name clk_pix -period 13.468 [get_ports clk_pix]
create_generated_clock -name video_clk -source [get_ports clk_pix] -divide_by 1 -invert \
  [get_ports video_clk]
set_clock_uncertainty -setup 0.404 [get_clocks {clk_pix video_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_pix video_clk}]

# forwarded clocks before the tree
# Until the tree is built every register is ideal at 0 ns, and so is each
# forwarded clock, although its pad alone takes 4.4 ns at the slow corner.
# Each gets the slow-corner delay of its own path past the root (delay line
# or inverter, hold mux and output pad) as source latency, so that placement
# repairs the port paths about as they will be after the tree (sdram_clk's
# line of six delay cells takes 2.8 ns of its 7.9). Once the tree is built
# all clocks are propagated instead.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {!$tree_built} {
  set_clock_latency -source 7.9 [get_clocks sdram_clk]
  set_clock_latency -source 5.1 [get_clocks video_clk]
  set_clock_latency -source 4.9 [get_clocks host_clk]
} else {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# design rules
# A 1.0 ns slew limit, about 12% of the clk_core period, makes the repair
# size and buffer long nets. At the library's own limit a bank enable came in
# with a 2.7 ns slew, which alone raised the SRAM's setup time to 2.8 ns.
set_max_transition 1.0 [current_design]

# board
# One SDRAM, video or host device pin with a short trace, 8 pF. The pad's
# delay tables end at 10 pF on its pad pin, which adds 0.37 pF of its own.
set_load 8.0 [all_outputs]
set_input_transition 0.5 [all_inputs]

# clock domain crossings
# The three pad clocks are asynchronous. Every path between their families
# goes through a Gray-coded pointer, a toggle or a synchroniser, so it is
# bounded by the faster period with clock latencies left out, and hold is not
# checked across. Generated clocks have no period while this file is read, so
# the bounds are written out.
set core_family [get_clocks clk_core]
set mem_family [get_clocks {clk_mem clk_host sdram_clk}]
set pix_family [get_clocks clk_pix]
set_max_delay 8.333 -ignore_clock_latency -from $core_family -to [concat $mem_family $pix_family]
set_max_delay 8.333 -ignore_clock_latency -from [concat $mem_family $pix_family] -to $core_family
set_max_delay 10.0 -ignore_clock_latency -from $mem_family -to $pix_family
set_max_delay 10.0 -ignore_clock_latency -from $pix_family -to $mem_family
set_false_path -hold -from $core_family -to [concat $mem_family $pix_family]
set_false_path -hold -from [concat $mem_family $pix_family] -to $core_family
set_false_path -hold -from $mem_family -to $pix_family
set_false_path -hold -from $pix_family -to $mem_family

# reset pin
# rst_n is asynchronous to every clock. It asserts the resets at once and is
# released through a synchroniser in each domain, so only a bound applies.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# port budgets
# Every interface is budgeted against its forwarded clock at our pin, as the
# board sees it, and not from the mean clock arrival at our registers, so
# at_mean_arrival is not used. Each data path then counts from the same root
# as its clock, and the tree's skew between them shows in the slack.

# host bus, against host_clk at its pin
# host_ready and host_irq launch on the falling clk_host edge and are caught
# on the next rising host_clk edge, 10 ns later, which is the default pair.
set host_inputs [get_ports {host_data[*] host_valid}]
set host_outputs [get_ports {host_ready host_irq}]
set_input_delay -clock host_clk -max 9.0 $host_inputs
set_input_delay -clock host_clk -min 0.0 $host_inputs
set_output_delay -clock host_clk -max 8.0 $host_outputs
set_output_delay -clock host_clk -min 0.0 $host_outputs

# SDRAM, against sdram_clk at its pin
# Outputs launch on the falling clk_mem edge and are caught on the next
# rising sdram_clk edge, 5 ns later plus the delay line. Read data is caught
# by sdram_clk back through its pad one period after the edge that sent it.
set sdram_outputs [get_ports {sdram_a[*] sdram_ba[*] sdram_cs_n sdram_ras_n sdram_cas_n sdram_we_n sdram_cke sdram_dqm sdram_dq[*]}]
set_input_delay -clock sdram_clk -max 5.5 [get_ports {sdram_dq[*]}]
set_input_delay -clock sdram_clk -min 2.5 [get_ports {sdram_dq[*]}]
set_output_delay -clock sdram_clk -max 4.5 $sdram_outputs
set_output_delay -clock sdram_clk -min -0.8 $sdram_outputs

# DQ output enables
# The enables turn on a cycle before the first write word and off after the
# cycle of the last, so the device never samples DQ at the first edge after an
# enable changes. The bench asserts that at every sampled write word the
# enable has been on for the whole cycle before. The enable arc therefore
# gets two cycles for setup, and hold stays at the edge of its launch.
set dq_enables [get_pins {g_sdram_dq*.u_pad/c2p_en}]
set_multicycle_path -setup 2 -through $dq_enables -to [get_ports {sdram_dq[*]}]
set_multicycle_path -hold 1 -through $dq_enables -to [get_ports {sdram_dq[*]}]

# scan chains
# The library's SCD checks carry no condition on the scan enable, so the case
# analysis above leaves every chain link timed, against the functional clocks
# of the two flops it joins. In this mode scan_en is 0, every SCE pin is on
# the net that the case analysis holds at 0 (scripts/check_scan_enable.tcl
# checks that on the netlist), and no scan flop takes SCD. A link gets one
# core period without clock latency, which bounds the links that cross
# domains as tightly as the crossing bounds above. The delay cells in front
# of delayed clock gates would otherwise leave links several ns short.
# Shift timing covers the links.
set_max_delay 8.333 -ignore_clock_latency -to [get_pins -hierarchical */SCD]

# sdram_dq also carries scan-in, so each DQ pin reaches the scan-data pin of
# its chain's first flop, a rising-edge clk_mem flop beside the west pad
# street, and the path stays inside the clk_mem family. OpenSTA counts
# sdram_clk's source latency in the arrival at a DQ pin even under the bound
# above, so these 16 paths are cut. In this mode scan_en is 0 and no scan flop
# takes SCD. Shift timing covers these paths.
set_false_path -from [get_ports {sdram_dq[*]}] -to [get_pins -hierarchical */SCD]

# video, against video_clk at its pin
# video_clk is clk_pix inverted, so data launched on a rising clk_pix edge is
# caught by the video_clk edge half a period later. That is the default pair
# and the one the display uses, so no multicycle path is set.
set video_outputs [get_ports {video_r[*] video_g[*] video_b[*] video_hsync video_vsync video_de}]
set_output_delay -clock video_clk -max 5.0 $video_outputs
set_output_delay -clock video_clk -min 0.0 $video_outputs

# output hold before the tree
# OpenSTA takes a source latency for both corners, and the forwarded clocks
# are 2 ns to 4 ns earlier at the fast corner than the latencies above. Hold
# on these outputs is therefore judged only once the tree is built, to keep
# placement from adding hold buffers that the real clocks do not need.
if {!$tree_built} {
  set_false_path -hold -to [concat $host_outputs $sdram_outputs $video_outputs]
}

