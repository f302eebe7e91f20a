# SRAM clock delay on the routed database
# Sourced by eco_round.tcl before its repairs. The tree stage's
# clock_balance.tcl moved each SRAM port's clock so that its input paths and
# its read paths had about the same setup slack on placement estimates. The
# routed wires then shift the balance: on pass-14 bank 4's reads missed by
# 0.43 ns behind two delay cells (0.74 ns) while its inputs had room, and on
# pass-13 bank 0's address missed instead. Here, on the extracted wires, a
# port whose worse side misses setup gets one delay cell more or one fewer
# at a time, or a shorter one in place of the last, while the worse of the
# two sides gains.

proc sram_worst_slack {args} {
  set worst {}
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc sram_port_figures {inst_name pin_name inputs} {
  list [sram_worst_slack -to $inputs -path_delay max] \
    [sram_worst_slack -from [get_pins $inst_name/$pin_name] -path_delay max]
}

proc sram_reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

set sram_delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set sram_moves 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach pin_name {A_CLK B_CLK} {
    set target [$inst findITerm $pin_name]
    if {$target eq "NULL" || [$target getNet] eq "NULL"} continue
    set inst_name [$inst getName]
    set prefix [string range $pin_name 0 1]
    set inputs {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string match ${prefix}* $name] && $name ne $pin_name && [$iterm isInputSignal]
          && [$iterm getNet] ne "NULL"} {
        lappend inputs [get_pins $inst_name/$name]
      }
    }
    lassign [sram_port_figures $inst_name $pin_name $inputs] in_setup out_setup
    if {$in_setup eq {} || $out_setup eq {} || min($in_setup, $out_setup) >= 0} continue
    set first [format "inputs %.3f ns, reads %.3f ns" $in_setup $out_setup]

    set driver {}
    foreach iterm [[$target getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set tag [string map {. _ [ _ ] _ \\ {}} $inst_name]_$pin_name
    set change {}
    set best [expr {min($in_setup, $out_setup)}]
    if {$out_setup < $in_setup && $driver ne {} && [string match clkdly_* [$driver getName]]} {
      # reads miss: the delay cell nearest the pin becomes a shorter one or
      # comes out, whichever leaves the worse side best
      set feed [[$driver findITerm A] getNet]
      set old_net [$target getNet]
      set old_master [$driver getMaster]
      set choice {}
      foreach master_name {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1} {
        if {[$old_master getName] eq $master_name} break
        $driver swapMaster [[ord::get_db] findMaster $master_name]
        lassign [sram_port_figures $inst_name $pin_name $inputs] try_in try_out
        if {min($try_in, $try_out) > $best} {
          set best [expr {min($try_in, $try_out)}]
          set choice [list $master_name $try_in $try_out]
        }
      }
      $driver swapMaster $old_master
      sram_reconnect $target $feed
      lassign [sram_port_figures $inst_name $pin_name $inputs] try_in try_out
      if {min($try_in, $try_out) > $best} {
        set best [expr {min($try_in, $try_out)}]
        set choice [list remove $try_in $try_out]
      }
      sram_reconnect $target $old_net
      if {[lindex $choice 0] eq "remove"} {
        sram_reconnect $target $feed
        [$driver findITerm A] disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set change "one delay cell out"
      } elseif {$choice ne {}} {
        $driver swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
        set change "[$driver getName] made [lindex $choice 0]"
      }
      lassign $choice - new_in new_out
    } elseif {$in_setup < $out_setup && $driver ne {}} {
      # inputs miss: one delay cell more, beside the pin's driver, the
      # length that leaves the worse side best
      set name "clkdly_${tag}_eco$::round"
      set cell [odb::dbInst_create $block $sram_delay_master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$cell findITerm A] connect [$target getNet]
      [$cell findITerm X] connect $net
      lassign [$driver getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      sram_reconnect $target $net
      set choice {}
      foreach master_name {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
        $cell swapMaster [[ord::get_db] findMaster $master_name]
        lassign [sram_port_figures $inst_name $pin_name $inputs] try_in try_out
        if {min($try_in, $try_out) > $best} {
          set best [expr {min($try_in, $try_out)}]
          set choice [list $master_name $try_in $try_out]
        }
      }
      if {$choice ne {}} {
        $cell swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
        set change "one [lindex $choice 0] in"
        lassign $choice - new_in new_out
      } else {
        sram_reconnect $target [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
      }
    }
    if {$change ne {}} {
      incr sram_moves
      puts [format "eco round %d: %s/%s %s, %s, inputs %.3f ns, reads %.3f ns" \
        $::round $inst_name $pin_name $first $change $new_in $new_out]
    } else {
      puts "eco round $::round: $inst_name/$pin_name $first, left as it is"
    }
  }
}
puts "eco round $::round: $sram_moves SRAM clock pins moved"
