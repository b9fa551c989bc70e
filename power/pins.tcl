# Pins of release 2.2, so that 2.3 keeps its pin shapes and order
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set count 0
set pin_file [open power/pins.txt]
while {[gets $pin_file line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: no port $name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    incr count
}
close $pin_file
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$count != $signal_ports} {
    error "pins: $count pins placed, the design has $signal_ports signal ports"
}
puts "Pins: $count placed as in release 2.2"
