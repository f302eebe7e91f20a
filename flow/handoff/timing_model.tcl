# Liberty model of the chip at one corner, in functional mode

# One corner a session, because with several corners loaded the fast model
# takes the slow corner's clock latency and clock-to-output delays.
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
            RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set views {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells pads sram_corner

read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach macro $macros {
  read_liberty $srams/${macro}_$sram_corner.lib
}

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# parasitics check
# A model written from a partly annotated design would be faster than the
# chip. Every routed net's driver must have parasitics, while drivers of
# dangling nets (clock tree loads, unused SRAM outputs) have none to read.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  error "timing_model: cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name ne "" && ![string match Found* $name]} {
    dict set unannotated $name 1
  }
}
set routed 0
set bare {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  incr routed
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[$iterm getIoType] in {OUTPUT INOUT} && [dict exists $unannotated $name]} {
      lappend bare $name
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] in {INPUT INOUT} && [dict exists $unannotated [$port getName]]} {
      lappend bare [$port getName]
    }
  }
}
if {$routed == 0 || [llength $bare] > 0} {
  error "timing_model: $routed routed nets, [llength $bare] drivers without parasitics ([lrange $bare 0 4])"
}
puts "timing_model: $corner, parasitics on all $routed routed nets"

write_timing_model -library_name fbd_chip_$corner -cell_name fbd_chip $::env(MODEL)
