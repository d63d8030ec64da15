# WIRE PARASITICS FOR PLACEMENT, THE CLOCK TREE AND GLOBAL ROUTING
# Per-layer values fitted to the sign-off extraction of the first full pass (commit 84683b6): a least-squares
# fit of each signal net's extracted capacitance and resistance to its routed length on each layer and its
# via count, over 10,611 nets of 100 um or more (scripts/fit_layer_rc.py, median error 10%). The kit's
# extraction rules give, at nominal, 0.12 to 0.16 fF/um on Metal2 to Metal4 and 0.22 fF/um on Metal5,
# against the platform's 0.086 on Metal5, and 0.44 ohm/um on every layer with 20 ohm a via. The slow corner
# takes 1.12 times the nominal capacitance and the fast corner 0.88 times, as the sign-off extraction does.
# Units: kohm and pF per um; vias kohm per cut.
set hmf_layer_cap {Metal2 1.24e-4 Metal3 1.61e-4 Metal4 1.47e-4 Metal5 2.18e-4}
set hmf_layer_res 4.4e-4
set hmf_via_res 2.0e-2
foreach {corner scale} {slow 1.12 fast 0.88} {
  # Metal1 carries only pin access: it keeps the platform's values.
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576e-3 -capacitance 1e-10
  dict for {layer cap} $hmf_layer_cap {
    set_layer_rc -corner $corner -layer $layer -resistance $hmf_layer_res -capacitance [expr {$cap * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance $hmf_via_res
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-3
  # Placement estimates use one value for all layers: the length-weighted mean of the first pass (nets of
  # 100 um or more 0.183 fF/um, all signal nets 0.175; clock nets 0.164 fF/um, at nominal).
  set_wire_rc -corner $corner -signal -resistance $hmf_layer_res -capacitance [expr {1.80e-4 * $scale}]
  set_wire_rc -corner $corner -clock -resistance $hmf_layer_res -capacitance [expr {1.64e-4 * $scale}]
}
