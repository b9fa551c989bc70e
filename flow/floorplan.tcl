# Floorplan: outline, SRAMs with halos, regions, pins, rows and tracks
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
if {$core_width eq {}} {
    set height [expr {sqrt($core_area / $core_aspect)}]
    set core_width [expr {ceil($height * $core_aspect / $site_width) * $site_width}]
    set core_height [expr {ceil($height / $row_height) * $row_height}]
    puts [format "Outline: height sqrt(%.0f / %.2f) = %.1f um, width %.2f x height; on the site grid %.2f x %.2f um" \
        $core_area $core_aspect $height $core_aspect $core_width $core_height]
} else {
    puts [format "Outline: fixed at %.2f x %.2f um" $core_width $core_height]
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "Outline: utilization %.1f%%, aspect %.3f" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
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
# pins up and B near three quarters of the height with its pins down. Lane
# SRAMs are flush with the east edge at the top of their bands, pins down.
set srams [find_srams]
set sram_width [microns [[[dict get $srams lattice_a] getMaster] getWidth]]
set sram_height [microns [[[dict get $srams lattice_a] getMaster] getHeight]]

proc on_rows {y} {
    expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}
}

set sram_places [dict create \
    lattice_a [list $core_x0 $core_y0 MX] \
    lattice_b [list $core_x0 [on_rows [expr {$core_y0 + $lattice_b_height * $core_height - $sram_height / 2}]] R0]]
set lane 0
foreach top_share $lane_band_tops {
    set y [expr {$core_y0 + $top_share * $core_height - $sram_height}]
    if {$lane > 0} {
        set y [on_rows $y]
    }
    dict set sram_places lane$lane [list [expr {$core_x1 - $sram_width}] $y R0]
    incr lane
}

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

# SRAM legality
# Every SRAM must lie inside the core, on the manufacturing grid, apart from
# the others, and never in a row that a SRAM of the other kind uses.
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
        if {[string match lattice* $role] != [string match lattice* $other] && !$apart_y} {
            error "SRAMs $role and $other share rows"
        }
    }
}

# Regions
# The lattice region lies between the lattice SRAMs, from the west edge to a
# boundary that is set by area, and each lane has a band under its SRAM east
# of that boundary. The input stage shares the lattice region, next to the
# stream pins. The boundary is moved across the middle half of the die in
# steps of eight sites, and stays where the fullest region is emptiest.
set areas [unit_areas]
set lattice_area 0.0
set lane_areas {}
dict for {unit area} $areas {
    set lane [regexp -inline {lane\[(\d+)\]} $unit]
    if {$unit in $lattice_units} {
        set lattice_area [expr {$lattice_area + $area}]
    } elseif {$lane ne {}} {
        dict set lane_areas [lindex $lane 1] $area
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

set lattice_y0 [microns [[[dict get $srams lattice_a] getBBox] yMax]]
set lattice_y1 [microns [[[dict get $srams lattice_b] getBBox] yMin]]
set band_edges [concat $lane_band_tops 0.0]
proc region_boxes {boundary} {
    set boxes [dict create lattice [list $::core_x0 $::lattice_y0 $boundary $::lattice_y1]]
    dict for {lane area} $::lane_areas {
        set y0 [expr {$::core_y0 + [lindex $::band_edges [expr {$lane + 1}]] * $::core_height}]
        set y1 [expr {$::core_y0 + [lindex $::band_edges $lane] * $::core_height}]
        dict set boxes lane$lane [list $boundary $y0 $::core_x1 $y1]
    }
    return $boxes
}
proc region_utilization {boxes} {
    set result [dict create lattice [expr {$::lattice_area / [row_area {*}[dict get $boxes lattice]]}]]
    dict for {lane area} $::lane_areas {
        dict set result lane$lane [expr {$area / [row_area {*}[dict get $boxes lane$lane]]}]
    }
    return $result
}

set best {}
for {set boundary [expr {$core_x0 + $core_width / 4}]} {$boundary < $core_x1 - $core_width / 4} \
    {set boundary [expr {$boundary + 8 * $site_width}]} {
    set fullest [tcl::mathfunc::max {*}[dict values [region_utilization [region_boxes $boundary]]]]
    if {$best eq {} || $fullest < [lindex $best 1]} {
        set best [list $boundary $fullest]
    }
}
set boundary [lindex $best 0]
set boxes [region_boxes $boundary]
set utilization [region_utilization $boxes]
puts [format "Regions: boundary at x = %.2f um" $boundary]
set lines [list [format "%-8s %10s %10s %10s %10s %12s %12s %6s" \
    region x0 y0 x1 y1 cells_um2 rows_um2 util]]
dict for {region box} $boxes {
    set rows [row_area {*}$box]
    set area [expr {[dict get $utilization $region] * $rows}]
    lappend lines [format "%-8s %10.2f %10.2f %10.2f %10.2f %12.0f %12.0f %5.1f%%" \
        $region {*}$box $area $rows [expr {100 * [dict get $utilization $region]}]]
}
set report [open $build/reports/regions.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
dict for {region fill} $utilization {
    if {$fill > $region_utilization_limit} {
        error [format "region %s starts at %.1f%%, over %.0f%%" $region [expr {100 * $fill}] [expr {100 * $region_utilization_limit}]]
    }
}

# The lattice's cells must stay in its region, and other cells may join
# them there. The lane bands only size the region: a fence per band would
# shut the other units and the repair buffers out of most of the core.
set region [odb::dbRegion_create $block lattice]
$region setRegionType INCLUSIVE
lassign [dict get $boxes lattice] x0 y0 x1 y1
odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [unit_of $inst] in $lattice_units} {
        $region addInst $inst
    }
}

# Pins
# Streams enter on the west edge between the lattice SRAMs and leave on the
# east edge in lane 1's band. Ring and BIST ports use the west half of the
# north edge, and clocks, resets and test ports the south edge east of
# lattice A.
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
set lane1_box [[dict get $srams lane1] getBBox]
set lane2_box [[dict get $srams lane2] getBBox]
set lattice_a_box [[dict get $srams lattice_a] getBBox]
set_io_pin_constraint -pin_names [ports_like {rx_* ref_*}] \
    -region left:[expr {$lattice_y0 + $macro_halo}]-[expr {$lattice_y1 - $macro_halo}]
set_io_pin_constraint -pin_names [ports_like {out_*}] \
    -region right:[expr {[microns [$lane2_box yMax]] + $macro_halo}]-[expr {[microns [$lane1_box yMin]] - $macro_halo}]
set_io_pin_constraint -pin_names [ports_like {ring_* bist_*}] \
    -region top:$core_x0-[expr {$core_x0 + $core_width / 2}]
set_io_pin_constraint -pin_names [ports_like {clk rst_n scan_* test_mode}] \
    -region bottom:[expr {[microns [$lattice_a_box xMax]] + $macro_halo}]-$core_x1
place_pins -hor_layers $hor_pin_layer -ver_layers $ver_pin_layer

report_design_area
save_stage 1_floorplan
