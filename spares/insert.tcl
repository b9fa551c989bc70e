# Spare clusters at the planned places, after global placement
source flow/common.tcl
load_stage 4_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# Cluster mix
# Kind, master and count. Clusters near the ring node add the ring flops.
set mix {
    flop     sg13g2_sdfrbpq_1 2
    nand     sg13g2_nand2_1   2
    nor      sg13g2_nor2_1    2
    and      sg13g2_and2_1    1
    or       sg13g2_or2_1     1
    xor      sg13g2_xor2_1    1
    mux      sg13g2_mux2_1    2
    inv      sg13g2_inv_1     2
    buf      sg13g2_buf_2     1
    gate     sg13g2_slgcp_1   1
}
set ring_mix {ring_flop sg13g2_sdfrbpq_1 2}
set tie_low_count 4
set tie_fanout 8
set spare_prefix spare_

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

# Ring clusters
# A ring flop is one whose clock pin the ring_clk port reaches through
# buffers and clock gates. Each ring flop's nearest cluster gets ring flops.
proc clock_sinks {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set sinks {}
    set nets [list $net]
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

set ring_clusters {}
foreach inst [clock_sinks ring_clk] {
    lassign [$inst getLocation] x y
    dict set ring_clusters [nearest_cluster [microns $x] [microns $y]] 1
}
if {![dict size $ring_clusters]} {
    error "spares: no ring_clk flop found"
}

# Rows by their lower edge, for packing a cluster into three rows
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set first_row [lindex [lsort -integer [dict keys $rows]] 0]

# A free stretch of row at height y that holds x, or the nearest one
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
    return [lrange $best 1 end]
}

proc next_low {} {
    set tie [lindex $::low_ties [expr {$::low_loads % [llength $::low_ties]}]]
    incr ::low_loads
    return [lindex $tie 1]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets [dict create clk [[$block findBTerm clk] getNet] ring_clk [[$block findBTerm ring_clk] getNet]]
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set pack_width [dbu 28.0]
set created 0
set created_area 0.0

foreach cluster $plan {
    lassign $cluster index cx cy
    set tag [format "%sc%03d_" $spare_prefix $index]

    # Cells
    set cells {}
    set kinds $mix
    if {[dict exists $ring_clusters $index]} {
        set kinds [concat $mix $ring_mix]
    }
    foreach {kind master_name count} $kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set number 0} {$number < $count} {incr number} {
            lappend cells [list $kind [odb::dbInst_create $block $master "$tag$kind$number"]]
        }
    }
    set low_ties {}
    for {set number 0} {$number < $tie_low_count} {incr number} {
        set inst [odb::dbInst_create $block $tie_low "${tag}tie_low$number"]
        set net [odb::dbNet_create $block "${tag}low$number"]
        [$inst findITerm L_LO] connect $net
        lappend low_ties [list $inst $net]
    }
    set high_inst [odb::dbInst_create $block $tie_high "${tag}tie_high0"]
    set high_net [odb::dbNet_create $block "${tag}high0"]
    [$high_inst findITerm L_HI] connect $high_net

    # Ties
    # Low inputs are dealt out in turn over the low ties, at most eight on
    # each. RESET_B of each flop goes to the high tie.
    set low_loads 0
    set high_loads 0
    foreach cell $cells {
        lassign $cell kind inst
        if {$kind in {flop ring_flop}} {
            [$inst findITerm D] connect [next_low]
            [$inst findITerm RESET_B] connect $high_net
            incr high_loads
            [$inst findITerm SCE] connect $scan_enable
            set q [odb::dbNet_create $block "[$inst getName]_q"]
            [$inst findITerm Q] connect $q
            [$inst findITerm SCD] connect $q
            [$inst findITerm CLK] connect [dict get $clock_nets [expr {$kind eq "flop" ? "clk" : "ring_clk"}]]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [next_low]
            }
        }
        $inst setDoNotTouch 1
    }
    if {$low_loads > $tie_fanout * $tie_low_count || $high_loads > $tie_fanout} {
        error "spares: cluster $index has $low_loads low and $high_loads high inputs"
    }
    foreach tie $low_ties {
        [lindex $tie 0] setDoNotTouch 1
        [lindex $tie 1] setDoNotTouch 1
    }
    $high_inst setDoNotTouch 1
    $high_net setDoNotTouch 1
    foreach tie $low_ties {
        lappend cells [list tie_low [lindex $tie 0]]
    }
    lappend cells [list tie_high $high_inst]

    # Places
    # Three rows of about 28 um, centred on the cluster's place. The cells
    # land on free site columns, not on free sites: detailed placement
    # legalizes them with the rest.
    set centre_y [expr {([dbu $cy] - $first_row) / $row_height * $row_height + $first_row}]
    set row_offsets {0 1 -1 2 -2 3 -3}
    set row_number 0
    set x [expr {[dbu $cx] - $pack_width / 2}]
    set used 0
    foreach cell $cells {
        set inst [lindex $cell 1]
        set width [[$inst getMaster] getWidth]
        if {$used > 0 && $used + $width > $pack_width} {
            incr row_number
            set used 0
        }
        set segment {}
        while {$segment eq {}} {
            if {$row_number >= [llength $row_offsets]} {
                error "spares: cluster $index finds no row near ([format %.2f $cx], [format %.2f $cy])"
            }
            set y [expr {$centre_y + [lindex $row_offsets $row_number] * $row_height}]
            set segment [row_at $y [dbu $cx]]
            if {$segment eq {}} {
                incr row_number
            }
        }
        lassign $segment x0 x1 orient
        set start [expr {max($x0, min($x1 - $pack_width, [dbu $cx] - $pack_width / 2))}]
        set left [expr {$start + $used}]
        set left [expr {$left - ($left - $x0) % $site_width}]
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        set used [expr {$used + $width}]
        incr created
        set created_area [expr {$created_area + [microns $width] * [microns [[$inst getMaster] getHeight]]}]

        # Region of the cluster's centre
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {[dbu $cx] >= [$box xMin] && [dbu $cx] < [$box xMax]
                    && [dbu $cy] >= [$box yMin] && [dbu $cy] < [$box yMax]} {
                    $region addInst $inst
                }
            }
        }
    }
}

puts [format "Spares: %d clusters, %d of them with ring flops, %d cells, %.0f um2" \
    [llength $plan] [dict size $ring_clusters] $created $created_area]
set report [open $build/reports/spare_clusters.txt w]
puts $report "# cluster ring"
foreach cluster $plan {
    puts $report "[lindex $cluster 0] [expr {[dict exists $ring_clusters [lindex $cluster 0]]}]"
}
close $report

check_supply
save_stage 4_spares
