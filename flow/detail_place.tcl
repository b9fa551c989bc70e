# Port buffers, repairs and detailed placement
source flow/common.tcl
load_stage 5_scan_stitch

# Design repair
# Every switching port gets a buffer of its own. The long nets, among them
# scan_en and the resets, get buffer trees from the repair of fanout, slew
# and load limits.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
join_regions
detailed_placement

# Timing repair
# With ideal clocks, the late paths at this point are long wires inside the
# multipliers, which sizing and buffering mend cheaply before the tree.
estimate_parasitics -placement
repair_timing -setup
join_regions

# Legal placement
detailed_placement
improve_placement
check_placement -verbose

check_supply
check_constraints
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -format full -digits 3 -fields {fanout cap slew} > $build/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt

save_stage 6_detail_place
write_verilog $build/6_detail_place.v
