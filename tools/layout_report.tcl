# Stage report: where the time of each failing register goes (logic, buffers, wire, skew)
report_failing_paths -format tsv -max_count 50 -file $::layout_dir/$::env(STAGE)_failing.tsv
