# FREEZE ECO: procedures shared by its stages
source flow/common.tcl

# Pins of every signal net, by instance, pin and place
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            lappend list [$inst getName]/[[$iterm getMTerm] getName]@$x,$y
        }
        foreach bterm [$net getBTerms] {
            lappend list [$bterm getName]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# The 1.0 layout's cells and nets, written by the import stage before it
# changes anything
proc read_start {} {
    set ::start_masters {}
    set ::start_places {}
    set ::start_fill {}
    set file [open $::build/reports/start_cells.txt]
    while {[gets $file line] >= 0} {
        lassign $line name master x y orient
        dict set ::start_masters $name $master
        dict set ::start_places $name [list $x $y $orient]
        if {[string match sg13g2_fill_* $master]} {
            lappend ::start_fill $line
        }
    }
    close $file
    set ::start_pins {}
    set file [open $::build/reports/start_pins.txt]
    while {[gets $file line] >= 0} {
        dict set ::start_pins [lindex $line 0] [lrange $line 1 end]
    }
    close $file
}

proc unchanged {inst} {
    set name [$inst getName]
    expr {[dict exists $::start_masters $name] && [dict get $::start_masters $name] eq [[$inst getMaster] getName]}
}

# Legal places for new and resized cells, with every other cell locked
proc legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net whose pins differ from a reference (the start, by
# default) go, so that the router draws them again. Returns their names.
proc clear_changed_wires {{reference {}}} {
    if {$reference eq {}} {
        set reference $::start_pins
    }
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $reference $name] || [dict get $reference $name] ne $pins} {
            set wire [[[ord::get_db_block] findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend changed $name
        }
    }
    return $changed
}

# Fill
# The 1.0 fill cells keep their names and places wherever no new or
# resized cell has come, and the gaps left over get fill of their own.
proc refill {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED LOCKED} || [unchanged $inst]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set kept 0
    foreach entry $::start_fill {
        lassign $entry name master x y orient
        set master [$db findMaster $master]
        set right [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr kept
        }
    }
    puts "Fill: $kept of [llength $::start_fill] fill cells of 1.0 kept"
    filler_placement -prefix FREEZE_FILL_ $::fill_cells
}

# 1.0 cells that are no longer where they were, fill aside
proc report_moved {file} {
    set report [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_places $name] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[dict get $::start_places $name] ne [list $x $y [$inst getOrient]]} {
            puts $report "[plain_name $inst] [dict get $::start_masters $name] [[$inst getMaster] getName]"
        }
    }
    close $report
}
