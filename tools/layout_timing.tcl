# Timing hook of every stage
# At the top the repairs also buffer nets against crosstalk, at the partition's inputs and
# over it, which no limit of this design asks for; placement took a third more area for it.
if {$::level eq "fennel_scu"} {
  set_signoff_parts -noise_cures 0
}

# In the partition, estimates foretell extraction by the rules that sign-off reads. With the
# platform's wire values alone its long wires came out 1.3 ns slower once routed (run r20). The
# top is left on those values, since it read worse at sign-off with the rules (run r22).
if {$::level eq "fennel_dma"} {
  set_extraction_rules_file $::extraction_rules
}

# The routed ECO may spend more area on speed than the stages before it: with the router's default
# price, its setup repair stopped at +0.01 ns on the partition with three quarters of the rows free
# (run r23).
if {$::env(STAGE) eq "10_eco"} {
  set_opt_config -area_per_period 20
}
