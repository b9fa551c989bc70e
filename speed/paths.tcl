# Worst max paths to a list of endpoints, timed as sign-off times func at the slow corner

foreach name {OUT ENDPOINTS PATHS} {
    if {![info exists ::env($name)]} {
        puts "paths: $name is not set"
        exit 1
    }
}
set corner slow_1p08V_125C
set odb $::env(OUT)/layout/final.odb
set spef $::env(OUT)/parasitics/$corner.spef
foreach file [list $odb $spef $::env(ENDPOINTS)] {
    if {![file readable $file]} {
        puts "paths: cannot read $file"
        exit 1
    }
}

# Liberty
# Sign-off keeps its own copy of a library it had to correct under the out
# folder's liberty/, at the original's full path, so that copy is read instead.
set platform_lib [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/lib
foreach lib [list $platform_lib/sg13g2_stdcell_$corner.lib $platform_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$corner.lib] {
    if {[file exists $::env(OUT)/liberty$lib]} {
        set lib $::env(OUT)/liberty$lib
    }
    read_liberty $lib
}

# Layout and parasitics
read_db $odb
read_spef $spef

# Constraints
set ::clock_tree_built 1
foreach {name value} {SIGNOFF_MODE func SIGNOFF_CORNER slow_1p08V_125C SIGNOFF_ROLE slow} {
    set ::$name $value
    set ::env($name) $value
}
source constraints/kirriemuir_ec_160.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's port budgets ask for clock arrivals while it is read, and from then
# on the timer keeps each net's reduced parasitics, which later loads do not
# reach. Sign-off reads the SPEF again here, so we do too.
read_spef $spef

# Paths
# Capacitance is shown in fF as in sign-off's reports. The units change only
# after the SDC, whose set_load is in the library's pF.
set_cmd_units -time ns -capacitance fF
set endpoints [open $::env(ENDPOINTS)]
set paths [open $::env(PATHS) w]
set failed 0
while {[gets $endpoints line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line \t] class endpoint
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} {
        set pin [get_ports -quiet $endpoint]
    }
    if {[llength $pin] != 1} {
        puts "paths: no pin or port $endpoint"
        incr failed
        continue
    }
    if {![llength [find_timing_paths -path_delay max -to $pin]]} {
        puts "paths: no max path to $endpoint"
        incr failed
        continue
    }
    with_output_to_variable report [list report_checks -path_delay max -to $pin -format full_clock_expanded \
        -fields {input_pins slew cap} -digits 4]
    puts $paths "path\t$class\t$endpoint"
    puts $paths $report
}
close $endpoints
close $paths

if {$failed} {
    puts "paths: $failed of the endpoints have no path"
    exit 1
}
