# Clock balancing after the tree
# Sourced by after_cts.tcl once the SDC has been read for the built tree and
# parasitics estimated, before timing repair. It uses the procedures of
# before_cts.tcl and after_cts.tcl from the same session.
#
# The registers sit below clock gates and subtrees of their own, deeper than
# the tree nets that the SRAM clock pins and the forwarded clocks join. Each
# of those pins gets a chain of delay cells in front of it, sized from the
# timing of the built tree. Clock gates get none.

global delay_master
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
if {$delay_master eq "NULL"} {
  error "clock_balance: sg13g2_dlygate4sd3_1 not found"
}
# Longest chain: 8 cells
set max_cells 8

# worst slack of the paths that the arguments select, or {} without one
proc worst_slack {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One delay cell between the net of iterm and iterm, at (x, y) for the
# detailed placement to legalise
proc insert_delay_cell {iterm name x y} {
  global delay_master
  set block [ord::get_db_block]
  set feed [$iterm getNet]
  set cell [odb::dbInst_create $block $delay_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  reconnect $iterm $net
  return $cell
}

proc remove_delay_cell {iterm cell} {
  set net [[$cell findITerm X] getNet]
  reconnect $iterm [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# clock gates
# No delay cell goes in front of a clock gate. On pass-9 such cells put five
# gated subtrees up to 2 ns behind the free-running registers of clk_core,
# and the skew then called for hold cells on setup-critical paths. Every
# gate's enable comes from a register or from a data enable in the RTL, so
# a gate that still misses its enable check here is only listed, and the
# setup repair that follows works on its enable path like any other.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set slack [worst_slack -to [get_pins [$inst getName]/GATE] -path_delay max]
  if {$slack ne {} && $slack < 0} {
    puts [format "clock_balance: %s enable check %.2f ns" [$inst getName] $slack]
    incr gates
  }
}
puts "clock_balance: $gates clock gates miss their enable check, no delay cells added"

# SRAM clock pins
# Each port of an SRAM is moved in time so that its input paths (address,
# enables, write data, captured by the SRAM) and its read paths (launched by
# the SRAM, clock-gate enables among them) have about the same setup slack.
# Delay cells go one at a time between the buffer that drives the port's clock
# pin and the pin, and the last is taken out again if it lowered the worse of
# the two. The buffer stands beside the pin at the end of a long wire from its
# leaf, and a delay cell fed over that wire took 1.22 ns at the fast corner
# against 0.27 ns for the next (pass-2, global route), so the cells go after
# it. The pin's 4 fF leave the last cell a sharp edge. Delaying the port also
# takes from the hold slack of its inputs. Some bank inputs come from early
# registers and already miss hold by 0.25 ns at the fast corner (first run of
# this step), so hold does not bound the delay, and the hold repair that
# follows pads those inputs.
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set clock_pin [get_pins $inst_name/$pin_name]
  set prefix [string range $pin_name 0 1]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match ${prefix}* $name] && $name ne $pin_name && [$iterm isInputSignal]
        && [$iterm getNet] ne "NULL"} {
      lappend inputs [get_pins $inst_name/$name]
    }
  }
  set in_setup [worst_slack -to $inputs -path_delay max]
  set out_setup [worst_slack -from $clock_pin -path_delay max]
  if {$in_setup eq {} || $out_setup eq {}} {
    puts "clock_balance: $inst_name/$pin_name has no timed input or read path, left as it is"
    continue
  }
  set first [format "inputs %.2f ns, reads %.2f ns" $in_setup $out_setup]

  set target [$inst findITerm $pin_name]
  set buffer [[net_driver [$target getNet]] getInst]
  lassign [$buffer getLocation] x y
  set tag [string map {. _ [ _ ] _ \\ {}} $inst_name]_$pin_name
  set count 0
  while {$count < $max_cells && $out_setup > $in_setup} {
    set cell [insert_delay_cell $target "clkdly_${tag}_$count" $x $y]
    set new_in [worst_slack -to $inputs -path_delay max]
    set new_out [worst_slack -from $clock_pin -path_delay max]
    if {min($new_in, $new_out) < min($in_setup, $out_setup)} {
      remove_delay_cell $target $cell
      break
    }
    set in_setup $new_in
    set out_setup $new_out
    incr count
  }
  puts [format "clock_balance: %s/%s %s before, %d delay cells, inputs %.2f ns, reads %.2f ns after" \
    $inst_name $pin_name $first $count $in_setup $out_setup]
}

# forwarded clocks
# video_clk and host_clk leave the tree beside the clock gate of their
# interface's launch registers. The gate and the subtree below it come in
# front of the registers but not of the pad, so the path to the pad gets a
# chain as long as the difference between the clock arrivals at its tap and
# at a launch register, read at the slow corner. A register clocked on the
# falling edge counts from that edge.
# sdram_clk leaves on a leaf of its registers' own tree, so its delay line
# alone sets the lag, and it gets no chain. The rule above would only add
# the skew between two leaves of that tree: on pass-8 it asked for two cells,
# about 1 ns at the slow corner, where the DQ pins' hold margin was 0.41 ns
# without them (pass-7's tree, timed at the slow corner alone).
proc clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow $pin
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[regexp {\((\S+) ([\^v])\) r ([0-9.]+):([0-9.]+)} $line -> clock edge early late]} {
      set period [get_property [get_clocks $clock] period]
      set offset [expr {$edge eq "v" ? $period / 2.0 : 0.0}]
      return [expr {$late - $offset}]
    }
  }
  error "clock_balance: no rising clock arrival at [get_full_name $pin]: $text"
}

foreach entry $forwarded_taps {
  lassign $entry port inst_name pin_name
  if {$port eq "sdram_clk"} continue
  set register [lindex [dict get $::forwarded_launch $port] 0]
  set tap [get_pins $inst_name/$pin_name]
  set register_arrival [clock_arrival [get_pins $register/CLK]]
  set tap_arrival [clock_arrival $tap]
  set first $tap_arrival
  set tap_inst [$block findInst $inst_name]
  lassign [$tap_inst getLocation] x y
  set count 0
  while {$count < $max_cells} {
    set cell [insert_delay_cell [$tap_inst findITerm $pin_name] "clkdly_${port}_$count" $x $y]
    set new_arrival [clock_arrival $tap]
    if {abs($register_arrival - $new_arrival) > abs($register_arrival - $tap_arrival)} {
      remove_delay_cell [$tap_inst findITerm $pin_name] $cell
      break
    }
    set tap_arrival $new_arrival
    incr count
  }
  puts [format "clock_balance: %s: register %s clocked at %.2f ns, tap %s/%s at %.2f ns before and %.2f ns after %d delay cells" \
    $port $register $register_arrival $inst_name $pin_name $first $tap_arrival $count]
}

source [file join [file dirname [info script]] connect_supplies.tcl]
estimate_parasitics -placement
