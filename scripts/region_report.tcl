# Lattice region of the placed layout
source flow/settings.tcl

set register_file u_lattice.u_rf
set bin 20.0

if {![file readable $::env(PLACED_DEF)]} {
    puts "region_report: missing layout $::env(PLACED_DEF)"
    exit 1
}
read_lef $tech_lef
foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $::env(PLACED_DEF)

# Parasitics
# A routed layout comes with its extracted parasitics and a built clock
# tree, a placed one is timed by placement estimates with ideal clocks.
if {[info exists ::env(REGION_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_spef $::env(REGION_SPEF)
} else {
    read_sdc $sdc_file
    source $wire_rc_script
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    puts "region_report: $unplaced cells are not placed"
    exit 1
}

# Region box
# The clock tree stage removes the regions, so a later layout takes the
# box from the floorplan's DEF.
set region [$block findRegion lattice]
if {$region ne "NULL"} {
    set boxes [$region getBoundaries]
    if {[llength $boxes] != 1} {
        puts "region_report: the lattice region has [llength $boxes] boxes"
        exit 1
    }
    set box [lindex $boxes 0]
    set x0 [expr {[$box xMin] / double($scale)}]
    set y0 [expr {[$box yMin] / double($scale)}]
    set x1 [expr {[$box xMax] / double($scale)}]
    set y1 [expr {[$box yMax] / double($scale)}]
} else {
    if {![info exists ::env(FLOOR_DEF)] || ![file readable $::env(FLOOR_DEF)]} {
        puts "region_report: the layout has no lattice region and no floorplan DEF is given"
        exit 1
    }
    set floor [open $::env(FLOOR_DEF)]
    set text [read $floor]
    close $floor
    if {![regexp {REGIONS.*?-\s+lattice\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> dx0 dy0 dx1 dy1]} {
        puts "region_report: no lattice region in $::env(FLOOR_DEF)"
        exit 1
    }
    set x0 [expr {$dx0 / double($scale)}]
    set y0 [expr {$dy0 / double($scale)}]
    set x1 [expr {$dx1 / double($scale)}]
    set y1 [expr {$dy1 / double($scale)}]
}

# Rows and cells by bin
proc overlap {a0 a1 b0 b1} {
    expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}
set columns [expr {int(ceil(($x1 - $x0) / $bin))}]
set lines [expr {int(ceil(($y1 - $y0) / $bin))}]
proc spread {key x_lo y_lo x_hi y_hi} {
    set first_column [expr {max(0, int(($x_lo - $::x0) / $::bin))}]
    set last_column [expr {min($::columns - 1, int(($x_hi - $::x0) / $::bin))}]
    set first_line [expr {max(0, int(($y_lo - $::y0) / $::bin))}]
    set last_line [expr {min($::lines - 1, int(($y_hi - $::y0) / $::bin))}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set line $first_line} {$line <= $last_line} {incr line} {
            set bx [expr {$::x0 + $column * $::bin}]
            set by [expr {$::y0 + $line * $::bin}]
            set area [expr {[overlap $x_lo $x_hi $bx [expr {$bx + $::bin}]] * [overlap $y_lo $y_hi $by [expr {$by + $::bin}]]}]
            set cell "$key $column $line"
            set before [expr {[dict exists $::bins $cell] ? [dict get $::bins $cell] : 0.0}]
            dict set ::bins $cell [expr {$before + $area}]
        }
    }
}
set bins {}
set row_area 0.0
foreach row [$block getRows] {
    set r [$row getBBox]
    set rx0 [expr {max($x0, [$r xMin] / double($scale))}]
    set ry0 [expr {max($y0, [$r yMin] / double($scale))}]
    set rx1 [expr {min($x1, [$r xMax] / double($scale))}]
    set ry1 [expr {min($y1, [$r yMax] / double($scale))}]
    if {$rx1 > $rx0 && $ry1 > $ry0} {
        set row_area [expr {$row_area + ($rx1 - $rx0) * ($ry1 - $ry0)}]
        spread rows $rx0 $ry0 $rx1 $ry1
    }
}
set cell_area 0.0
set members 0
set member_area 0.0
foreach inst [$block getInsts] {
    # Macros and fill cells are not placement density
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set c [$inst getBBox]
    set cx0 [expr {[$c xMin] / double($scale)}]
    set cy0 [expr {[$c yMin] / double($scale)}]
    set cx1 [expr {[$c xMax] / double($scale)}]
    set cy1 [expr {[$c yMax] / double($scale)}]
    set inside [expr {[overlap $cx0 $cx1 $x0 $x1] * [overlap $cy0 $cy1 $y0 $y1]}]
    if {$inside > 0} {
        set cell_area [expr {$cell_area + $inside}]
        spread cells [expr {max($cx0, $x0)}] [expr {max($cy0, $y0)}] [expr {min($cx1, $x1)}] [expr {min($cy1, $y1)}]
    }
    if {$region ne "NULL" && [$inst getRegion] eq $region} {
        incr members
        set member_area [expr {$member_area + ($cx1 - $cx0) * ($cy1 - $cy0)}]
    }
}
set peak 0.0
set peak_at {}
dict for {key rows} $bins {
    lassign $key kind column line
    if {$kind ne "rows" || $rows < 0.5 * $bin * $bin} {
        continue
    }
    set cells [expr {[dict exists $bins "cells $column $line"] ? [dict get $bins "cells $column $line"] : 0.0}]
    if {$cells / $rows > $peak} {
        set peak [expr {$cells / $rows}]
        set peak_at [format "(%.0f, %.0f)" [expr {$x0 + ($column + 0.5) * $bin}] [expr {$y0 + ($line + 0.5) * $bin}]]
    }
}

puts [format "Lattice region     (%.2f, %.2f) - (%.2f, %.2f) um" $x0 $y0 $x1 $y1]
puts [format "Area               %.0f um2, rows %.0f um2" [expr {($x1 - $x0) * ($y1 - $y0)}] $row_area]
if {$region ne "NULL"} {
    puts [format "Members            %d cells, %.0f um2" $members $member_area]
} else {
    puts "Members            not kept after the clock tree, box from the floorplan"
}
puts [format "Utilization        %.1f%% (all cells inside)" [expr {100 * $cell_area / $row_area}]]
puts [format "Peak density       %.1f%% in a %.0f um bin at %s" [expr {100 * $peak}] $bin $peak_at]

# Register file cells inside the box
set rf_cells 0
set outside {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $register_file.* $name]} {
        continue
    }
    incr rf_cells
    set c [$inst getBBox]
    if {[$c xMin] < round($x0 * $scale) || [$c yMin] < round($y0 * $scale)
        || [$c xMax] > round($x1 * $scale) || [$c yMax] > round($y1 * $scale)} {
        lappend outside [format "%s at (%.2f, %.2f)" $name [expr {[$c xMin] / double($scale)}] [expr {[$c yMin] / double($scale)}]]
    }
}
puts [format "Register file      %d cells, %d outside the region" $rf_cells [llength $outside]]

# Register file paths
set registers [get_cells -quiet $register_file.*]
if {![llength $registers]} {
    puts "region_report: no cells match $register_file.*"
    exit 1
}
set worst {}
foreach direction {-from -to} {
    set paths [find_timing_paths $direction $registers -path_delay max -group_path_count 1]
    foreach path $paths {
        set slack [$path slack]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack $direction]
        }
    }
}
if {$worst eq {}} {
    puts "region_report: no timed path starts or ends in $register_file"
    exit 1
}
puts [format "Register file      worst slack %.3f ns (paths %s %s)" \
    [expr {[lindex $worst 0] * 1e9}] [string trimleft [lindex $worst 1] -] $register_file]
report_checks [lindex $worst 1] $registers -path_delay max -format full -digits 3 \
    -slack_max [expr {[lindex $worst 0] * 1e9 + 0.001}]

if {!$rf_cells || [llength $outside]} {
    puts "FAIL register file: [llength $outside] of $rf_cells cells outside the lattice region: [lrange $outside 0 4]"
    exit 1
}
puts "PASS register file: $rf_cells cells inside the lattice region"
