# Chain of delay cells in front of one register file flop's clock pin
source flow/settings.tcl

set layout $::env(FAULT_LAYOUT)
set chain_length 4
read_db $layout
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Sink
set sink NULL
foreach inst [$block getInsts] {
    if {[string match u_lattice.u_rf.* [$inst getName]] && [[$inst getMaster] getName] in $scan_flops} {
        set sink $inst
        break
    }
}
if {$sink eq "NULL"} {
    puts "clock_delay_chain: no register file flop in $layout"
    exit 1
}
set clock_pin [$sink findITerm CLK]
set net [$clock_pin getNet]
set from [$net getName]
$clock_pin disconnect

# Chain
# The cells share the flop's origin. Nothing here is legal or routed, and
# the clock report reads only the placement.
lassign [$sink getLocation] x y
for {set index 0} {$index < $chain_length} {incr index} {
    set cell [odb::dbInst_create $block $delay_master fault_clock_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block fault_clock_delay_$index]
    [$cell findITerm X] connect $net
}
$clock_pin connect $net
write_db $layout
puts "clock_delay_chain: $chain_length delay cells between $from and [$sink getName]/CLK"
