# Floorplan of the three-lane derivative: outline, SRAMs with halos, regions, pins, rows and tracks
source flow/common.tcl

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints
set block [ord::get_db_block]

# Synthesis buffers
# Repair after placement buffers by real distances, so the buffers that
# synthesis left on long nets go now and are not counted in the outline.
remove_buffers

# Outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
puts [format "Outline: cells %.0f um2 + SRAMs %.0f um2 = %.0f um2, at %.0f%% a core of %.0f um2" \
    $cell_area $macro_area [expr {$cell_area + $macro_area}] [expr {100 * $core_utilization}] $core_area]
set height [expr {sqrt($core_area / $core_aspect)}]
set derived_width [expr {ceil($height * $core_aspect / $site_width) * $site_width}]
set derived_height [expr {ceil($height / $row_height) * $row_height}]
puts [format "Outline: height sqrt(%.0f / %.2f) = %.1f um, width %.2f x height; on the site grid %.2f x %.2f um" \
    $core_area $core_aspect $height $core_aspect $derived_width $derived_height]
if {$core_width eq {}} {
    set core_width $derived_width
    set core_height $derived_height
} else {
    puts [format "Outline: fixed at %.2f x %.2f um" $core_width $core_height]
}
set core_x0 $core_margin_west
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "Outline: utilization %.1f%%, aspect %.3f" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin_east}] [expr {$core_y1 + $core_margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks
# The cells' pins lie on a grid of 0.48 um across and 0.42 um along the rows,
# which the kit's own layer pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# SRAMs
# Lattice SRAMs are flush with the west edge, A on the south edge with its
# pins up and B high in the core with its pins down. Lane SRAMs are flush
# with the east edge. The top lane's SRAM sits at the top of its band, pins
# down, and each lower lane's at the bottom of its band, pins up, so that no
# SRAM lies between a lane and the combine stage above it.
set srams [find_srams]
set sram_width [microns [[[dict get $srams lattice_a] getMaster] getWidth]]
set sram_height [microns [[[dict get $srams lattice_a] getMaster] getHeight]]

proc on_rows {y} {
    expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}
}

# Each lane has a band of equal height, from the north edge down, and its
# SRAM sits at the top of the band.
set lanes [dict size [dict filter $srams key lane*]]
proc band_top {lane} {
    expr {$::core_y0 + (1.0 - double($lane) / $::lanes) * $::core_height}
}

set sram_places [dict create \
    lattice_a [list $core_x0 $core_y0 MX] \
    lattice_b [list $core_x0 [on_rows [expr {$core_y0 + $lattice_b_height * $core_height - $sram_height / 2}]] R0]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == 0} {
        set place [list [expr {[band_top 0] - $sram_height}] R0]
    } else {
        set place [list [on_rows [band_top [expr {$lane + 1}]]] MX]
    }
    dict set sram_places lane$lane [list [expr {$core_x1 - $sram_width}] {*}$place]
}
puts "SRAMs: $lanes lanes"

# The cancelled stream leaves from the middle lane's band, whose SRAM lies
# at the band's foot with its pins up.
set out_lane [expr {($lanes - 1) / 2}]

foreach role [lsort [dict keys $srams]] {
    set inst [dict get $srams $role]
    lassign [dict get $sram_places $role] x y orient
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "SRAM %-9s %-40s at (%.2f, %.2f) %s" $role [plain_name $inst] \
        [microns [$box xMin]] [microns [$box yMin]] $orient]
}

# Halos
foreach inst [dict values $srams] {
    set halo [dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channel mouths
# Wires that pass an SRAM crowd round its inner end. A soft blockage beside
# the halo there keeps the placer's cells out and leaves the room to the
# router, while repair buffers may still go in later.
foreach inst [dict values $srams] {
    set box [$inst getBBox]
    set y0 [expr {max($core_y0, [microns [$box yMin]] - $macro_halo)}]
    set y1 [expr {min($core_y1, [microns [$box yMax]] + $macro_halo)}]
    set west [expr {[microns [$box xMin]] - $macro_halo}]
    set east [expr {[microns [$box xMax]] + $macro_halo}]
    if {$west > $core_x0} {
        create_blockage -soft -region [list [expr {max($core_x0, $west - $channel_keepout)}] $y0 $west $y1]
    }
    if {$east < $core_x1} {
        create_blockage -soft -region [list $east $y0 [expr {min($core_x1, $east + $channel_keepout)}] $y1]
    }
}

# SRAM legality
# Every SRAM must lie inside the core, on the manufacturing grid and apart
# from the others. Two that share rows leave rows between their halos.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core_box [$block getCoreArea]
foreach role [dict keys $srams] {
    set box [[dict get $srams $role] getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
        || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "SRAM $role lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "SRAM $role is off the manufacturing grid"
    }
    foreach other [dict keys $srams] {
        if {$other eq $role} {
            continue
        }
        set other_box [[dict get $srams $other] getBBox]
        set apart_x [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin]}]
        set apart_y [expr {[$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
        if {!$apart_x && !$apart_y} {
            error "SRAMs $role and $other overlap"
        }
        set gap [microns [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]]
        if {!$apart_y && $gap <= 2 * $macro_halo} {
            error [format "SRAMs %s and %s share rows %.2f um apart" $role $other $gap]
        }
    }
}

# Regions
# The lattice region lies between the lattice SRAMs, from the west edge to a
# boundary that is set by area. The input stage shares it, next to the
# stream pins. Each lane below the top one is held to its band, east of the
# boundary and on the pin side of its own SRAM, because a lane on the far
# side reaches the pins only round the SRAM's ends. The combine stage joins
# the middle lane, beside the cancelled stream's pins, so that lanes 0 and 2
# reach it from either side. The top lane shares the rest of the core (its
# band and the north-west) with the ring and the BIST pipeline.
# Areas are kept twice: as synthesized, which the utilization limit is
# read against, and with each flop counted as its scan twin, which replaces
# it in the next stage and sets the boundary.
# The BIST pipeline's last stage for each SRAM joins that SRAM's region, so
# that it sits on the SRAM's pin side. BIST selects 4 and 5 are lattice A
# and B, and the lower selects are the lanes.
proc region_of {inst} {
    if {[regexp {^u_bist\.g_sram\[(\d+)\]} [plain_name $inst] -> select]} {
        if {$select >= 4} {
            return lattice
        }
        set lane $select
    } elseif {[unit_of $inst] in $::lattice_units} {
        return lattice
    } elseif {[unit_of $inst] eq "u_combine"} {
        set lane $::out_lane
    } else {
        set lane [lane_of $inst]
    }
    if {$lane ne {} && $lane > 0} {
        return lane$lane
    }
    return {}
}

set lattice_area {0.0 0.0}
set lane_areas {}
set rest_area {0.0 0.0}
proc add_area {sum netlist scan} {
    list [expr {[lindex $sum 0] + $netlist}] [expr {[lindex $sum 1] + $scan}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set netlist [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set scan $netlist
    if {[dict exists $scan_flops [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_flops [$master getName]]]
        set scan [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set region [region_of $inst]
    if {$region eq "lattice"} {
        set lattice_area [add_area $lattice_area $netlist $scan]
    } elseif {$region ne {}} {
        set lane [string range $region 4 end]
        if {![dict exists $lane_areas $lane]} {
            dict set lane_areas $lane {0.0 0.0}
        }
        dict set lane_areas $lane [add_area [dict get $lane_areas $lane] $netlist $scan]
    } else {
        set rest_area [add_area $rest_area $netlist $scan]
    }
}

# Site area of the rows inside a box, in square microns
proc row_area {x0 y0 x1 y1} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dx [expr {min([microns [$box xMax]], $x1) - max([microns [$box xMin]], $x0)}]
        set dy [expr {min([microns [$box yMax]], $y1) - max([microns [$box yMin]], $y0)}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + $dx * $dy}]
        }
    }
    return $area
}

set all_rows [row_area $core_x0 $core_y0 $core_x1 $core_y1]
set lattice_y0 [microns [[[dict get $srams lattice_a] getBBox] yMax]]
set lattice_y1 [microns [[[dict get $srams lattice_b] getBBox] yMin]]
proc region_boxes {boundary} {
    set boxes [dict create lattice [list $::core_x0 $::lattice_y0 $boundary $::lattice_y1]]
    dict for {lane area} $::lane_areas {
        dict set boxes lane$lane [list $boundary [band_top [expr {$lane + 1}]] $::core_x1 [band_top $lane]]
    }
    return $boxes
}

# Cell areas and row area of each region, and of the rest of the core
proc region_loads {boxes} {
    set loads [dict create lattice [list {*}$::lattice_area [row_area {*}[dict get $boxes lattice]]]]
    dict for {lane area} $::lane_areas {
        dict set loads lane$lane [list {*}$area [row_area {*}[dict get $boxes lane$lane]]]
    }
    set rows $::all_rows
    foreach load [dict values $loads] {
        set rows [expr {$rows - [lindex $load 2]}]
    }
    dict set loads rest [list {*}$::rest_area $rows]
    return $loads
}
proc fullest {loads column} {
    tcl::mathfunc::max {*}[lmap load [dict values $loads] {expr {[lindex $load $column] / [lindex $load 2]}}]
}

# The boundary stays west of the halo of any lane SRAM beside the lattice
# region. A lattice that reaches past the SRAM's west end sends its
# north-south wires through the channel at that end, where the global route
# overflowed.
set boundary_limit [expr {$core_x1 - $core_width / 4}]
foreach role [dict keys $srams] {
    set box [[dict get $srams $role] getBBox]
    if {[string match lane* $role] && [microns [$box yMin]] < $lattice_y1 && [microns [$box yMax]] > $lattice_y0} {
        set boundary_limit [expr {min($boundary_limit, [microns [$box xMin]] - $macro_halo)}]
    }
}

set best {}
for {set boundary [expr {$core_x0 + $core_width / 4}]} {$boundary <= $boundary_limit} \
    {set boundary [expr {$boundary + 8 * $site_width}]} {
    set fill [fullest [region_loads [region_boxes $boundary]] 1]
    if {$best eq {} || $fill < [lindex $best 1]} {
        set best [list $boundary $fill]
    }
}
set boundary [lindex $best 0]
set boxes [region_boxes $boundary]
set loads [region_loads $boxes]
puts [format "Regions: boundary at x = %.2f um" $boundary]
set lines [list [format "%-8s %10s %10s %10s %10s %12s %12s %12s %6s %6s" \
    region x0 y0 x1 y1 cells_um2 scan_um2 rows_um2 util scan]]
dict for {region load} $loads {
    lassign $load netlist scan rows
    set box {- - - -}
    if {[dict exists $boxes $region]} {
        set box [lmap value [dict get $boxes $region] {format %.2f $value}]
    }
    lappend lines [format "%-8s %10s %10s %10s %10s %12.0f %12.0f %12.0f %5.1f%% %5.1f%%" \
        $region {*}$box $netlist $scan $rows [expr {100 * $netlist / $rows}] [expr {100 * $scan / $rows}]]
}
set report [open $build/reports/regions.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
dict for {region load} $loads {
    lassign $load netlist scan rows
    if {$netlist / $rows > $region_utilization_limit} {
        error [format "region %s starts at %.1f%%, over %.0f%%" $region [expr {100 * $netlist / $rows}] [expr {100 * $region_utilization_limit}]]
    }
}

# Members must stay in their region, and other cells may join them there.
dict for {name box} $boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [region_of $inst] ne {}} {
        [$block findRegion [region_of $inst]] addInst $inst
    }
}

# Pins
# Streams enter on the west edge between the lattice SRAMs and leave on the
# east edge in the middle lane's band, above its SRAM, where the combine
# stage sits.
# Ring and BIST ports use the north edge between lattice B and lane 0's
# SRAM. Placed over lattice B, the BIST bus turned round B's north-east
# corner on its way south and overflowed there. Clocks, resets and test
# ports use the south edge east of lattice A, up to the next SRAM on that
# edge, which leaves the clock's root near the middle of the core.
proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
set out_y0 [expr {[microns [[[dict get $srams lane$out_lane] getBBox] yMax]] + $macro_halo}]
set out_y1 [band_top $out_lane]
set lattice_a_box [[dict get $srams lattice_a] getBBox]
set south_x1 $core_x1
foreach inst [dict values $srams] {
    set box [$inst getBBox]
    if {[$box yMin] == [$core_box yMin] && [$box xMin] > [$lattice_a_box xMax]} {
        set south_x1 [expr {min($south_x1, [microns [$box xMin]] - $macro_halo)}]
    }
}
set_io_pin_constraint -pin_names [ports_like {rx_* ref_*}] \
    -region left:[expr {$lattice_y0 + $macro_halo}]-[expr {$lattice_y1 - $macro_halo}]
set_io_pin_constraint -pin_names [ports_like {out_*}] -region right:$out_y0-$out_y1
set north_x0 [microns [[[dict get $srams lattice_b] getBBox] xMax]]
set north_x1 [microns [[[dict get $srams lane0] getBBox] xMin]]
set_io_pin_constraint -pin_names [ports_like {ring_* bist_*}] -region top:$north_x0-$north_x1
set_io_pin_constraint -pin_names [ports_like {clk rst_n scan_* test_mode}] \
    -region bottom:[expr {[microns [$lattice_a_box xMax]] + $macro_halo}]-$south_x1
place_pins -hor_layers $hor_pin_layer -ver_layers $ver_pin_layer

report_design_area
save_stage 1_floorplan
