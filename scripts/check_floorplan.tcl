# Floorplan and scan checks of the placed layout against the flow's settings
source flow/settings.tcl

set failures 0
proc verdict {name ok detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc microns {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Layouts
foreach file [list $::env(FLOOR_DEF) $::env(PLACED_DEF)] {
    if {![file readable $file]} {
        puts "FAIL missing layout $file"
        exit 1
    }
}
read_lef $tech_lef
foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

set floor_db [odb::dbDatabase_create]
odb::read_lef $floor_db $tech_lef
foreach lef $lefs {
    odb::read_lef $floor_db $lef
}
odb::read_def [$floor_db getTech] $::env(FLOOR_DEF)
set floor_block [[$floor_db getChip] getBlock]

# Utilization at the floorplan
set area 0.0
foreach inst [$floor_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns $floor_block [$master getWidth]] * [microns $floor_block [$master getHeight]]}]
}
set core [$floor_block getCoreArea]
set core_area [expr {[microns $floor_block [$core dx]] * [microns $floor_block [$core dy]]}]
set utilization [expr {$area / $core_area}]
verdict utilization [expr {abs($utilization - $core_utilization) <= 0.005}] \
    [format "%.2f%% at the floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# Outline
set core [$block getCoreArea]
set core_x0 [microns $block [$core xMin]]
set core_y0 [microns $block [$core yMin]]
set core_x1 [microns $block [$core xMax]]
set core_y1 [microns $block [$core yMax]]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
verdict "core aspect" [expr {abs($aspect - $core_aspect) <= 0.01}] \
    [format "%.3f (%.2f x %.2f um), target %.2f" $aspect [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_aspect]

set die [$block getDieArea]
set die_width [microns $block [$die dx]]
set die_height [microns $block [$die dy]]
set die_ratio [expr {$die_width / $die_height}]
verdict "die aspect" [expr {abs($die_ratio - $die_aspect) <= 0.01}] \
    [format "%.3f (%.2f x %.2f um), target %.2f" $die_ratio $die_width $die_height $die_aspect]

# SRAMs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [plain_name $inst]
    if {[string match *u_lat_sram_a* $name]} {
        dict set srams lattice_a $inst
    } elseif {[string match *u_lat_sram_b* $name]} {
        dict set srams lattice_b $inst
    } elseif {[regexp {lane\[(\d+)\]} $name -> lane]} {
        dict set srams lane$lane $inst
    }
}
# Lanes are numbered from 0 without a gap, and each has a band of equal
# height from the north edge down.
set lanes [dict size [dict filter $srams key lane*]]
set expected {lattice_a lattice_b}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend expected lane$lane
}
verdict srams [expr {$lanes > 0 && [lsort [dict keys $srams]] eq [lsort $expected]}] \
    "found [lsort [dict keys $srams]]"

set tolerance 4.0
proc near {a b} {
    expr {abs($a - $b) <= $::tolerance}
}
dict for {role inst} $srams {
    set box [$inst getBBox]
    set x0 [microns $block [$box xMin]]
    set y0 [microns $block [$box yMin]]
    set x1 [microns $block [$box xMax]]
    set y1 [microns $block [$box yMax]]
    set orient [$inst getOrient]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    switch -glob $role {
        lattice_a {
            set ok [expr {$orient eq "MX" && [near $x0 $core_x0] && [near $y0 $core_y0]}]
            set want "MX, flush with the west and south edges"
        }
        lattice_b {
            set share [expr {(($y0 + $y1) / 2 - $core_y0) / ($core_y1 - $core_y0)}]
            set ok [expr {$orient eq "R0" && [near $x0 $core_x0] && abs($share - $lattice_b_height) <= 0.05}]
            set want [format "R0, flush with the west edge, centre at %.2f of the height (%.3f)" $lattice_b_height $share]
        }
        lane0 {
            set ok [expr {$orient eq "R0" && [near $x1 $core_x1] && [near $y1 $core_y1]}]
            set want "R0, flush with the east and north edges"
        }
        lane* {
            set lane [string range $role 4 end]
            set bottom [expr {$core_y1 - double($lane + 1) / $lanes * ($core_y1 - $core_y0)}]
            set ok [expr {$orient eq "MX" && [near $x1 $core_x1] && [near $y0 $bottom]}]
            set want [format "MX, flush with the east edge, bottom at %.1f um" $bottom]
        }
    }
    verdict "place $role" [expr {$ok && $fixed}] [format "%s at (%.2f, %.2f), %s" $orient $x0 $y0 $want]

    # Halo: declared, and no cell inside it
    set halo [$inst getHalo]
    set halo_ok [expr {$halo ne "NULL"}]
    if {$halo_ok} {
        foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
            if {[microns $block $side] < $macro_halo} {
                set halo_ok 0
            }
        }
    }
    set reach [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
            continue
        }
        set cell [$other getBBox]
        if {[$cell xMax] > [$box xMin] - $reach && [$cell xMin] < [$box xMax] + $reach
            && [$cell yMax] > [$box yMin] - $reach && [$cell yMin] < [$box yMax] + $reach} {
            incr intruders
        }
    }
    verdict "halo $role" [expr {$halo_ok && $intruders == 0}] \
        [format "%s um keep-out, %d cells inside" $macro_halo $intruders]
}

# SRAMs that share rows leave rows between their halos.
set shared {}
dict for {role inst} $srams {
    dict for {other other_inst} $srams {
        if {$role < $other} {
            set a [$inst getBBox]
            set b [$other_inst getBBox]
            set gap [microns $block [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
            if {[$a yMax] > [$b yMin] && [$b yMax] > [$a yMin] && $gap <= 2 * $macro_halo} {
                lappend shared [format "%s/%s %.2f um" $role $other $gap]
            }
        }
    }
}
verdict "sram rows" [expr {![llength $shared]}] [expr {[llength $shared] ? "too close: $shared" : "SRAMs in shared rows leave rows between their halos"}]

# Pins on their sides
set lattice_y0 [microns $block [[[dict get $srams lattice_a] getBBox] yMax]]
set lattice_y1 [microns $block [[[dict get $srams lattice_b] getBBox] yMin]]
set die_x1 [microns $block [$die xMax]]
set north_x0 [microns $block [[[dict get $srams lattice_b] getBBox] xMax]]
set north_x1 [microns $block [[[dict get $srams lane0] getBBox] xMin]]
set die_y1 [microns $block [$die yMax]]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {[microns $block [$box xMin]] + [microns $block [$box dx]] / 2}]
    set y [expr {[microns $block [$box yMin]] + [microns $block [$box dy]] / 2}]
    set side [lindex [lsort -real -index 1 [list \
        [list west $x] [list east [expr {$die_x1 - $x}]] [list south $y] [list north [expr {$die_y1 - $y}]]]] 0 0]
    switch -glob $name {
        rx_* - ref_* {
            set ok [expr {$side eq "west" && $y > $lattice_y0 && $y < $lattice_y1}]
        }
        out_* {
            set ok [expr {$side eq "east"}]
        }
        ring_* - bist_* {
            set ok [expr {$side eq "north" && $x >= $north_x0 && $x <= $north_x1}]
        }
        clk - rst_n - scan_* - test_mode {
            set ok [expr {$side eq "south"}]
        }
        default {
            set ok 0
        }
    }
    if {!$ok} {
        lappend misplaced "$name ($side)"
    }
    incr counted
}
verdict pins [expr {$counted > 0 && ![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "misplaced: [lrange $misplaced 0 9]" : "$counted pins on their edges"}]

# Signal layers: Metal1 to Metal5, supply pins on TopMetal1, nothing on TopMetal2
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {(!$supply && [$layer getRoutingLevel] > $top_level) || ($supply && [$layer getName] ne "TopMetal1")} {
                lappend high "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend high "[$net getName] on TopMetal2"
                }
            }
        }
    }
}
verdict layers [expr {$max_routing_layer eq "Metal5" && ![llength $high]}] \
    [expr {[llength $high] ? "[lrange [lsort -unique $high] 0 9]" : "signals up to $max_routing_layer, supply pins on TopMetal1"}]

# Scan chains
# Each chain is traced from its scan_in port through the flops' scan data
# pins and outputs to its scan_out port, passing buffers and inverter pairs.
proc cell_kind {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL" || $cell eq ""} {
        return other
    }
    if {[$cell is_buffer]} {
        return buffer
    }
    if {[$cell is_inverter]} {
        return inverter
    }
    return other
}

proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach pin [[$iterm getInst] getITerms] {
                    if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
                        set input $pin
                    }
                }
            }
        }
        if {$input eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

# Scan data pins and scan outputs that a net reaches through buffers and
# inverters, each with the number of inversions on the way
proc reached {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } elseif {$kind ne "other"} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend nets [list [$pin getNet] [expr {$inversions + ($kind eq "inverter")}]]
                    }
                }
            }
        }
    }
    return $found
}

set scan_masters [dict values $scan_flops]
set all_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr all_flops
    }
}
set chain_count [expr {$core_chains + $ring_chains}]
set lengths {}
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
    set want [expr {$index < $core_chains ? "clk" : "ring_clk"}]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set problem {}
    set length 0
    set clocks {}
    set last {}
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        set problem "scan_in\[$index\] drives nothing"
    } else {
        set net [$bterm getNet]
        while {$problem eq {}} {
            set next [reached $net]
            if {[llength $next] != 1} {
                set problem "fans out to [llength $next] scan loads after $length flops"
                break
            }
            lassign [lindex $next 0] kind item inversions
            if {$inversions % 2} {
                set problem "inverts after $length flops"
                break
            }
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$index\]"} {
                    set problem "ends at $item"
                }
                break
            }
            incr length
            if {$length > $all_flops} {
                set problem "loops"
                break
            }
            dict incr clocks [clock_port [[$item findITerm CLK] getNet]]
            set last $item
            set net [[$item findITerm Q] getNet]
            if {$net eq "NULL"} {
                set problem "breaks at [plain_name $item]"
            }
        }
    }
    if {$problem eq {} && [dict keys $clocks] ne [list $want]} {
        set problem "clocks [dict keys $clocks], not $want alone"
    }
    if {$problem eq {} && $last ne {} && [string match *stage1* [plain_name $last]]} {
        set problem "ends on the synchronizer stage [plain_name $last]"
    }
    verdict "scan chain $index" [expr {$problem eq {} && $length > 0}] \
        [expr {$problem eq {} ? "$length flops on $want" : $problem}]
    if {$index < $core_chains} {
        lappend lengths $length
    }
    incr chained $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict "scan balance" [expr {$spread <= 1}] "clk chains of $lengths flops"
verdict "scan coverage" [expr {$chained == $all_flops}] "$chained of $all_flops scan flops in chains"

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
