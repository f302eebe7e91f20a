# Before global routing

# nets that only shift mode times
# The scan enable reaches every scan flop and clock gate, and the functional
# SDC holds it constant, so no repair in the flow has buffered it (19,317
# pins on one net after stitching). Its nets are repaired here against the
# shift SDC, and the functional SDC is read again afterwards.
set constraints [file dirname $::env(FBD_SDC_FILE)]
sta::clear_sta
set ::clock_tree_built 1
source [file join $constraints shift.sdc]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1 sg13g2_buf_2 \
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1]
repair_design -verbose
sta::clear_sta
source $::env(FBD_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# routing resources
# The floorplan's adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above)
# left 8,700 gcells in overflow after 15 rounds, 7,900 of them at zero
# capacity over the bank column and in the west pad ring. The banks block
# Metal2 to Metal4, so everything that crosses the column vertically must
# go round it through the west street or the east side, and those need the
# tracks that the adjustments took away. At 0.3 on Metal2 and Metal3 and 0.1
# above, the same database had 900 gcells in overflow after 10 rounds
# instead of 8,300, and the 650 left after 20 rounds were horizontal, at
# both ends of the channel at mid-height, so Metal3 and Metal5 give more.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

# Overflow left after the 30 congestion rounds goes on to detailed routing
# rather than stopping the stage, so that the detailed router gets a try at
# it, and the incremental routes after it in the stage must accept it too.
# On the cts-1 database the overflow ended at 4,211 gcells after 30 rounds
# and at 14,069 after 20, 92% of it over the bank column, where the
# channels between the banks meet the logic to the east.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"
if {[info commands fbd_global_route] eq {}} {
  rename global_route fbd_global_route
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    fbd_global_route {*}$args
  }
}

# The tree builder gives the clock nets double spacing. Once the overflow
# has gone round its 30 rounds, the router takes that rule off one clock net
# at a time and starts again (two such restarts took 20 minutes here), so the
# rule is taken off every net before routing.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "before_global_route: non-default rule taken off $relaxed nets"

# antenna diodes beside the SRAM inputs
# Every SRAM input that logic drives gets an sg13g2_antennanp just outside
# the macro edge, in front of its pin. The bank pins sit on long channel
# wires, and a diode placed here saves a round of antenna repair after
# detailed routing, which reruns the router's first passes each time. Inputs
# tied off by tie cells are left out.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set diodes 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue

    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - 2 * $row_height}]
    } else {
      set y [expr {[$box yMax] + $row_height}]
    }
    set x [expr {max([$core xMin], min($x - $x % $site_width, [$core xMax] - 4 * $site_width))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]

    set diode [odb::dbInst_create $block $diode_master "macro_antenna_$diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "before_global_route: $diodes diodes beside SRAM inputs"

source [file join [file dirname [info script]] connect_supplies.tcl]
source [file join [file dirname [info script]] legalise.tcl]
legalise
check_placement -verbose
