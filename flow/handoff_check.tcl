# Hand-off views against the RTL ports and the layout
source flow/settings.tcl
set views $::env(HANDOFF_DIR)
set corners {slow typical fast}
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# RTL ports
# The top's header is read as it stands: one port a declaration, with a
# numeric range for a bus.
set channel [open rtl/$top.v]
set text [read $channel]
close $channel
set start [string first "module $top" $text]
set header [string range $text $start [string first ");" $text $start]]
set ports {}
set declarations {}
set port_pattern {(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(\[(\d+):(\d+)\]\s*)?(\w+)}
foreach {match direction range msb lsb name} [regexp -all -inline $port_pattern $header] {
    lappend declarations [list $name $direction [string trim $range]]
    if {$range eq ""} {
        dict set ports $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
    }
}
set bus_names [lmap declaration $declarations {
    if {[lindex $declaration 2] eq ""} continue
    lindex $declaration 0
}]
puts "RTL: [dict size $ports] port bits, [llength $bus_names] buses"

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

set lef_signals 0
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    switch [$mterm getSigType] {
        POWER - GROUND {
            lappend supplies $name
        }
        default {
            incr lef_signals
            if {![dict exists $ports $name]} {
                fail "abstract pin $name is no port of the RTL"
            }
        }
    }
}
dict for {name direction} $ports {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "abstract has no pin $name"
    } elseif {[string tolower [$mterm getIoType]] ne $direction} {
        fail "abstract pin $name is [$mterm getIoType], the RTL port $direction"
    }
}
if {[lsort $supplies] ne {VDD VSS}} {
    fail "abstract supply pins are [lsort $supplies], not VDD and VSS"
}
puts [format "Abstract: %.2f x %.2f um, %d signal pins, supplies %s" $width $height $lef_signals [lsort $supplies]]

# Timing views
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/${top}_$corner.lib
    set cell_path ${top}_$corner/$top
    if {![llength [get_lib_cells -quiet $cell_path]]} {
        fail "$corner view has no cell $cell_path"
        continue
    }
    set lib_signals 0
    foreach pin [get_lib_pins $cell_path/*] {
        set name [get_name $pin]
        if {$name in $bus_names} {
            continue
        }
        incr lib_signals
        if {![dict exists $ports $name]} {
            fail "$corner view pin $name is no port of the RTL"
        }
    }
    dict for {name direction} $ports {
        set pin [get_lib_pins -quiet $cell_path/$name]
        if {![llength $pin]} {
            fail "$corner view has no pin $name"
        } elseif {[get_property $pin direction] ne $direction} {
            fail "$corner view pin $name is [get_property $pin direction], the RTL port $direction"
        }
    }
    puts "Timing view $corner: $lib_signals pins"
}
if {$failures} {
    error "$failures faults in the views"
}

# Clock to output
# A wrapper places the block as the top would, with propagated clocks, and
# the stream outputs' latest and earliest arrivals are compared by corner.
file mkdir $views/check
set wrapper $views/check/${top}_wrapper.v
set channel [open $wrapper w]
set names [lmap declaration $declarations {lindex $declaration 0}]
puts $channel "module ${top}_wrapper ([join $names {, }]);"
foreach declaration $declarations {
    lassign $declaration name direction range
    puts $channel "  $direction $range $name;"
}
set connections [lmap name $names {format ".%s(%s)" $name $name}]
puts $channel "  $top u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${top}_wrapper
create_clock -name clk -period 10 [get_ports clk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk [get_ports out_*]

foreach corner $corners {
    foreach delay {max min} {
        set ends [find_timing_paths -to [get_ports out_*] -path_delay $delay -corner $corner \
            -group_path_count 1 -endpoint_path_count 1]
        set end [lindex $ends 0]
        set point [lindex [get_property $end points] end]
        dict set clock_to_output $corner $delay [get_property $point arrival]
        dict set clock_to_output $corner $delay,port [get_full_name [get_property $end endpoint]]
    }
    puts [format "Clock to output, %s: latest %.3f ns (%s), earliest %.3f ns (%s)" $corner \
        [dict get $clock_to_output $corner max] [dict get $clock_to_output $corner max,port] \
        [dict get $clock_to_output $corner min] [dict get $clock_to_output $corner min,port]]
}
foreach delay {max min} {
    set slow [dict get $clock_to_output slow $delay]
    set typical [dict get $clock_to_output typical $delay]
    set fast [dict get $clock_to_output fast $delay]
    if {!($fast < $typical && $typical < $slow)} {
        fail "clock to output ($delay) is not ordered fast < typical < slow: $fast, $typical, $slow ns"
    }
}

if {$failures} {
    error "$failures faults in the views"
}
puts "PASS hand-off views"
