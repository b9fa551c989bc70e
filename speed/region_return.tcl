# Register-file cells back into the lattice region, in the ECO stage
# The regions go before the tree is built, and the repairs after it may
# then move a cell of the register file towards loads outside the lattice
# region. Synthesis names some gates that the register file shares with the
# top level after it: run 29 had one such inverter, whose loads are
# top-level gates by lane 1, 82 um past the region's east edge. Each such
# cell goes back inside the region, 10 um from its nearest edge, is
# legalized there, and loses the wires of its nets, which the ECO's
# incremental global route and detailed route make again. Done earlier, in
# the tree stage, the move changed the later repairs and left two edges of
# the global route over capacity (record 24).
set floor_text [read [open $build/1_floorplan.def r]]
if {![regexp {REGIONS.*?-\s+lattice\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)} $floor_text -> x0 y0 x1 y1]} {
    puts "Region return: no lattice region in $build/1_floorplan.def"
    exit 1
}
set margin [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set returned {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {u_lattice.u_rf.*} [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
        continue
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max([$box xMin], $x0 + $margin), $x1 - $margin - $width)}]
    set y [expr {min(max([$box yMin], $y0 + $margin), $y1 - $margin - $height)}]
    lappend returned [format "%s from (%.2f, %.2f)" [$inst getName] [microns [$box xMin]] [microns [$box yMin]]]
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "Region return: [llength $returned] register-file cells moved back into the lattice region"
foreach line $returned {
    puts "Region return: $line"
}
if {[llength $returned]} {
    detailed_placement
    check_placement -verbose
}
