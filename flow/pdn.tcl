# Power grid

# supply pins
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# core grid
# The ring sits in the gap between core and pads. It is joined to the five
# VDD and five VSS pads by the straps at the end of this file.
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {5.0} \
  -core_offsets {10.0}
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -pitch {7.56} -offset {0} -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {4.0} -pitch {60.0} -offset {20.0} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {4.0} -pitch {60.0} -offset {20.0} \
  -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros' supply pins run north-south on Metal4. Metal5 stripes cross
# them and are joined up to the TopMetal1 straps of the core grid.
define_pdn_grid -name {sram} -macro -cells {RM_IHPSG13_.*} -voltage_domains {CORE} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -pitch {20.0} -offset {5.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}

# Build the grid here, so that the pad straps below can be fitted between its
# shapes, and then clear its definition. The flow's own pdngen call that
# follows this file then has nothing left to build.
pdngen
pdngen -reset

# pad straps
# pdngen's -connect_to_pads leaves the north and south pads unconnected and
# skips the VDD pads, whose TopMetal2 pin covers their TopMetal1 bus. We draw
# one strap from each core supply pad to its own ring instead. The pad's
# supply buses lie on TopMetal1 at 140 to 158 um (vdd) and 160 to 178 um
# (vss) in from its outer edge, and a VDD pad also has a TopMetal2 vdd pin
# over 141.5 to 156.5 um, 7.5 um in from either end. The ring has VDD outside
# VSS. A strap that is narrower than 20 um stops the run. At the technology
# LEF's 15 mA/um on TopMetal1 that carries 300 mA, the whole supply current of
# a 360 mW core, through a single pad.
#
# TopMetal1 and TopMetal2 wider than 30 um need slits (the kit's rule
# Slt.c), which the technology LEF has no layer for. Each strap is therefore
# drawn as parallel fingers of at most 25 um with 3 um between them, each
# with its own vias, and the 20 um floor counts the fingers' metal alone.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set min_strap_width [expr {round(20.0 * $dbu)}]
set margin [expr {round(5.0 * $dbu)}]
set max_finger_width [expr {round(25.0 * $dbu)}]
set finger_gap [expr {round(3.0 * $dbu)}]

# fingers of at most max_finger_width across [low, high], as {low high} pairs
# on the 10 nm grid
proc strap_fingers {low high max_width gap} {
  set count [expr {int(ceil(double($high - $low + $gap) / ($max_width + $gap)))}]
  set width [expr {(($high - $low - ($count - 1) * $gap) / $count) / 10 * 10}]
  set fingers {}
  for {set i 0} {$i < $count} {incr i} {
    set start [expr {$low + $i * ($width + $gap)}]
    lappend fingers [list $start [expr {$start + $width}]]
  }
  return $fingers
}

# TopVia2 array filling a rectangle
proc add_via_array {block swire rect} {
  set tech [$block getTech]
  lassign $rect x0 y0 x1 y1
  set pitch [expr {900 + 1060}]
  set columns [expr {($x1 - $x0 - 1000 + 1060) / $pitch}]
  set rows [expr {($y1 - $y0 - 1000 + 1060) / $pitch}]
  set name "pad_strap_via_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize 900
    $params setYCutSize 900
    $params setXCutSpacing 1060
    $params setYCutSpacing 1060
    $params setXBottomEnclosure 500
    $params setYBottomEnclosure 500
    $params setXTopEnclosure 500
    $params setYTopEnclosure 500
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    $via setViaParams $params
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]

  # The grid's own TopVia2 vias where a core stripe meets the ring would
  # overlap this array's cuts (155 TV2.a and TV2.b errors in a trial GDS),
  # so they are taken out first. The array joins the same two shapes.
  set spacing 1060
  foreach other [[$swire getNet] getSWires] {
    foreach box [$other getWires] {
      if {![$box isVia]} continue
      set other_via [$box getBlockVia]
      if {$other_via eq "NULL"} {
        set other_via [$box getTechVia]
      }
      if {[[$other_via getBottomLayer] getName] ne "TopMetal1" || [[$other_via getTopLayer] getName] ne "TopMetal2"} continue
      if {[$box xMax] + $spacing <= $x0 || [$box xMin] - $spacing >= $x1 \
          || [$box yMax] + $spacing <= $y0 || [$box yMin] - $spacing >= $y1} continue
      odb::dbSBox_destroy $box
    }
  }
  odb::dbSBox_create $swire $via $x $y STRIPE
}

# Shapes of the grid that reach outside the core, as {net layer x0 y0 x1 y1}.
# Only these can meet a pad strap.
set core [$block getCoreArea]
set outer_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] \
          && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        lappend outer_shapes [list $net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# widest stretch of [low, high] along the side that no other net uses on
# this layer between die coordinates near and far across it
proc free_window {shapes net layer side near far low high margin} {
  set vertical [expr {$side in {north south}}]
  set free [list [list $low $high]]
  foreach shape $shapes {
    lassign $shape other other_layer x0 y0 x1 y1
    if {$other eq $net || $other_layer ne $layer} {
      continue
    }
    if {$vertical} {
      lassign [list $y0 $y1 $x0 $x1] depth0 depth1 along0 along1
    } else {
      lassign [list $x0 $x1 $y0 $y1] depth0 depth1 along0 along1
    }
    if {$depth1 + $margin <= $near || $depth0 - $margin >= $far} {
      continue
    }
    set cut_low [expr {$along0 - $margin}]
    set cut_high [expr {$along1 + $margin}]
    set pieces {}
    foreach piece $free {
      lassign $piece a b
      if {$cut_high <= $a || $cut_low >= $b} {
        lappend pieces $piece
        continue
      }
      if {$cut_low > $a} {
        lappend pieces [list $a $cut_low]
      }
      if {$cut_high < $b} {
        lappend pieces [list $cut_high $b]
      }
    }
    set free $pieces
  }
  set best {0 0}
  foreach piece $free {
    if {[lindex $piece 1] - [lindex $piece 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $piece
    }
  }
  return $best
}

set pad_nets {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}
set strap_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $pad_nets $master]} {
    continue
  }
  set net [$block findNet [dict get $pad_nets $master]]
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMax]} {
    set side north
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
  } elseif {[$box xMax] <= [$core xMin]} {
    set side west
  } else {
    set side east
  }
  set vertical [expr {$side in {north south}}]

  # Depth runs from the pad's outer edge towards the core, in die units.
  switch $side {
    west {set edge [$box xMin]; set sign 1; set core_edge [$core xMin]}
    east {set edge [$box xMax]; set sign -1; set core_edge [$core xMax]}
    south {set edge [$box yMin]; set sign 1; set core_edge [$core yMin]}
    north {set edge [$box yMax]; set sign -1; set core_edge [$core yMax]}
  }
  set core_depth [expr {$sign * ($core_edge - $edge)}]
  if {$vertical} {
    set along_low [$box xMin]
    set along_high [$box xMax]
  } else {
    set along_low [$box yMin]
    set along_high [$box yMax]
  }

  # ring edges on this side, as depths
  set ring {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "RING"} {
        continue
      }
      if {$vertical} {
        set span [list [$wire yMin] [$wire yMax]]
        set length [list [$wire xMin] [$wire xMax]]
      } else {
        set span [list [$wire xMin] [$wire xMax]]
        set length [list [$wire yMin] [$wire yMax]]
      }
      set depths [lsort -integer [lmap value $span {expr {$sign * ($value - $edge)}}]]
      set overlap [expr {[lindex $length 0] < $along_high && [lindex $length 1] > $along_low}]
      if {$overlap && [lindex $depths 0] > 0 && [lindex $depths 1] < $core_depth} {
        set ring [list [$wire getTechLayer] {*}$depths {*}$length]
      }
    }
  }
  if {$ring eq {}} {
    error "pdn: no [$net getName] ring found beside [$inst getName]"
  }
  lassign $ring ring_layer ring_near ring_far ring_low ring_high

  # strap segments as {layer near far}
  set pin_low [expr {max($along_low + round(7.5 * $dbu), $ring_low)}]
  set pin_high [expr {min($along_high - round(7.5 * $dbu), $ring_high)}]
  set bus [list [expr {round(160 * $dbu)}] [expr {round(178 * $dbu)}]]
  if {[$net getName] eq "VDD"} {
    set segments [list [list $top2 [expr {round(141.5 * $dbu)}] $ring_far]]
    set bus {}
  } elseif {!$vertical} {
    set segments [list [list $top2 [expr {round(160 * $dbu)}] $ring_far]]
  } else {
    # Below the VDD ring the strap drops to TopMetal1.
    set step [expr {round(182 * $dbu)}]
    set segments [list [list $top2 [expr {round(160 * $dbu)}] [expr {$step + round(10 * $dbu)}]] \
      [list $top1 $step $ring_far]]
  }

  set window [list $pin_low $pin_high]
  foreach segment $segments {
    lassign $segment layer near far
    set ends [lsort -integer [list [expr {$edge + $sign * $near}] [expr {$edge + $sign * $far}]]]
    set window [free_window $outer_shapes $net $layer $side {*}$ends {*}$window $margin]
  }
  lassign $window low high
  set fingers [strap_fingers $low $high $max_finger_width $finger_gap]
  set metal 0
  foreach finger $fingers {
    incr metal [expr {[lindex $finger 1] - [lindex $finger 0]}]
  }
  if {$metal < $min_strap_width} {
    error "pdn: [$inst getName] leaves [expr {$metal / double($dbu)}] um of metal for its strap"
  }

  set swire [odb::dbSWire_create $net ROUTED]
  foreach segment $segments {
    lassign $segment layer near far
    set depth0 [expr {$edge + $sign * $near}]
    set depth1 [expr {$edge + $sign * $far}]
    if {$depth0 > $depth1} {
      lassign [list $depth1 $depth0] depth0 depth1
    }
    foreach finger $fingers {
      lassign $finger finger_low finger_high
      if {$vertical} {
        set rect [list $finger_low $depth0 $finger_high $depth1]
      } else {
        set rect [list $depth0 $finger_low $depth1 $finger_high]
      }
      odb::dbSBox_create $swire $layer {*}$rect STRIPE
    }
  }

  # vias onto the pad bus, between the two strap layers and onto the ring
  set via_depths {}
  if {$bus ne {}} {
    lappend via_depths $bus
  }
  if {[llength $segments] == 2} {
    lappend via_depths [list [expr {round(182 * $dbu)}] [expr {round(192 * $dbu)}]]
  }
  set last_layer [lindex $segments end 0]
  if {$last_layer ne $ring_layer} {
    lappend via_depths [list $ring_near $ring_far]
  }
  foreach depths $via_depths {
    lassign $depths near far
    set depth0 [expr {$edge + $sign * $near}]
    set depth1 [expr {$edge + $sign * $far}]
    if {$depth0 > $depth1} {
      lassign [list $depth1 $depth0] depth0 depth1
    }
    foreach finger $fingers {
      lassign $finger finger_low finger_high
      if {$vertical} {
        add_via_array $block $swire [list $finger_low $depth0 $finger_high $depth1]
      } else {
        add_via_array $block $swire [list $depth0 $finger_low $depth1 $finger_high]
      }
    }
  }
  set finger_width [expr {([lindex $fingers 0 1] - [lindex $fingers 0 0]) / double($dbu)}]
  puts "pdn: [$inst getName] strap on $side side, [llength $fingers] fingers of $finger_width um\
    ([expr {$metal / double($dbu)}] um of metal in [expr {($high - $low) / double($dbu)}] um)"
  incr strap_count
}
if {$strap_count != 10} {
  error "pdn: $strap_count pad straps drawn, 10 expected"
}
