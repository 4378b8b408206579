# Hold repair on the routed wires, sourced by flow/route_eco.tcl
# The router's routed repair extracts the wires, repairs hold at the ends that miss 15 ps,
# routes the new buffers' nets and takes back every cell of a round whose routing leaves
# markers. A plain detailed_route of the new buffers' nets left 1,600 to 2,400 markers
# around M1 pins across the die, which three reroute rounds did not clear.
repair_routed_timing -rounds 2 -hold_margin 15 -skip_design -skip_layers \
  -hold_args {-hold_missed_only -setup_margin 45} \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
