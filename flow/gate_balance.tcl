# Clock gates moved to their registers' paths after the tree
# Sourced by after_cts.tcl with the repair session's exceptions in place
# (forwarded clocks and scan-data setup left out), just before the setup
# repair. It uses the procedures of before_cts.tcl and clock_balance.tcl from
# the same session.
#
# The tree builder balances each clock gate as a sink of the tree above it,
# whatever the depth of the subtree below the gate. At 250 um between tree
# buffers (runs/cts-2.rst) the lookup's large subtree ends 2.1 ns after the
# tag store's small one, and the worst setup path after the tree ran from
# the first to the second (-1.29 ns). So that the gated and free-running
# registers of a domain come closer to one insertion delay, as the plan
# asks, a gate whose registers' input paths fail setup while the paths that
# they launch have slack to give gets clock buffers in front of its CLK pin,
# one at a time, as long as the worse of the two sides improves. These are
# the tree's own kind of cell, a buffer on a clock net, not a delay cell:
# the gate's enable still meets its check against the gate's own clock.

# after_cts.tcl runs inside a procedure, so the procedures below share the
# master through the global namespace.
set ::gate_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
if {$::gate_buffer_master eq "NULL"} {
  error "gate_balance: sg13g2_buf_2 not found"
}
# A buf_2 with one gate pin beside it adds about 0.1 ns at the slow corner,
# so 16 buffers move a gate by up to about 1.6 ns. A gate stops once its
# inputs have 0.2 ns of setup: each buffer beyond that only takes hold from
# its registers' inputs. In the first trial without that bound, on
# cts-2's 250 um database, gates of 4 to 109 registers took all 16 buffers
# and ended with 1.1 to 1.4 ns of input slack.
set max_gate_buffers 16
set gate_setup_margin 0.2

# the clock gate above a register clock pin, through tree buffers only, or {}
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq {}} { return {} }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { return $inst }
    if {![is_tree_buffer $inst]} { return {} }
    set net [[input_of $inst] getNet]
  }
  return {}
}

# registers below a gate, through tree buffers
proc gate_registers {gate} {
  set registers {}
  set waiting [list [[$gate findITerm GCLK] getNet]]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    # the tree builder's dummy loads are buffers that drive nothing
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend waiting [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm D] ne "NULL"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

proc buffer_in_front {iterm name x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $::gate_buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$cell findITerm A] connect [$iterm getNet]
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  reconnect $iterm $net
  return $cell
}

proc remove_buffer_in_front {iterm cell} {
  set net [[$cell findITerm X] getNet]
  reconnect $iterm [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# gates above the failing register data pins
set failing_gates {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "D"} continue
  set iterm [sta::sta_to_db_pin $pin]
  set clock [[$iterm getInst] findITerm CLK]
  if {$clock eq "NULL"} continue
  set gate [gate_above $clock]
  if {$gate ne {}} {
    dict set failing_gates [$gate getName] $gate
  }
}
puts "gate_balance: [dict size $failing_gates] clock gates above failing register inputs"

set moved 0
dict for {gate_name gate} $failing_gates {
  set registers [gate_registers $gate]
  if {![llength $registers]} continue
  set data_pins {}
  set clock_pins {}
  foreach register $registers {
    lappend data_pins [get_pins [$register getName]/D]
    lappend clock_pins [get_pins [$register getName]/CLK]
  }
  set in_setup [worst_slack -to $data_pins -path_delay max]
  set out_setup [worst_slack -from $clock_pins -path_delay max]
  if {$in_setup eq {} || $out_setup eq {}} continue
  set first [format "inputs %.2f ns, launched paths %.2f ns" $in_setup $out_setup]
  set target [$gate findITerm CLK]
  lassign [$gate getLocation] x y
  set tag [string map {. _ [ _ ] _ \\ {}} $gate_name]
  set count 0
  while {$count < $max_gate_buffers && $out_setup > $in_setup && $in_setup < $gate_setup_margin} {
    set cell [buffer_in_front $target "clkbuf_gate_${tag}_$count" $x $y]
    set new_in [worst_slack -to $data_pins -path_delay max]
    set new_out [worst_slack -from $clock_pins -path_delay max]
    if {min($new_in, $new_out) <= min($in_setup, $out_setup)} {
      remove_buffer_in_front $target $cell
      break
    }
    set in_setup $new_in
    set out_setup $new_out
    incr count
  }
  if {$count} { incr moved }
  puts [format "gate_balance: %s (%d registers) %s before, %d buffers, inputs %.2f ns, launched paths %.2f ns after" \
    $gate_name [llength $registers] $first $count $in_setup $out_setup]
}
puts "gate_balance: $moved clock gates moved"

# The buffers were made in the database: the supplies are connected and the
# parasitics estimated again before the repair reads them (EST-0104 without).
source [file join [file dirname [info script]] connect_supplies.tcl]
estimate_parasitics -placement
