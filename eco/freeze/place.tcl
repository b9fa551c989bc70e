# FREEZE ECO: legal places for the new cells, every 1.0 cell where it was
source eco/freeze/common.tcl
load_stage 11_import
set block [ord::get_db_block]
read_start

remove_fillers

# Start positions
# A new cell starts at the mean position of the placed cells that share a
# net with it. Nets of more than 16 pins (clock, reset, scan enable) say
# little about where a cell belongs and are left out. Cones are placed from
# their placed ends inwards, a round at a time.
set fresh {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend fresh $inst
    }
}
set new_cells {}
foreach inst $fresh {
    dict set new_cells $inst 1
}
puts "Placement: [llength $fresh] new cells"

for {set round 0} {$round < 20 && [llength $fresh]} {incr round} {
    set located {}
    foreach inst $fresh {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            dict set located $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
    if {![dict size $located]} {
        break
    }
    dict for {inst location} $located {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    set fresh [lmap inst $fresh { expr {[dict exists $located $inst] ? [continue] : $inst} }]
}
if {[llength $fresh]} {
    error "[llength $fresh] new cells have no placed neighbour"
}

# Legalize
# The 1.0 cells are locked, so that only the new cells move.
legalize
refill
check_placement -verbose

# Places of the new cells
set report [open $build/reports/eco_placed.txt w]
foreach inst [dict keys $new_cells] {
    lassign [$inst getLocation] x y
    puts $report [format "%-60s %-18s %10.2f %10.2f" [plain_name $inst] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $report

check_supply
save_stage 12_place
