# Scan-enable and clock-gate phase check behind the scan-pin exceptions of every mode
#
# The functional constraints bound the scan flops' SCD pins, and the shift
# constraints bound their D pins and the clock gates' GATE pins, because the
# library's checks on those pins carry no condition on the scan enable. That
# holds only if case analysis gives every scan flop's SCE 0 in functional
# mode, and 1 in shift with scan_en at 1, where every clock gate's GATE must
# then be 0 (all but the phase counter's own gate, which test_mode keeps
# open). The shift and capture constraints also bound every SRAM input, which
# holds only if every SRAM memory enable is 0 in both.
#
# Each clock gate's wrapper drives GATE through an AND (u_phase_and, sized
# by the repairs and perhaps buffered) whose B
# input is ~scan_en & (~test_mode | phase[g]), and the stitching moves both
# that input and SCE to the gate's shift group. The capture constraints put
# each gate in the group of the phase bit that reaches it, so we check, with
# the phase counter held one-hot by case analysis, that every gate's SCE
# opens in exactly one phase in shift and its B input in that same phase in
# capture, and in every phase in functional mode. The shift constraints
# must also time every scan port against a virtual clock with its group's
# edges at the clk_core pin.
#
#   DATABASE=... openroad -exit scripts/check_scan_enable.tcl
# FUNC_SDC, SHIFT_SDC and CAPTURE_SDC name other constraint files.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
               RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $srams/${macro}_slow_1p08V_125C.lib
}
read_db $::env(DATABASE)

set root [file dirname [file dirname [file normalize [info script]]]]
proc sdc_file {variable name} {
  global root
  expr {[info exists ::env($variable)] ? $::env($variable) : "$root/constraints/$name"}
}
set func_sdc [sdc_file FUNC_SDC func.sdc]
set shift_sdc [sdc_file SHIFT_SDC shift.sdc]
set capture_sdc [sdc_file CAPTURE_SDC capture.sdc]
set phase_gate u_core.u_shift_phase.u_cg.u_cell

proc values {pins} {
  set counts {}
  foreach pin $pins {
    dict incr counts [sta::pin_sim_logic_value $pin]
  }
  return $counts
}

set failures 0
set checks 0
proc report {what matching total detail} {
  global failures checks
  incr checks
  puts "check_scan_enable: $what: $matching of $total at $detail"
  if {$total == 0 || $matching != $total} {
    incr failures
  }
}

proc expect {what pins value} {
  set counts [values $pins]
  set matching [expr {[dict exists $counts $value] ? [dict get $counts $value] : 0}]
  report $what $matching [llength $pins] "$value ($counts)"
}

proc scan_enables {} {
  get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq_*"] -filter "name == SCE"
}

proc memory_enables {} {
  get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "name == A_MEN || name == B_MEN"
}

# stitched clock gates and their phase ANDs
# A new session of constraints rebuilds the timer's network, so the objects
# are found again after every read_sdc.
proc find_gates {} {
  global gates phase_inputs missing phase_gate phase_pins
  set gates {}
  foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    if {[get_full_name $gate] ne $phase_gate} {
      lappend gates $gate
    }
  }
  set phase_inputs {}
  set missing {}
  foreach gate_enable [gate_pins GATE] gate $gates {
    # Timing repair may size the AND up or put buffers between it and GATE
    # (18 of 326 gates on pass-12b), so the walk goes back through buffers.
    set cell [phase_and_of $gate_enable]
    if {$cell ne ""} {
      lappend phase_inputs [get_pins -of_objects $cell -filter "name == B"]
    } else {
      lappend phase_inputs {}
      lappend missing [get_full_name $gate]
    }
  }

  # The counter resets to 0001 and the kit's flops reset to 0, so synthesis
  # keeps bit 0 inverted in its flop, as the stitching assumes.
  set phase_pins {}
  foreach flop [get_cells u_core.u_shift_phase.phase*] {
    if {[regexp {phase\[(\d)\]} [get_name $flop] -> bit]} {
      set inverted [expr {($bit == 0) == ([llength [get_pins -quiet -of_objects $flop -filter "name == RESET_B"]] > 0)}]
      dict set phase_pins $bit [list [get_pins -of_objects $flop -filter "name == Q"] $inverted]
    }
  }
  if {[lsort [dict keys $phase_pins]] ne {0 1 2 3}} {
    puts "check_scan_enable: FAIL, phase counter flops not found ([dict keys $phase_pins])"
    exit 1
  }
}

# the AND that drives a GATE pin, through buffers and delay cells only
proc phase_and_of {pin} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set source [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -quiet -of_objects $source]
    if {[llength $cell] != 1} {
      return ""
    }
    set master [get_property $cell ref_name]
    if {[string match sg13g2_and2_* $master] && [string match *u_phase_and [get_name $cell]]} {
      return $cell
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "name == A"]
  }
  return ""
}

proc gate_pins {name} {
  global gates
  set pins {}
  foreach gate $gates {
    lappend pins [get_pins -of_objects $gate -filter "name == $name"]
  }
  return $pins
}

# phase counter held one-hot
proc hold_phase {group} {
  global phase_pins
  dict for {bit pin} $phase_pins {
    lassign $pin q inverted
    set_case_analysis [expr {($bit == $group) != $inverted}] $q
  }
}

proc free_phase {} {
  global phase_pins
  dict for {bit pin} $phase_pins {
    unset_case_analysis [lindex $pin 0]
  }
}

# the gates whose pins are 1, as a set of names
proc open_gates {pins} {
  global gates
  set open {}
  foreach gate $gates pin $pins {
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] eq "1"} {
      dict set open [get_full_name $gate] 1
    }
  }
  return $open
}

# functional mode
read_sdc $func_sdc
find_gates
report "clock gates with a phase AND in front of GATE" [expr {[llength $gates] - [llength $missing]}] [llength $gates] \
  "u_phase_and ([lrange $missing 0 2])"
expect "functional mode, scan flop SCE" [scan_enables] 0
expect "functional mode, clock gate phase AND B" [lsearch -all -inline -not -exact $phase_inputs {}] 1

# shift, with the tester's scan_en
sta::clear_sta
read_sdc $shift_sdc
find_gates
set_case_analysis 1 [get_ports scan_en]
expect "shift mode, scan flop SCE" [scan_enables] 1
expect "shift mode, clock gate GATE" [gate_pins GATE] 0
expect "shift mode, phase counter gate GATE" [get_pins $phase_gate/GATE] 1
expect "shift mode, SRAM memory enable" [memory_enables] 0

# shift groups, from the phase bit that opens each gate's SCE
set group_of {}
set sce_pins [gate_pins SCE]
for {set group 0} {$group < 4} {incr group} {
  hold_phase $group
  dict for {gate one} [open_gates $sce_pins] {
    dict lappend group_of $gate $group
  }
  free_phase
}
set single 0
set counts {0 0 0 0}
foreach gate [lmap cell $gates {get_full_name $cell}] {
  if {[dict exists $group_of $gate] && [llength [dict get $group_of $gate]] == 1} {
    incr single
    lset counts [dict get $group_of $gate] [expr {[lindex $counts [dict get $group_of $gate]] + 1}]
  }
}
report "shift mode, clock gate SCE open in exactly one phase" $single [llength $gates] "groups of $counts gates"

# scan ports against the group edges at the clk_core pin
# A port's delay must be on a virtual clock with its group's edges, so that
# it counts from the pin rather than from a clock gate's insertion delay.
# scan_en stays free here, since held at 1 it hides the paths into SCD.
sta::clear_sta
read_sdc $shift_sdc
proc pin_clock_edges {clock} {
  if {$clock eq "" || $clock eq "NULL" || [llength [get_property $clock sources]]} {
    return {}
  }
  return [list [get_property $clock period] {*}[lmap edge [$clock waveform] {expr {$edge * 1e9}}]]
}
proc path_clock {property args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return {}
  }
  return [get_property [lindex $paths 0] $property]
}
set scan_outputs {
  video_r[0] video_r[1] video_r[2] video_r[3] video_r[4] video_r[5]
  video_g[0] video_g[1] video_g[2] video_g[3] video_g[4] video_g[5]
  video_b[0] video_b[1] video_b[2] video_b[3]
}
set at_pin 0
set wrong {}
for {set chain 0} {$chain < 16} {incr chain} {
  set group [expr {$chain / 4}]
  set expected [list 40 [expr {10 * $group}] [expr {10 * $group + 5}]]
  set scan_in [get_ports "sdram_dq\[$chain\]"]
  set ends [list \
    "sdram_dq\[$chain\] in" [path_clock startpoint_clock -from $scan_in -path_delay min] \
    "[lindex $scan_outputs $chain] out" \
      [path_clock endpoint_clock -to [get_ports [lindex $scan_outputs $chain]] -path_delay max]]
  foreach {what clock} $ends {
    set edges [pin_clock_edges $clock]
    if {[llength $edges] == 3 && [lmap edge $edges {format %.3f $edge}] eq [lmap edge $expected {format %.3f $edge}]} {
      incr at_pin
    } else {
      lappend wrong "$what [expr {$clock eq {} ? {unclocked} : [get_name $clock]}]"
    }
  }
}
report "shift mode, scan port timed against its group's edges at the clk_core pin" $at_pin 32 \
  "[llength $wrong] wrong ([lrange $wrong 0 2])"

# capture, with each phase in turn
sta::clear_sta
read_sdc $capture_sdc
find_gates
expect "capture mode, scan flop SCE" [scan_enables] 0
expect "capture mode, clock gate SCE" [gate_pins SCE] 0
expect "capture mode, phase counter gate GATE" [get_pins $phase_gate/GATE] 1
expect "capture mode, SRAM memory enable" [memory_enables] 0
for {set group 0} {$group < 4} {incr group} {
  hold_phase $group
  set open [open_gates $phase_inputs]
  free_phase
  set agreeing 0
  set wrong {}
  foreach gate [lmap cell $gates {get_full_name $cell}] {
    set in_group [expr {[dict exists $group_of $gate] && [dict get $group_of $gate] eq $group}]
    if {$in_group == [dict exists $open $gate]} {
      incr agreeing
    } else {
      lappend wrong $gate
    }
  }
  report "capture mode, phase $group, clock gate phase AND B as shift group $group" $agreeing [llength $gates] \
    "1 for [dict size $open] gates, [llength $wrong] wrong ([lrange $wrong 0 2])"
}

if {$failures} {
  puts "check_scan_enable: FAIL, $failures of $checks checks"
  exit 1
}
puts "check_scan_enable: PASS, $checks checks"
