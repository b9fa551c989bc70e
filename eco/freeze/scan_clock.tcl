# FREEZE ECO: the new flops into the scan chains and onto the clock trees
source eco/freeze/common.tcl
load_stage 12_place
set block [ord::get_db_block]
read_start
set db [ord::get_db]
source $::env(FREEZE_CONES)

set new_flops {}
foreach entry $eco_registers {
    lassign $entry name base master new
    if {$new} {
        lappend new_flops [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
}

# Clock of a net, by its drivers back to a port, with the clock gates on
# the way: a flop may share a leaf only with flops behind the same gates.
proc clock_source {net} {
    set gates {}
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] {*}$gates]
        }
        set input NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[[$driver getMaster] getName] eq $::clock_gate_master} {
                    lappend gates [$driver getName]
                }
                foreach pin [$driver getITerms] {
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

proc clock_port {net} {
    lindex [clock_source $net] 0
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

# The next flop's scan input or the chain's output port, through the
# buffers and inverter pairs that the repairs put on scan paths
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list end {}]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[[sta::find_liberty_cell [[$inst getMaster] getName]] is_buffer]
                || [[sta::find_liberty_cell [[$inst getMaster] getName]] is_inverter]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend nets [$pin getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan path from [$net getName] reaches [llength $found] scan inputs or outputs"
    }
    return [lindex $found 0]
}

proc trace_chain {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {[llength $chain] < 100000} {
        lassign [next_in_chain $net] kind next
        if {$kind eq "end"} {
            break
        }
        lappend chain $next
        set net [[$next findITerm Q] getNet]
    }
    return $chain
}

# Scan
# A new flop goes into a chain just ahead of a flop of its own clock: it
# takes over that flop's scan input and drives it in turn, so a chain's
# last flop never changes and no chain ends on a synchronizer. The core's
# chains must stay within one flop of each other, so each new flop goes
# into the nearest flop of the shortest chains of its clock.
set chain_count [expr {$core_chains + $ring_chains}]
set chain_of {}
set lengths {}
set chain_clock {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [trace_chain $index]
    foreach inst $chain {
        dict set chain_of $inst $index
    }
    dict set lengths $index [llength $chain]
    dict set chain_clock $index [clock_port [[[lindex $chain 0] findITerm CLK] getNet]]
}

foreach inst $new_flops {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set shortest {}
    dict for {index length} $lengths {
        if {[dict get $chain_clock $index] ne $clock} {
            continue
        }
        if {$shortest eq {} || $length < $least} {
            set shortest [list $index]
            set least $length
        } elseif {$length == $least} {
            lappend shortest $index
        }
    }
    lassign [$inst getLocation] x y
    set nearest {}
    dict for {other index} $chain_of {
        if {$index ni $shortest} {
            continue
        }
        set gap [distance $other $x $y]
        if {$nearest eq {} || $gap < $best} {
            set nearest $other
            set best $gap
        }
    }
    set scan_in [$nearest findITerm SCD]
    set previous [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    set index [dict get $chain_of $nearest]
    dict set chain_of $inst $index
    dict incr lengths $index
    puts "Scan: [plain_name $inst] into chain $index ahead of [plain_name $nearest], [format %.1f [microns $best]] um"
}

# Chains as they now stand
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-5s %-9s %7s %10s  %s" chain clock flops wire_um "first / last"]
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [trace_chain $index]
    set wire 0
    for {set position 1} {$position < [llength $chain]} {incr position} {
        lassign [[lindex $chain $position] getLocation] x1 y1
        set wire [expr {$wire + [distance [lindex $chain [expr {$position - 1}]] $x1 $y1]}]
    }
    set clock [clock_port [[[lindex $chain 0] findITerm CLK] getNet]]
    puts $report [format "%-5d %-9s %7d %10.0f  %s / %s" $index $clock [llength $chain] \
        [microns $wire] [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]]
}
close $report

# Clock
# The library's fanout limit of 8 holds on clock nets, so a new flop joins
# the nearest leaf net within 100 um that has fewer than 8 sinks and the
# same clock and clock gates as the flop's own register of the layout.
# Flops that find none share new leaf buffers in groups of equal size, each
# the same cell as the nearest such leaf's and on that leaf's parent net.
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
        continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq {} || [[$driver getMaster] getName] ni $clock_buffers} {
        continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            incr flops
        }
    }
    if {$flops} {
        dict set leaves $net $driver
    }
}

set domain {}
foreach inst $new_flops {
    dict set domain $inst [clock_source [[$inst findITerm CLK] getNet]]
    [$inst findITerm CLK] disconnect
}

set reach [dbu 100.0]
set homeless {}
foreach inst $new_flops {
    lassign [$inst getLocation] x y
    set chosen {}
    dict for {net driver} $leaves {
        if {[sinks $net] >= $clock_cluster_size || [clock_source $net] ne [dict get $domain $inst]} {
            continue
        }
        set gap [distance $driver $x $y]
        if {$gap <= $reach && ($chosen eq {} || $gap < $best)} {
            set chosen $net
            set best $gap
        }
    }
    if {$chosen eq {}} {
        dict lappend homeless [dict get $domain $inst] $inst
        continue
    }
    [$inst findITerm CLK] connect $chosen
    puts "Clock: [plain_name $inst] on [$chosen getName], [format %.1f [microns $best]] um from its buffer"
}

# New leaves
set added 0
dict for {clock flops} $homeless {
    set groups [expr {([llength $flops] + $clock_cluster_size - 1) / $clock_cluster_size}]
    set size [expr {([llength $flops] + $groups - 1) / $groups}]
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    while {[llength $flops]} {
        set group [lrange $flops 0 [expr {$size - 1}]]
        set flops [lrange $flops $size end]
        set xs {}
        set ys {}
        foreach inst $group {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

        set model {}
        dict for {net driver} $leaves {
            if {[clock_source $net] ne $clock} {
                continue
            }
            set parent [[$driver findITerm A] getNet]
            if {[sinks $parent] >= $clock_cluster_size} {
                continue
            }
            set gap [distance $driver $x $y]
            if {$model eq {} || $gap < $best} {
                set model $driver
                set best $gap
            }
        }
        if {$model eq {}} {
            error "no leaf of $clock has a parent with room for one more buffer"
        }
        set buffer [odb::dbInst_create $block [$model getMaster] freeze_eco_clkbuf_$added]
        set leaf [odb::dbNet_create $block freeze_eco_clknet_$added]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect [[$model findITerm A] getNet]
        [$buffer findITerm X] connect $leaf
        foreach inst $group {
            [$inst findITerm CLK] connect $leaf
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "Clock: new leaf buffer [$buffer getName] beside [plain_name $model] for [llength $group] flops of [lindex $clock 0]"
        incr added
    }
}

# The new buffers are legalized with every 1.0 cell locked.
if {$added} {
    remove_fillers
    legalize
    refill
    check_placement -verbose
}

check_supply
save_stage 13_scan_clock
