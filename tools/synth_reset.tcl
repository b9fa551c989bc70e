# Synthesis of kirriemuir_ec at 160 MHz, release 2.6 (gatesyn script)
set top kirriemuir_ec
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_64x64_c2_bm_bist

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The slow corner comes first, since the first library sets the units, and
# the SRAM's view last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram.lef

# Scan flops come in after the floorplan, so synthesis maps to plain flops.
# Latch cells are barred so that an inferred latch stops the run.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold}

# Design
# Assertions are left out. Some keep a count in their pass actions, which
# synthesis refuses to build.
read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)

# Registers
# Every register of the RTL keeps its own flop under its own polarity, so
# that sign-off's register-by-register check of the RTL can follow the
# netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their cells' names through flattening, which the floorplan
# needs to find them.
set_keep_hierarchy -all -across

# The clock gates are the RTL's own wrappers. Inferred gating is off: for
# release 2.6's RTL it put gates, with their multiplexers kept, on 57 ring
# registers in sets of five and six, which 2.5's build of the same ring
# RTL left as they were (runs, record 29).
set_clock_gating -off

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
# The high effort of release 2.4 (runs, record 24)
synthesize -effort high -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/$top.v

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_self_check > $out/self_check.txt

# Cells and area by unit
set counts {}
set areas {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit (top)
    regexp {^([^./]+)[./]} $name -> unit
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property $cell area]}]
}
set report [open $out/units.txt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-24s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $report
