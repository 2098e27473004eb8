# Routed repair: setup, hold at both corners, slew and load on extracted wires, routed again
# after each round
repair_routed_timing -extract_args [list -ext_model_file $::extraction_rules] -hold_margin 0.03 \
  -route_args [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
