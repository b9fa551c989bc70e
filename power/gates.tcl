# Setup slack of every clock gate's enable on the final layout, at the slow
# corner in func, on sign-off's parasitics
source flow/settings.tcl

set build $::env(FLOW_BUILD)
set spef $::env(GATES_SPEF)
set margin 0.2
if {![file readable $spef]} {
    puts "gates: missing parasitics $spef"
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
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Enables
set gates [get_cells -quiet -hierarchical * -filter "ref_name == $clock_gate_master"]
if {[llength $gates] == 0} {
    puts "FAIL gates: no $clock_gate_master in the layout"
    exit 1
}
set results {}
foreach gate $gates {
    set pin [get_pins [get_full_name $gate]/GATE]
    set paths [find_timing_paths -to $pin -path_delay max]
    if {![llength $paths]} {
        puts "FAIL [get_full_name $gate]: its enable is not timed"
        exit 1
    }
    lappend results [list [get_property [lindex $paths 0] slack] [get_full_name $gate] \
        [get_full_name [get_property [lindex $paths 0] startpoint]]]
}
set results [lsort -real -index 0 $results]
foreach result [lrange $results 0 9] {
    lassign $result slack gate start
    puts [format "%8.3f ns  %s from %s" $slack $gate $start]
}
set worst [lindex $results 0 0]
set short 0
foreach result $results {
    if {[lindex $result 0] < $margin} {
        incr short
    }
}
puts [format "%s gates: %d enables, worst setup slack %.3f ns, %d under %.1f ns" \
    [expr {$short ? "FAIL" : "PASS"}] [llength $results] $worst $short $margin]
exit [expr {$short > 0}]
