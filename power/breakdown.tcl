# Power of every instance of a layout at the typical corner, on given pin activities

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "breakdown: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

set def_file [require POWER_DEF]
set spef_file [require POWER_SPEF]
set activity_file [require POWER_ACTIVITY]
set out [require POWER_OUT]
set kit [require PDK_ROOT]/ihp-sg13g2/libs.ref
set platform [require FLOW_HOME]/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist

# Design
# The kit's own tech LEF, because the DEF's layers do not read against the
# platform's copy.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/${sram_master}_typ_1p20V_25C.lib
read_def $def_file

# The clocks of the release's own constraints set the clock pins'
# activity, whatever the annotation gives them.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source [require POWER_SDC]
read_spef $spef_file

# Pin activities
set stream [open $activity_file r]
set annotated 0
set missing {}
while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name density duty
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        lappend missing $name
        continue
    }
    sta::set_power_pin_activity $pin $density $duty
    incr annotated
}
close $stream
if {[llength $missing]} {
    puts "breakdown: FAIL [llength $missing] pins of the activity file are not in the design, first [lindex $missing 0]"
    exit 1
}
puts "breakdown: annotated $annotated pins"

set scene [sta::cmd_scene]

# Every instance
# The timer reports no power by pin, so its power trace is kept while it
# prices the instances. The breakdown reads the flops' clock pins and the
# SRAMs' clock pins from it.
sta::set_debug power 2
sta::redirect_file_begin $out/power_trace.txt
set stream [open $out/instances_raw.tsv w]
puts $stream "instance\tcell\tinternal\tswitching\tleakage"
set count 0
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $stream "[get_full_name $inst]\t$cell\t$internal\t$switching\t$leakage"
    incr count
}
close $stream
sta::redirect_file_end
sta::set_debug power 0
puts "breakdown: $count instances"

# Design groups as the timer counts them
set stream [open $out/design.tsv w]
puts $stream "group\tinternal\tswitching\tleakage\ttotal"
set result [sta::design_power $scene]
foreach {group first} {total 0 sequential 4 combinational 8 clock 12 macro 16 pad 20} {
    puts $stream [join [concat $group [lrange $result $first [expr {$first + 3}]]] "\t"]
}
close $stream
