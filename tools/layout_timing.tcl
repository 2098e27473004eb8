# Timing hook of every stage
# At the top the repairs also buffer nets against crosstalk, at the partition's inputs and
# over it, which no limit of this design asks for; placement took a third more area for it.
if {$::level eq "fennel_scu"} {
  set_signoff_parts -noise_cures 0
}

# Estimates foretell extraction by the rules that sign-off reads. With the platform's wire
# values alone the partition's long wires came out 1.3 ns slower once routed (run r20).
set_extraction_rules_file $::extraction_rules
