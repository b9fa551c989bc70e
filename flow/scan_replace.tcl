# Scan flops in place of plain flops, and test enables on every clock gate
source flow/common.tcl
load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops
# Each flop is rebuilt under its own name with the scan master, since the
# masters' pins differ. Until the chains are stitched after placement, each
# scan input reads its own flop's output, so that no pin floats.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_flops $plain]} {
        continue
    }
    set scan [$db findMaster [dict get $scan_flops $plain]]
    set name [$inst getName]
    set region [$inst getRegion]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    if {$region ne "NULL"} {
        $region addInst $inst
    }
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_q"]
        [$inst findITerm Q] connect $output
    }
    [$inst findITerm SCD] connect $output
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops replaced"

# Clock gates
# Synthesis ties the test enable of the gates it infers low. Every gate must
# pass the clock while scan_en is high, or the flops behind it can't shift.
set retied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] eq $scan_enable} {
        continue
    }
    set tie [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr retied
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
}
puts "Scan: $retied clock gates given scan_en"

# Flops left unswapped have no scan twin and would break a chain.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master getName] ni [dict values $scan_flops]
        && [$master getName] ne $clock_gate_master && ![$master isBlock]} {
        error "[plain_name $inst] ([$master getName]) has no scan flop"
    }
}

save_stage 2_scan_replace
