# Insertion delay and skew of each clock over all its sinks, at one corner
source flow/settings.tcl

set corner $::env(CLOCK_CORNER)
set layout $::env(CLOCK_LAYOUT)
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 2.7}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 0.6}]
set limited_clocks {clk}

switch $corner {
    slow { set libs $slow_libs }
    typical { set libs $typical_libs }
    fast { set libs $fast_libs }
    default {
        puts "clock_report: unknown corner $corner"
        exit 1
    }
}
if {![file readable $layout]} {
    puts "clock_report: missing layout $layout"
    exit 1
}
foreach lib $libs {
    read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc_file
source $wire_rc_script
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# Sinks
# Every register clock pin counts, and so do both clock pins of each SRAM
# (A_CLK and A_BIST_CLK). The arrival is the late one of the rising edge,
# derates included.
set sinks {}
foreach inst [get_cells *] {
    set sram [expr {[get_property $inst ref_name] eq $sram_master}]
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {![get_property $pin is_register_clock] && !($sram && [get_property $pin is_clock])} {
            continue
        }
        foreach clock [get_property $pin clocks] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} {
                continue
            }
            dict lappend sinks [get_property $clock name] [list $arrival [get_full_name $pin]]
        }
    }
}

set failures 0
foreach clock [lsort [dict keys $sinks]] {
    set arrivals [lsort -real -index 0 [dict get $sinks $clock]]
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    set skew [expr {$latest - $earliest}]
    set srams [llength [lsearch -all -glob [lmap item $arrivals {lindex $item 1}] */A_*CLK]]
    puts [format "%-8s %-8s %6d sinks (%d SRAM clock pins)  insertion %.3f ns  skew %.3f ns" \
        $corner $clock [llength $arrivals] $srams $latest $skew]
    puts [format "    earliest %.3f ns at %s" $earliest $first]
    puts [format "    latest   %.3f ns at %s" $latest $last]
    foreach item $arrivals {
        lassign $item arrival pin
        if {[string match */A_*CLK $pin]} {
            puts [format "    SRAM     %.3f ns at %s" $arrival $pin]
        }
    }
    if {$clock in $limited_clocks} {
        if {$latest > $max_insertion} {
            puts [format "FAIL %s %s insertion %.3f ns over %.3f ns" $corner $clock $latest $max_insertion]
            incr failures
        }
        if {$skew > $max_skew} {
            puts [format "FAIL %s %s skew %.3f ns over %.3f ns" $corner $clock $skew $max_skew]
            incr failures
        }
    }
}
foreach clock $limited_clocks {
    if {![dict exists $sinks $clock]} {
        puts "FAIL $corner $clock reaches no sink"
        incr failures
    }
}
if {$failures} {
    exit 1
}
puts "PASS $corner: insertion within $max_insertion ns and skew within $max_skew ns"
