# Detailed placement

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the placed design
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $out/setup_ends.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 > $out/hold_paths.txt
