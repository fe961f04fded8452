# wire parasitics of the estimates
# Fitted by least squares to the kit's extraction of run 016's routed nets (flow/fit_layer_rc.py). The platform's
# Metal5 capacitance is half of what extraction gives there, so long nets read too fast before routing. Each corner
# takes the sign-off's capacitance scale.
set layer_capacitance {Metal2 0.149e-3 Metal3 0.154e-3 Metal4 0.185e-3 Metal5 0.170e-3}
set layer_resistance {Metal2 2.72e-3 Metal3 2.15e-3 Metal4 1.00e-3 Metal5 0.37e-3}
set capacitance_scale {slow 1.12 fast 0.88}

foreach scene [sta::scenes] {
  set corner $scene
  if {$scene eq "default"} {
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
  }
  set scale [dict get $capacitance_scale $corner]
  set_layer_rc -corner $scene -layer Metal1 -resistance 8.55e-3 -capacitance 1e-10
  foreach {layer capacitance} $layer_capacitance {
    set_layer_rc -corner $scene -layer $layer -resistance [dict get $layer_resistance $layer] \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $scene -via $via -resistance 20e-3
  }
  set_layer_rc -corner $scene -via TopVia1 -resistance 4e-3
  set_layer_rc -corner $scene -via TopVia2 -resistance 2.2e-3

  # placement estimate, the average over the routed length of Metal2 to Metal5
  set_wire_rc -corner $scene -signal -resistance 1.66e-3 -capacitance [expr {0.167e-3 * $scale}]
  set_wire_rc -corner $scene -clock -resistance 1.66e-3 -capacitance [expr {0.167e-3 * $scale}]
}
