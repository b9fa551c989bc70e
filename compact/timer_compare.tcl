# Release 2.4's final layout timed on sign-off's parasitics, with a chosen library set

# Settings
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set libraries [setting TIMER_LIBS kit]
set sram_libraries [setting TIMER_SRAM_LIBS $libraries]
set layout [setting TIMER_LAYOUT build/speed/flow/final.def]
set spef_slow [setting TIMER_SPEF_SLOW build/speed/final_timing/parasitics/slow_1p08V_125C.spef]
set spef_fast [setting TIMER_SPEF_FAST build/speed/final_timing/parasitics/fast_1p32V_m40C.spef]
set mode [setting TIMER_MODE func]
set clocks [setting TIMER_CLOCKS propagated]
set crpr [setting TIMER_CRPR 1]
set derate [setting TIMER_DERATE sdc]
set max_transition [setting TIMER_MAX_TRANSITION 0.75]
set setup_uncertainty [setting TIMER_SETUP_UNCERTAINTY sdc]
set hold_uncertainty [setting TIMER_HOLD_UNCERTAINTY sdc]
set spef_first [setting TIMER_SPEF_FIRST 0]
set out [setting TIMER_OUT build/compact/timer/kit.txt]
set paths [setting TIMER_PATHS {}]
set endpoint_file [setting TIMER_ENDPOINTS none]

if {$mode ni {func shift flow} || $clocks ni {propagated ideal} || $derate ni {sdc none}} {
    error "TIMER_MODE $mode, TIMER_CLOCKS $clocks or TIMER_DERATE $derate is not known"
}

# Libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
foreach choice [list $libraries $sram_libraries] {
    if {$choice ni {kit platform}} {
        error "library set $choice is neither kit nor platform"
    }
}
set cell_dir [expr {$libraries eq "kit" ? "$kit/sg13g2_stdcell/lib" : $platform}]
set cell_dir [setting TIMER_CELL_DIR $cell_dir]
set sram_dir [expr {$sram_libraries eq "kit" ? "$kit/sg13g2_sram/lib" : $platform}]
define_corners slow fast
read_liberty -corner slow $cell_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $cell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/${sram}_fast_1p32V_m55C.lib

# Layout
# The layout tool reads its own database. OpenROAD cannot, so it reads the
# DEF of the same layout with the flow's LEFs.
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef -library $kit/sg13g2_sram/lef/$sram.lef
    read_def $layout
}

# Parasitics
proc read_parasitics {slow fast} {
    foreach corner {slow fast} file [list $slow $fast] {
        if {$file eq "none"} {
            continue
        }
        if {![file exists $file]} {
            error "no parasitics $file"
        }
        read_spef -corner $corner $file
    }
}
if {$spef_first} {
    read_parasitics $spef_slow $spef_fast
}

# Constraints
set ::env(SIGNOFF_MODE) $mode
if {$mode eq "flow"} {
    unset ::env(SIGNOFF_MODE)
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc constraints/kirriemuir_ec_160.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$max_transition ne "none"} {
    set_max_transition $max_transition [current_design]
}

# Factors under test
if {$derate eq "none"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
}
if {$setup_uncertainty ne "sdc"} {
    set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
}
if {$hold_uncertainty ne "sdc"} {
    set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
}
if {$clocks eq "ideal"} {
    unset_propagated_clock [all_clocks]
}
set sta_crpr_enabled $crpr

read_parasitics $spef_slow $spef_fast
report_parasitic_annotation

# Slacks
file mkdir [file dirname $out]
set report [open $out w]
puts $report "worst setup slow [format %.6f [worst_slack -corner slow -max]]"
puts $report "worst hold fast [format %.6f [worst_slack -corner fast -min]]"
foreach {check corner delay} {setup slow max hold fast min} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 20 -sort_by_slack]
    if {[llength $ends] < 20} {
        error "only [llength $ends] $check paths at $corner"
    }
    foreach end [lrange $ends 0 19] {
        puts $report [format "%s %s %.6f %s %s" $check $corner [get_property $end slack] \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    }
}

# Sign-off's worst endpoints, each by its own worst path
if {$endpoint_file ne "none"} {
    set listed [open $endpoint_file]
    foreach line [split [string trim [read $listed]] \n] {
        lassign $line check kind name
        set corner [dict get {setup slow hold fast} $check]
        set delay [dict get {setup max hold min} $check]
        set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
        set end [lindex [find_timing_paths -path_delay $delay -corner $corner -to $object -sort_by_slack] 0]
        if {$end eq ""} {
            error "no $check path to $name"
        }
        puts $report [format "endpoint %s %s %.6f %s" $check $corner [get_property $end slack] $name]
    }
    close $listed
}
close $report

# Paths
# Each named endpoint's path at the slow corner (setup) and the fast one (hold)
set path_report [file rootname $out].paths
file delete $path_report
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap input_pins} \
    -digits 4 >> $path_report
foreach pin $paths {
    report_checks -path_delay max -corner slow -to [get_pins $pin] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 4 >> $path_report
    report_checks -path_delay min -corner fast -to [get_pins $pin] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 4 >> $path_report
}
