# Global route of a placed layout, with gcell capacity and demand by layer

# The settings name the wire RC script under FLOW_HOME, which this run does
# not read, so an empty one is enough where it is not set.
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) {}
}
source $::env(HEADROOM_SETTINGS)

foreach name {HEADROOM_DEF HEADROOM_GCELLS} {
    if {![info exists ::env($name)]} {
        puts "headroom: $name is not set"
        exit 1
    }
}
if {![file readable $::env(HEADROOM_DEF)]} {
    puts "headroom: missing layout $::env(HEADROOM_DEF)"
    exit 1
}

read_lef $tech_lef
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(HEADROOM_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Routing capacity as in the flow's global route stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4 $metal4_adjustment
set_global_routing_layer_adjustment Metal5-$max_routing_layer $upper_adjustment
global_route -verbose -congestion_report_file [file rootname $::env(HEADROOM_GCELLS)].rpt

# The gcell grid keeps each layer's raw track count as its capacity and, as
# its usage, the tracks that are not free after the route, adjustment and
# blockages included. A second route with one net leaves only the
# adjustment and blockages, so the difference is the signal demand.
set layers {}
for {set level 2} {$level <= [[$tech findLayer $max_routing_layer] getRoutingLevel]} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set routed {}
foreach layer $layers {
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
        for {set y 0} {$y < [llength $grid_y]} {incr y} {
            dict set routed [$layer getName],$x,$y [$grid getUsage $layer $x $y]
        }
    }
}

set kept {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {$kept eq {} && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        set kept [$net getName]
        continue
    }
    odb::dbNet_destroy $net
}
puts "headroom: empty route keeps net $kept"
global_route

# Dump
set grid [$block getGCellGrid]
if {[llength [$grid getGridX]] != [llength $grid_x] || [llength [$grid getGridY]] != [llength $grid_y]} {
    puts "headroom: the gcell grid changed between the two routes"
    exit 1
}
set scale [$block getDbUnitsPerMicron]
set dump [open $::env(HEADROOM_GCELLS) w]
puts $dump "# def $::env(HEADROOM_DEF)"
puts $dump "# units $scale"
puts $dump "# grid_x [join $grid_x { }]"
puts $dump "# grid_y [join $grid_y { }]"
puts $dump "# layer x y tracks routed empty"
foreach layer $layers {
    set name [$layer getName]
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
        for {set y 0} {$y < [llength $grid_y]} {incr y} {
            puts $dump [format "%s %d %d %g %g %g" $name $x $y [$grid getCapacity $layer $x $y] \
                [dict get $routed $name,$x,$y] [$grid getUsage $layer $x $y]]
        }
    }
}
close $dump
puts "headroom: wrote $::env(HEADROOM_GCELLS)"
