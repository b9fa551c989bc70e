# FREEZE ECO: the changed registers' next-state cones into the 1.0 layout
source eco/freeze/common.tcl
foreach lib $::slow_libs {
    read_liberty $lib
}
read_db $::env(FREEZE_START)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(FREEZE_CONES)

# The start, for the later stages
set report [open $build/reports/start_cells.txt w]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $report [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
close $report
set report [open $build/reports/start_pins.txt w]
dict for {name pins} [net_pins] {
    puts $report [list $name {*}$pins]
}
close $report

# Instances by name
# Register names end in a suffix that synthesis gives by kind (for example
# $_DFFE_PP0P_), which may differ between the two netlists, so registers
# are found by the name without it.
set by_name {}
set by_register {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    dict set by_name $name $inst
    if {[[$inst getMaster] isSequential]} {
        dict set by_register [regsub {\$_\w+_$} $name {}] $inst
    }
}

proc layout_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists already"
    }
    return $net
}

# New registers
# Each is created as the scan twin of the flop that synthesis chose, with
# its clock, reset and scan enable taken from a register of the layout on
# the same nets. Until the chains are stitched its scan input reads its own
# output.
set added_registers {}
set index 0
foreach entry $eco_registers {
    lassign $entry name base master new data lender
    if {!$new} {
        continue
    }
    set scan [$db findMaster [dict get $scan_flops $master]]
    set inst [odb::dbInst_create $block $scan [layout_name $name]]
    set donor [dict get $by_register $lender]
    foreach pin {CLK RESET_B SCE} {
        [$inst findITerm $pin] connect [[$donor findITerm $pin] getNet]
    }
    set output [new_net freeze_eco_q_$index]
    [$inst findITerm Q] connect $output
    [$inst findITerm SCD] connect $output
    dict set by_register $base $inst
    lappend added_registers $inst
    incr index
}
puts "Import: [llength $added_registers] registers added"

# Leaves
# An input port reaches the logic only through its buffer, so the cones
# join the buffer's output.
set leaf_net {}
foreach entry $eco_leaves {
    lassign $entry net kind name pin
    if {$kind eq "port"} {
        set port_net [[$block findBTerm $name] getNet]
        set loads [$port_net getITerms]
        set buffer [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![[sta::find_liberty_cell [[$buffer getMaster] getName]] is_buffer]} {
            error "port $name has no single input buffer"
        }
        dict set leaf_net $net [[$buffer findITerm X] getNet]
    } else {
        if {![dict exists $by_register $name]} {
            error "leaf register $name is not in the layout"
        }
        set iterm [[dict get $by_register $name] findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [new_net freeze_eco_leaf_[dict size $leaf_net]]
        }
        dict set leaf_net $net [$iterm getNet]
    }
}

set cone_net {}
proc eco_net {name} {
    if {[string match leaf:* $name]} {
        return [dict get $::leaf_net [string range $name 5 end]]
    }
    if {![dict exists $::cone_net $name]} {
        dict set ::cone_net $name [new_net $name]
    }
    return [dict get $::cone_net $name]
}

# Cone cells
set added_cells {}
foreach entry $eco_cells {
    lassign $entry name master source pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net]
    }
    lappend added_cells $inst
}
puts "Import: [llength $added_cells] cone cells added"

# Next state
# Every changed register reads its new cone. The 1.0 gates that drove its
# data pin are kept as candidates for removal.
set candidates {}
set lost_pins {}
set gone_nets {}
set changed 0
foreach entry $eco_registers {
    lassign $entry name base master new data lender
    set inst [dict get $by_register $base]
    set data_pin [$inst findITerm D]
    set old [$data_pin getNet]
    if {$old ne "NULL"} {
        $data_pin disconnect
        lappend lost_pins $old
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend candidates [$iterm getInst]
            }
        }
    }
    $data_pin connect [eco_net $data]
    if {!$new} {
        incr changed
    }
}
puts "Import: $changed registers of 1.0 read new cones"

# Dead gates
# A gate goes when none of its outputs has a load left, and its own inputs'
# drivers are looked at next. Registers, macros and clock gates stay.
proc has_load {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set gone {}
while {[llength $candidates]} {
    set inst [lindex $candidates 0]
    set candidates [lrange $candidates 1 end]
    if {[dict exists $gone $inst]} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        continue
    }
    set live 0
    set outputs {}
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs [$iterm getNet]
            if {[has_load [$iterm getNet]]} {
                set live 1
            }
        } elseif {[$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    if {$live} {
        continue
    }
    lappend removed [plain_name $inst]
    dict set gone $inst 1
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            dict set gone_nets $net 1
            odb::dbNet_destroy $net
        }
    }
    lappend lost_pins {*}$inputs
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend candidates [$iterm getInst]
            }
        }
    }
}

# Nets of the removed gates left with no pin at all
foreach net [lsort -unique $lost_pins] {
    if {![dict exists $gone_nets $net] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict set gone_nets $net 1
        odb::dbNet_destroy $net
    }
}

set report [open $build/reports/eco_removed.txt w]
foreach name [lsort $removed] {
    puts $report $name
}
close $report
puts "Import: [llength $removed] gates of 1.0 removed"

check_supply
save_stage 11_import
