# Routed repair of the partition: setup, hold at both corners, slew and load on extracted wires,
# routed again after each round. At the top the same repair left sign-off with 0.21 ns of setup,
# 0.06 ns of hold and 79 slew misses that the routes without it do not have (run r22).
# Its extraction is nominal, so its setup margin stands in for the slow corner's larger
# capacitance, which the routed ECO then reads exactly.
if {$::level eq "fennel_dma"} {
  repair_routed_timing -extract_args [list -ext_model_file $::extraction_rules] -setup_margin 0.1 -hold_margin 0.03 \
    -route_args [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
}
