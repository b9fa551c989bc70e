# Scan chains stitched by placement: chains 0 to 7 on clk, chain 8 on ring_clk
source flow/common.tcl
load_stage 4_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# Clock domains
# A flop's clock is found by following its clock pin back through buffers,
# inverters and clock gates to a port.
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

set flops {}
set domain {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_flops]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk ring_clk}} {
        error "[plain_name $inst] is clocked from '$clock'"
    }
    dict lappend flops $clock $inst
    dict set domain $inst $clock
}

# Synchronizer first stages may sit inside a chain but never at its end,
# where they would drive scan_out.
proc first_stage {inst} {
    if {[string match *stage1* [plain_name $inst]]} {
        return 1
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    foreach iterm [$data getITerms] {
        set source [$iterm getInst]
        if {[$iterm isOutputSignal] && [dict exists $::domain $source]
            && [dict get $::domain $source] ne [dict get $::domain $inst]} {
            return 1
        }
    }
    return 0
}

# Order by location
# Flops are taken in stripes across the core, left to right and right to
# left in turn, and the order is cut into chains of equal length.
set stripe [dbu $scan_stripe]
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $::stripe}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc split_even {items count} {
    set chains {}
    set total [llength $items]
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {($index + 1) * $total / $count}]
        lappend chains [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

set chains [concat \
    [split_even [serpentine [dict get $flops clk]] $core_chains] \
    [split_even [serpentine [dict get $flops ring_clk]] $ring_chains]]

# A scan port's own net. Synthesis ties the scan outputs to one constant net,
# which the repairs may share with other constant pins, so a port whose net
# has other ports or loads is moved to a new net.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {!$loads} {
            return $net
        }
    }
    if {$net ne "NULL"} {
        $bterm disconnect
    }
    set net [odb::dbNet_create $::block "[string map {[ _ ] {}} $name]_port"]
    $bterm connect $net
    return $net
}

proc output_net {inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_q"]
        $output connect $net
    }
    return $net
}

set buffer_master [$db findMaster sg13g2_buf_2]
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-5s %-9s %7s %10s  %s" chain clock flops wire_um "first / last"]
set index 0
foreach chain $chains {
    # End on a flop that is no synchronizer's first stage.
    set last [expr {[llength $chain] - 1}]
    for {set position $last} {$position >= 0 && [first_stage [lindex $chain $position]]} {incr position -1} {}
    if {$position < 0} {
        error "chain $index holds only synchronizer first stages"
    }
    if {$position != $last} {
        set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
    }

    # Stitch
    set previous [port_net "scan_in\[$index\]"]
    set wire 0
    set from {}
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst]
        if {$from ne {}} {
            lassign [$from getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set from $inst
    }

    # The last flop drives scan_out through a buffer, in place of the tie
    # that the RTL left there.
    set out_net [port_net "scan_out\[$index\]"]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL" && [[sta::find_liberty_cell [[[$driver getInst] getMaster] getName]] is_buffer]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
        set buffer [$driver getInst]
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
    }
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED

    set clock [dict get $domain [lindex $chain 0]]
    puts $report [format "%-5d %-9s %7d %10.0f  %s / %s" $index $clock [llength $chain] \
        [microns $wire] [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]]
    incr index
}
close $report

# Tie cells that drove the scan outputs and now drive nothing
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"
            && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}

check_supply
save_stage 5_scan_stitch
