# The repair extracts the routed wires, mends setup, hold and limits, routes
# what it changed and extracts again, and takes back a round that loses. At
# the top a round that gains little still counts, and more rounds are run,
# since its last misses are a few ps each.
set gain_args [expr {$level eq "top" ? {-all_gains -rounds 6} : {}}]
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin {*}$gain_args \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
