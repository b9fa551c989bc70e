# Final database, DEF and netlist, with checks and timing on extracted wires
source flow/common.tcl
set ::clock_tree_built 1
load_stage_corners $::env(FINAL_STAGE)

check_placement -verbose
check_supply
check_constraints
check_antennas
drt::check_drc -output_file $build/reports/final_drc.rpt

# Inner nets named as ports
# Synthesis named the tie net of the RTL's constant scan outputs after
# scan_out[0], and scan stitching moved the port to its own net. A netlist
# written from the DEF would then give the port two drivers, so such a net
# takes the name that the netlist writer would give it.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        set renamed net_[regsub -all {[][]} $name _]
        $net rename $renamed
        puts "Net $name renamed $renamed, apart from its port"
    }
}

# The database and DEF go out before extraction, which drops the router's
# patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# Timing on extracted wires
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}
report_design_area
report_corners
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/final_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $build/reports/final_endpoints.txt
report_checks -path_delay max -group_path_count 5 -format full -digits 3 -fields {fanout cap slew} > $build/reports/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
