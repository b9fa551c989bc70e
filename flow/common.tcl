# Shared loading and saving for the layout stages
source flow/settings.tcl
set build $::env(FLOW_BUILD)
file mkdir $build/reports

proc read_kit {} {
    read_lef -tech $::tech_lef
    foreach lef $::lefs {
        read_lef -library $lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# A query in the constraints whose pattern matches nothing stops the stage.
namespace eval strict {}
proc strict_query {command args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns $word
        }
    }
    if {"-of_objects" ni $options} {
        foreach pattern [concat {*}$patterns] {
            if {![llength [::strict::$command -quiet {*}$options $pattern]]} {
                error "constraints: $command $pattern matches nothing"
            }
        }
    }
    ::strict::$command {*}$args
}

proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::strict::$query
        interp alias {} ::$query {} strict_query $query
    }
    set failed [catch {read_sdc $::sdc_file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict::$query ::$query
    }
    if {$failed} {
        error $message
    }
    source $::wire_rc_script
    set_dont_use $::dont_use
    set_max_transition $::repair_max_slew [current_design]
}

# Every endpoint constrained and every register clocked
proc check_constraints {} {
    with_output_to_variable problems {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    if {[string trim $problems] ne {}} {
        puts $problems
        error "constraints leave paths unchecked"
    }
}

# Every supply pin on its net, new cells included
proc check_supply {} {
    global_connect
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "Unconnected supply pin [plain_name $inst]/[[$iterm getMTerm] getName]"
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "$unconnected supply pins are unconnected"
    }
}

# Cells that repairs added inside the lattice region join it, or the
# legalizer would push them out of the region, far from their loads.
proc join_regions {} {
    set block [ord::get_db_block]
    set joined 0
    foreach region [$block getRegions] {
        set boxes [$region getBoundaries]
        foreach inst [$block getInsts] {
            if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            lassign [$inst getLocation] x y
            foreach box $boxes {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $region addInst $inst
                    incr joined
                    break
                }
            }
        }
    }
    puts "Regions: $joined new cells joined"
}

proc load_stage {name} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_db $::build/$name.odb
    read_constraints
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

# A stage with the slow and the fast corner, for repairs that must hold at
# both
proc load_stage_corners {name} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $::build/$name.odb
    read_constraints
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
}

proc report_corners {} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            puts "Corner $corner, [expr {$delay eq "max" ? "setup" : "hold"}]:"
            report_checks -corner $corner -path_delay $delay -format slack_only
        }
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instance name without the escapes that the netlist reader keeps
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# The top-level unit of an instance (u_lattice, u_lane[1] ..)
proc unit_of {inst} {
    lindex [split [plain_name $inst] .] 0
}

proc lane_of {inst} {
    if {[regexp {lane\[(\d+)\]} [plain_name $inst] -> lane]} {
        return $lane
    }
    return {}
}

# SRAM instances by role: lattice_a, lattice_b, lane0, lane1 ..
proc find_srams {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} {
            continue
        }
        set name [plain_name $inst]
        set lane [lane_of $inst]
        if {[string match *u_lat_sram_a* $name]} {
            dict set found lattice_a $inst
        } elseif {[string match *u_lat_sram_b* $name]} {
            dict set found lattice_b $inst
        } elseif {$lane ne {}} {
            dict set found lane$lane $inst
        } else {
            error "SRAM $name belongs to no known unit"
        }
    }
    return $found
}

# Standard-cell area by unit, in square microns
proc unit_areas {} {
    set areas {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set unit [unit_of $inst]
        if {![dict exists $areas $unit]} {
            dict set areas $unit 0.0
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        dict set areas $unit [expr {[dict get $areas $unit] + $area}]
    }
    return $areas
}
