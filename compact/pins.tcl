# Pins of release 2.4 on the compact outline, in 2.4's order on the same sides
# Floorplan trials may leave the pins where the placer put them, in the
# same windows, before the list for their outline is written.
if {[info exists ::env(COMPACT_TRIAL_PINS)] && $::env(COMPACT_TRIAL_PINS) eq "placer"} {
    puts "Pins: left where the placer put them, for a floorplan trial"
    return
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set count 0
set pin_file [open compact/pins.txt]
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
puts "Pins: $count placed as in release 2.4, moved to the compact outline"
