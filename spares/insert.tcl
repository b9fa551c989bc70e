# Spare clusters at the planned places, after global placement
source flow/common.tcl
load_stage 4_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# Mixes
# Kind, master and count. Clusters near the ring node add two ring flops.
# The register group beside the ring node holds one 8-bit ring field with
# its capture flops on clk and its decode.
set cluster_mix {
    flop      sg13g2_sdfrbpq_1 2
    nand      sg13g2_nand2_1   2
    nor       sg13g2_nor2_1    2
    and       sg13g2_and2_1    1
    or        sg13g2_or2_1     1
    xor       sg13g2_xor2_1    1
    mux       sg13g2_mux2_1    2
    inv       sg13g2_inv_1     2
    buf       sg13g2_buf_2     2
}
set ring_mix {ring_flop sg13g2_sdfrbpq_1 2}
set group_mix {
    ring_flop sg13g2_sdfrbpq_1 8
    flop      sg13g2_sdfrbpq_1 8
    mux       sg13g2_mux2_1    24
    nand      sg13g2_nand2_1   4
    nor       sg13g2_nor2_1    4
    and       sg13g2_and2_1    2
    inv       sg13g2_inv_1     2
}
set tie_fanout 8

# Plan
set plan {}
set file [open $build/reports/spare_plan.txt]
foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq {}} {
        continue
    }
    lassign $line index x y
    lappend plan [list $index $x $y]
}
close $file
if {![llength $plan]} {
    error "spares: the plan holds no cluster"
}

# Ring flops
# A ring flop is one whose clock pin the ring_clk port reaches through
# buffers and clock gates.
proc clock_sinks {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set sinks {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"
                && [$master getName] ne $::clock_gate_master} {
                lappend sinks $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $sinks
}

proc nearest_cluster {x y} {
    set best {}
    foreach cluster $::plan {
        lassign $cluster index cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $index $distance]
        }
    }
    return [lindex $best 0]
}

# Each ring flop's nearest cluster gets ring flops, and the register group
# sits at the ring flops' centre.
set ring_clusters {}
set sum_x 0.0
set sum_y 0.0
set ring_flops [clock_sinks ring_clk]
foreach inst $ring_flops {
    lassign [$inst getLocation] x y
    dict set ring_clusters [nearest_cluster [microns $x] [microns $y]] 1
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
}
if {![llength $ring_flops]} {
    error "spares: no ring_clk flop found"
}
set group_x [expr {$sum_x / [llength $ring_flops]}]
set group_y [expr {$sum_y / [llength $ring_flops]}]

# Cells and ties
# Low inputs are dealt out in turn over the low ties, at most eight on
# each, and RESET_B of each flop goes to a high tie. Gates and ties are
# dont_touch. Flops stay free, on their clock's net and on scan_en, with
# the scan input on their own output until the stitch.
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets [dict create flop [[$block findBTerm clk] getNet] ring_flop [[$block findBTerm ring_clk] getNet]]

proc tie_nets {tag master pin count} {
    set nets {}
    for {set number 0} {$number < $count} {incr number} {
        set inst [odb::dbInst_create $::block [$::db findMaster $master] "$tag$pin$number"]
        set net [odb::dbNet_create $::block "${tag}${pin}_net$number"]
        [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
        lappend nets [list $inst $net]
    }
    return $nets
}

proc make_cells {tag kinds} {
    set cells {}
    set low_inputs 0
    set high_inputs 0
    foreach {kind master_name count} $kinds {
        set master [$::db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set number 0} {$number < $count} {incr number} {
            set inst [odb::dbInst_create $::block $master "$tag$kind$number"]
            lappend cells [list $kind $inst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set pin [[$iterm getMTerm] getName]
                    if {$kind ni {flop ring_flop}} {
                        incr low_inputs
                    } elseif {$pin eq "D"} {
                        incr low_inputs
                    } elseif {$pin eq "RESET_B"} {
                        incr high_inputs
                    }
                }
            }
        }
    }
    set lows [tie_nets $tag sg13g2_tielo tie_low [expr {($low_inputs + $::tie_fanout - 1) / $::tie_fanout}]]
    set highs [tie_nets $tag sg13g2_tiehi tie_high [expr {($high_inputs + $::tie_fanout - 1) / $::tie_fanout}]]
    set low_loads 0
    set high_loads 0
    foreach cell $cells {
        lassign $cell kind inst
        if {$kind in {flop ring_flop}} {
            [$inst findITerm D] connect [lindex $lows [expr {$low_loads % [llength $lows]}] 1]
            incr low_loads
            [$inst findITerm RESET_B] connect [lindex $highs [expr {$high_loads % [llength $highs]}] 1]
            incr high_loads
            [$inst findITerm SCE] connect $::scan_enable
            set q [odb::dbNet_create $::block "[$inst getName]_q"]
            [$inst findITerm Q] connect $q
            [$inst findITerm SCD] connect $q
            [$inst findITerm CLK] connect [dict get $::clock_nets $kind]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [lindex $lows [expr {$low_loads % [llength $lows]}] 1]
                incr low_loads
            }
        }
        $inst setDoNotTouch 1
    }
    foreach tie [concat $lows $highs] {
        lassign $tie inst net
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        lappend cells [list tie $inst]
    }
    return $cells
}

# Places
# A cluster is packed left to right in rows of a set width, centred on its
# place, the middle row first, then the rows above and below in turn. The
# cells are fixed there, so that legalization moves the design's cells and
# never a spare.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set first_row [lindex [lsort -integer [dict keys $rows]] 0]

proc row_at {y x} {
    if {![dict exists $::rows $y]} {
        return {}
    }
    set best {}
    foreach segment [dict get $::rows $y] {
        lassign $segment x0 x1
        set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance {*}$segment]
        }
    }
    if {[lindex $best 0] > 0} {
        return {}
    }
    return [lrange $best 1 end]
}

# Sites that spares already hold, by row
set taken {}

proc overlap {y left right} {
    if {[dict exists $::taken $y]} {
        foreach span [dict get $::taken $y] {
            lassign $span x0 x1
            if {$left < $x1 && $right > $x0} {
                return $x1
            }
        }
    }
    return {}
}

proc pack {cells cx cy width} {
    set width [dbu $width]
    set centre_y [expr {([dbu $cy] - $::first_row) / $::row_height * $::row_height + $::first_row}]
    set offsets {0}
    for {set step 1} {$step < 20} {incr step} {
        lappend offsets $step [expr {-$step}]
    }
    set row_number 0
    set used 0
    set area 0.0
    foreach cell $cells {
        set inst [lindex $cell 1]
        set cell_width [[$inst getMaster] getWidth]
        if {$used > 0 && $used + $cell_width > $width} {
            incr row_number
            set used 0
        }

        # The next free stretch of a row near the place
        while 1 {
            if {$row_number >= [llength $offsets]} {
                error "spares: no row for [$inst getName]"
            }
            set y [expr {$centre_y + [lindex $offsets $row_number] * $::row_height}]
            set segment [row_at $y [dbu $cx]]
            if {$segment eq {}} {
                incr row_number
                set used 0
                continue
            }
            lassign $segment x0 x1 orient
            set start [expr {max($x0, min($x1 - $width, [dbu $cx] - $width / 2))}]
            set left [expr {$start + $used}]
            set left [expr {$left + (($x0 - $left) % $::site_width)}]
            set blocker [overlap $y $left [expr {$left + $cell_width}]]
            if {$blocker ne {}} {
                set used [expr {$blocker - $start}]
                if {$used + $cell_width > 2 * $width} {
                    incr row_number
                    set used 0
                }
                continue
            }
            if {$left + $cell_width > $x1} {
                incr row_number
                set used 0
                continue
            }
            break
        }
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        dict lappend ::taken $y [list $left [expr {$left + $cell_width}]]
        set used [expr {$left + $cell_width - $start}]
        set area [expr {$area + [microns $cell_width] * [microns [[$inst getMaster] getHeight]]}]

        # Region of the place
        foreach region [$::block getRegions] {
            foreach box [$region getBoundaries] {
                if {[dbu $cx] >= [$box xMin] && [dbu $cx] < [$box xMax]
                    && [dbu $cy] >= [$box yMin] && [dbu $cy] < [$box yMax]} {
                    $region addInst $inst
                }
            }
        }
    }
    return $area
}

# Clusters
set cell_count 0
set spare_area 0.0
foreach cluster $plan {
    lassign $cluster index cx cy
    set kinds $cluster_mix
    if {[dict exists $ring_clusters $index]} {
        set kinds [concat $cluster_mix $ring_mix]
    }
    set cells [make_cells [format "spare_c%03d_" $index] $kinds]
    set spare_area [expr {$spare_area + [pack $cells $cx $cy 26.0]}]
    incr cell_count [llength $cells]
}

# Register group
set cells [make_cells spare_g0_ $group_mix]
set group_area [pack $cells $group_x $group_y 72.0]
set spare_area [expr {$spare_area + $group_area}]
incr cell_count [llength $cells]

puts [format "Spares: %d clusters, %d with ring flops, a register group of %.0f um2 at (%.1f, %.1f), %d cells, %.0f um2" \
    [llength $plan] [dict size $ring_clusters] $group_area $group_x $group_y $cell_count $spare_area]
set report [open $build/reports/spare_clusters.txt w]
puts $report "# cluster ring_flops"
foreach cluster $plan {
    puts $report "[lindex $cluster 0] [expr {[dict exists $ring_clusters [lindex $cluster 0]] ? 2 : 0}]"
}
puts $report [format "# register group at %.2f %.2f" $group_x $group_y]
close $report

check_supply
save_stage 4_spares
