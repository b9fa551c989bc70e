# Hand-off views against the RTL ports and the layout
source flow/settings.tcl
source flow/handoff_ports.tcl
set views $::env(HANDOFF_DIR)
set corners {slow typical fast}
set modes {func shift}

# Abstract
read_lef $tech_lef
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]

set channel [open $::env(HANDOFF_DEF)]
while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
        break
    }
}
close $channel
set die_width [expr {double($x2 - $x1) / $def_units}]
set die_height [expr {double($y2 - $y1) / $def_units}]
if {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
    fail "abstract is $width x $height um, the die $die_width x $die_height um"
}

set lef_ports {}
set supplies {}
foreach mterm [$master getMTerms] {
    switch [$mterm getSigType] {
        POWER - GROUND {
            lappend supplies [$mterm getName]
        }
        default {
            dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
}
compare_ports abstract $lef_ports
if {[lsort $supplies] ne {VDD VSS}} {
    fail "abstract supply pins are [lsort $supplies], not VDD and VSS"
}
puts [format "Abstract: %.2f x %.2f um, %d signal pins, supplies %s" $width $height \
    [dict size $lef_ports] [lsort $supplies]]

# Netlist
# The writer declares the ports one a line after the port list, and a blank
# line follows them.
set text [read_text $views/$top.v]
set start [string first "module $top " $text]
set netlist_ports [port_bits [declarations [string range $text $start [string first "\n\n" $text $start]]]]
compare_ports netlist $netlist_ports
puts "Netlist: [dict size $netlist_ports] ports"

# Parasitics
# Only the name map and the port section are read, and any backslash is
# taken out of a name.
foreach corner $corners {
    set path $views/${top}_$corner.spef
    if {![file exists $path]} {
        fail "no parasitics $path"
        continue
    }
    set channel [open $path]
    set section ""
    set names {}
    set spef_ports {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS|D_NET)\y} $line -> keyword]} {
            set section $keyword
            if {$section eq "D_NET"} {
                break
            }
            continue
        }
        if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
            dict set names $index $name
        } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+([IOB])\y} $line -> name direction]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            dict set spef_ports [string map {\\ ""} $name] \
                [dict get {I input O output B inout} $direction]
        }
    }
    close $channel
    compare_ports "$corner parasitics" $spef_ports
    puts "Parasitics $corner: [dict size $spef_ports] ports"
}

# Mode constraints
# Every port is named at least once, by its drivers and loads if by
# nothing else. Delays and drivers at an input, and delays and loads at an
# output, show the direction.
set input_commands {set_input_delay set_driving_cell set_input_transition create_clock}
set output_commands {set_output_delay set_load}
foreach mode $modes {
    set path $views/${top}_$mode.sdc
    if {![file exists $path]} {
        fail "no constraints $path"
        continue
    }
    set named {}
    foreach command [split [string map {"\\\n" " "} [read_text $path]] "\n"] {
        set direction ""
        regexp {^\s*(\S*)} $command -> verb
        if {$verb in $input_commands} {
            set direction input
        } elseif {$verb in $output_commands} {
            set direction output
        }
        set references [regexp -all -inline {get_ports\s+(?:\{([^\}]*)\}|([^\s\]]+))} $command]
        foreach {match braced bare} $references {
            foreach pattern [string map {\\ ""} "$braced $bare"] {
                set matched [lsearch -all -inline -glob [dict keys $ports] [string map {[ \\[ ] \\]} $pattern]]
                if {![llength $matched]} {
                    fail "$mode constraints name $pattern, which is no port of the RTL"
                }
                foreach name $matched {
                    if {$direction ne "" && $direction ne [dict get $ports $name]} {
                        fail "$mode constraints apply $verb to $name, an [dict get $ports $name]"
                    }
                    dict set named $name 1
                }
            }
        }
    }
    dict for {name direction} $ports {
        if {![dict exists $named $name]} {
            fail "$mode constraints never name the port $name"
        }
    }
    puts "Constraints $mode: [dict size $named] ports named"
}

if {$failures} {
    error "$failures faults in the views"
}
puts "PASS hand-off views"
