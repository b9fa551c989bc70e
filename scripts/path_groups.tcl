# Worst setup paths between units of the final layout, on sign-off's parasitics
source flow/settings.tcl

set build $::env(FLOW_BUILD)
set spef $::env(PATHS_SPEF)
if {![file readable $spef]} {
    puts "path_groups: missing parasitics $spef"
    exit 1
}

read_lef $tech_lef
foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $build/final.def
read_sdc $sdc_file
source $wire_rc_script
read_spef $spef

# Derate as sign-off's limits give it (5% early and late)
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Unit pairs
set failures 0
foreach {label from to} {
    lane1_to_lane2 {u_lane[1].*} {u_lane[2].*}
    lanes_to_combine {u_lane[*].*} {u_combine.*}
    bist_to_lane2 {u_bist.*} {u_lane[2].*}
    lane2_to_bist {u_lane[2].*} {u_bist.*}
} {
    set start [get_cells -quiet $from]
    set end [get_cells -quiet $to]
    if {![llength $start] || ![llength $end]} {
        puts "FAIL $label: no cells match $from or $to"
        incr failures
        continue
    }
    set paths [find_timing_paths -from $start -to $end -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts "FAIL $label: no timed path"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "%s %-17s worst slack %.3f ns to %s" [expr {$slack >= 0 ? "PASS" : "FAIL"}] $label $slack \
        [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
        incr failures
    }
}
exit [expr {$failures > 0}]
