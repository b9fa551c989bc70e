# Hand-off views of the routed block, one view a session
source flow/settings.tcl
set view $::env(HANDOFF_VIEW)
set views $::env(HANDOFF_DIR)

# Each mode's constraints are written at the slow corner, on its parasitics.
set corner $view
if {$view in {func shift}} {
    set corner slow
}
if {$view ne "abstract"} {
    foreach lib [set ${corner}_libs] {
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
    exit
}

# Parasitics
# The kit's rules hold a single process corner, so every corner's SPEF
# carries the same wires.
set spef $views/${top}_$corner.spef
if {$view eq $corner} {
    set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
}
read_spef $spef

# Constraints
# The port budgets are placed against the mean clock arrival, which the
# constraints measure as they are read, so they come after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

if {$view in {func shift}} {
    write_sdc -map_hpins -digits 4 $views/${top}_$view.sdc
    exit
}

write_timing_model -library_name ${top}_$view $views/${top}_$view.lib

# Port timing of the block
# The block is timed as the model sees it: with its derates, without clock
# uncertainty, which the top adds itself, and with the stream inputs
# arriving on the clock's edge at its port. Their budgets count from a
# register's clock pin, which would credit them with the clock tree's
# common path.
set_clock_uncertainty 0 [all_clocks]
set stream_inputs [get_ports {rx_* ref_*}]
unset_input_delay -clock clk $stream_inputs
set_input_delay 0 -clock clk $stream_inputs
set period [get_property [get_clocks clk] period]

proc worst_path {args} {
    lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0
}

proc point_arrival {path_end index} {
    get_property [lindex [get_property $path_end points] $index] arrival
}

file mkdir $views/check
set channel [open $views/check/${top}_$view.ports w]
foreach port $stream_inputs {
    set name [get_full_name $port]
    set setup [worst_path -from $port -path_delay max]
    set hold [worst_path -from $port -path_delay min]
    if {$setup eq "" || $hold eq ""} {
        error "no register path from $name"
    }
    set arrival [point_arrival $setup 0]
    puts $channel [list $name setup [expr {$period - $arrival - [get_property $setup slack]}]]
    set arrival [point_arrival $hold 0]
    puts $channel [list $name hold [expr {$arrival - [get_property $hold slack]}]]
}
foreach port [get_ports {out_*}] {
    set name [get_full_name $port]
    set latest [worst_path -to $port -path_delay max]
    set earliest [worst_path -to $port -path_delay min]
    if {$latest eq "" || $earliest eq ""} {
        error "no register path to $name"
    }
    puts $channel [list $name latest [point_arrival $latest end]]
    puts $channel [list $name earliest [point_arrival $earliest end]]
}
close $channel
report_checks -from $stream_inputs -path_delay min_max -format full_clock -digits 3
report_checks -to [get_ports {out_*}] -path_delay min_max -format full_clock -digits 3
