# Static drop on VDD and VSS at the typical corner, fed at the TopMetal1 pins
source flow/settings.tcl

set stage $::env(IR_STAGE)
set limit_pct [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 3.0}]
set supply 1.2
set source_step 10.0
set build $::env(FLOW_BUILD)

if {![file readable $build/$stage.odb]} {
    puts "ir_report: missing layout $build/$stage.odb"
    exit 1
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_db $build/$stage.odb
read_sdc $sdc_file
source $wire_rc_script
estimate_parasitics -placement
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Activity
# Without the workload's own activity every signal toggles in one clock
# period out of ten, and the SRAMs run at the clock.
set_power_activity -global -activity 0.1
report_power > $build/reports/ir_power.txt
puts [exec cat $build/reports/ir_power.txt]

# Sources
# A point every 10 um along each supply pin on its highest layer, as the
# chip's TopMetal2 straps would feed it.
set failures 0
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        puts "ir_report: no pin $net_name"
        exit 1
    }
    set sources [open $build/reports/ir_sources_$net_name.txt w]
    set points 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
            set size [expr {min([$box getDX], [$box getDY]) / double($scale)}]
            for {set y [expr {[$box yMin] / double($scale) + $size}]} {$y < [$box yMax] / double($scale)} \
                {set y [expr {$y + $source_step}]} {
                puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size [expr {$net_name eq "VDD" ? $supply : 0.0}]]
                incr points
            }
        }
    }
    close $sources
    if {!$points} {
        puts "ir_report: $net_name has no TopMetal1 pin"
        exit 1
    }
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    with_output_to_variable result {
        analyze_power_grid -net $net_name -vsrc $build/reports/ir_sources_$net_name.txt \
            -voltage_file $build/reports/ir_$net_name.csv
    }
    puts $result
    if {![regexp {Worstcase IR drop\s*:\s*([-0-9.eE+]+)} $result -> drop]} {
        puts "ir_report: no worst drop for $net_name"
        exit 1
    }
    set drop_pct [expr {100.0 * $drop / $supply}]
    set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
    puts [format "%s %s worst drop %.1f mV (%.2f%% of %.2f V, limit %.1f%%) from %d source points" \
        $verdict $net_name [expr {1000 * $drop}] $drop_pct $supply $limit_pct $points]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}
exit [expr {$failures ? 1 : 0}]
