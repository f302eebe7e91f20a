# Wire parasitics of the estimates

# The platform's values stand for Metal1 and the top vias. Metal2 to Metal5,
# their vias and the wire values below are fitted to pass-9's extracted
# routed nets (runs/corr-1.rst). They are nominal: each corner scales the
# capacitance by the factor that flow/write_spef.tcl gives its SPEF.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The scripts that source this file at their top level keep their own corner
# variable, so the loop works in a procedure of its own.
proc set_fitted_rc {} {
  set corner_factors {slow 1.12 fast 0.88}
  foreach scene [sta::scenes] {
    # A session of one corner has a scene named default, and is told by the
    # standard-cell library that it read.
    set name $scene
    foreach candidate {slow fast} {
      if {$name eq "default" && [llength [get_libs -quiet sg13g2_stdcell_${candidate}_*]]} {
        set name $candidate
      }
    }
    set factor [expr {[dict exists $corner_factors $name] ? [dict get $corner_factors $name] : 1.0}]

    # Metal2 to Metal5 differ by a fifth at most, so the layer that global
    # routing picks matters far less than the platform's Metal5 value did.
    foreach {layer capacitance} {Metal2 1.588E-04 Metal3 1.842E-04 Metal4 1.613E-04 Metal5 1.994E-04} {
      set_layer_rc -corner $scene -layer $layer -resistance 4.40E-04 \
        -capacitance [expr {$capacitance * $factor}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $scene -via $via -resistance 2.0E-02
    }

    # Placement sees no detour, so these per-um values carry the median
    # routed-to-Steiner length of nets over 200 um as well as the layer mix.
    set_wire_rc -corner $scene -signal -resistance 1.177E-03 -capacitance [expr {1.834E-04 * $factor}]
    set_wire_rc -corner $scene -clock -resistance 1.919E-03 -capacitance [expr {1.590E-04 * $factor}]
  }
}
set_fitted_rc
