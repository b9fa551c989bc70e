# Hand-off views of the routed block, one view or corner a session
source flow/settings.tcl
set view $::env(HANDOFF_VIEW)
set views $::env(HANDOFF_DIR)

if {$view ne "abstract"} {
    foreach lib [set ${view}_libs] {
        read_liberty $lib
    }
}
read_db $::env(HANDOFF_LAYOUT)

# Nets named like a port
# The tie net of an unused scan output keeps the port's name, which the
# netlist writer changes and the SPEF writer keeps. It is renamed here so
# that the netlist and the SPEF name it alike.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename net_[regsub -all {\W} [$bterm getName] _]
    }
}

if {$view eq "abstract"} {
    # Every layer that the block uses is blocked over the whole die, so the
    # top can route across it only on TopMetal2.
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog -remove_cells $fill_cells $views/$top.v
} else {
    # Parasitics
    # The kit's rules hold a single process corner, so every corner's SPEF
    # carries the same wires.
    set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $views/${top}_$view.spef
    read_spef $views/${top}_$view.spef

    # Constraints
    # The port budgets are placed against the mean clock arrival, which the
    # constraints measure as they are read, so they come after the
    # parasitics.
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    if {[info exists ::env(HANDOFF_CONSTRAINTS)]} {
        write_sdc -map_hpins -digits 4 $::env(HANDOFF_CONSTRAINTS)
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3

    write_timing_model -library_name ${top}_$view $views/${top}_$view.lib
}
