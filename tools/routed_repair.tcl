# Hook of the routed hold stage (flow/eco.tcl): laypnr's own routed repair, which
# re-extracts and routes the repaired nets itself. Release 1.0 was closed with it.
repair_routed_timing -hold_margin $hold_margin -setup_margin 0 \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -droute_end_iter $route_end_iteration]
