# Hand-off views against the RTL ports, the layout and the block's timing
source flow/settings.tcl
set views $::env(HANDOFF_DIR)
set corners {slow typical fast}
set modes {func shift}
set failures 0

# Largest difference allowed between a model's figure and the block's own
# at the same corner, in ns. The model is made from the block's own paths,
# so only the interpolation of its load tables parts the two, by a
# picosecond or so. Any figure of the wrong corner misses by 35 ps or more.
set tolerance 0.010

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Port declarations of a Verilog module header, one port a line, and the
# port bits that they give, each with its direction
proc declarations {header} {
    regexp -all -inline -line {^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*(\w+)} $header
}

proc port_bits {declarations} {
    set bits {}
    foreach {match direction range name} $declarations {
        if {![regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
            dict set bits $name $direction
            continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set bits "$name\[$bit\]" $direction
        }
    }
    return $bits
}

# Compare a view's ports with the RTL's, with directions where the view
# gives them. A fault that hits many ports is reported once, with the first
# few names.
proc compare_ports {label found} {
    set extra {}
    set missing {}
    foreach name [dict keys $found] {
        if {![dict exists $::ports $name]} {
            lappend extra $name
        } elseif {[dict get $found $name] ni [list "" [dict get $::ports $name]]} {
            fail "$label has $name as [dict get $found $name], the RTL as [dict get $::ports $name]"
        }
    }
    foreach name [dict keys $::ports] {
        if {![dict exists $found $name]} {
            lappend missing $name
        }
    }
    if {[llength $extra]} {
        fail "$label has [llength $extra] ports that the RTL lacks: [lrange $extra 0 4]"
    }
    if {[llength $missing]} {
        fail "$label lacks [llength $missing] ports of the RTL: [lrange $missing 0 4]"
    }
}

# RTL ports
# The top's parameter list ends in ") (", so its port list runs to the
# first ");".
set text [read_text rtl/$top.v]
set start [string first "module $top" $text]
set declarations [declarations [string range $text $start [string first ");" $text $start]]]
set ports [port_bits $declarations]
set bus_names {}
foreach {match direction range name} $declarations {
    if {$range ne ""} {
        lappend bus_names $name
    }
}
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

# Timing views
# The models must come from constraints without an input driver, which
# both the model and the block's figures would otherwise carry.
if {[regexp -line {^\s*set_driving_cell} [read_text $views/constraints.sdc]]} {
    fail "the models were written with a driving cell at the inputs"
}
set earlier_failures $failures
define_corners {*}$corners
foreach corner $corners {
    if {![file exists $views/${top}_$corner.lib]} {
        fail "no timing view $views/${top}_$corner.lib"
        continue
    }
    read_liberty -corner $corner $views/${top}_$corner.lib
    set cell_path ${top}_$corner/$top
    if {![llength [get_lib_cells -quiet $cell_path]]} {
        fail "$corner view has no cell $cell_path"
        continue
    }
    set lib_ports {}
    foreach pin [get_lib_pins $cell_path/*] {
        set name [get_name $pin]
        if {$name ni $bus_names} {
            dict set lib_ports $name [get_property $pin direction]
        }
    }
    foreach name $bus_names {
        foreach pin [get_lib_pins -quiet $cell_path/$name\[*\]] {
            dict set lib_ports [get_name $pin] [get_property $pin direction]
        }
    }
    compare_ports "$corner view" $lib_ports
    puts "Timing view $corner: [dict size $lib_ports] pins"
}
if {$failures > $earlier_failures} {
    error "$failures faults in the views, the models' pins among them"
}

# Model against the block
# A wrapper places the block as the top would: the clock's edge at its
# port, the stream inputs arriving on that edge, and the loads and derates
# of the constraints that the models were written from. The model's setup
# and hold at each stream input and its clock-to-output at each stream
# output are then set against the block's own figures from the session
# that wrote the model. The model's clock-to-output arcs are not derated,
# and its setup and hold are, so the derates must be applied here.
file mkdir $views/check
set wrapper $views/check/${top}_wrapper.v
set channel [open $wrapper w]
set names [lmap {match direction range name} $declarations {set name}]
puts $channel "module ${top}_wrapper ([join $names {, }]);"
foreach {match direction range name} $declarations {
    puts $channel "  $direction $range $name;"
}
set connections [lmap name $names {format ".%s(%s)" $name $name}]
puts $channel "  $top u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${top}_wrapper
set period 10.0
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set stream_inputs [get_ports {rx_* ref_*}]
set stream_outputs [get_ports {out_*}]
set_input_delay 0 -clock clk $stream_inputs
set_output_delay 0 -clock clk $stream_outputs
foreach line [split [read_text $views/constraints.sdc] "\n"] {
    if {[regexp {^\s*(set_load|set_input_transition|set_timing_derate)\s} $line]} {
        eval $line
    }
}

proc worst_path {args} {
    lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0
}

proc end_point {path_end property} {
    get_property [lindex [get_property $path_end points] end] $property
}

foreach corner $corners {
    set path $views/check/${top}_$corner.ports
    if {![file exists $path]} {
        fail "no port timing of the block at $corner, $path"
        continue
    }
    set block_figures {}
    foreach line [split [string trim [read_text $path]] "\n"] {
        lassign $line name kind value
        dict set block_figures $name,$kind $value
    }

    set model_figures {}
    foreach port $stream_inputs {
        set name [get_full_name $port]
        set setup [worst_path -from $port -path_delay max -corner $corner]
        set hold [worst_path -from $port -path_delay min -corner $corner]
        if {$setup eq ""} {
            fail "$corner view has no setup arc at $name"
        } else {
            dict set model_figures $name,setup [expr {$period - [end_point $setup required]}]
        }
        if {$hold eq ""} {
            fail "$corner view has no hold arc at $name"
        } else {
            dict set model_figures $name,hold [end_point $hold required]
        }
    }
    foreach port $stream_outputs {
        set name [get_full_name $port]
        set latest [worst_path -to $port -path_delay max -corner $corner]
        set earliest [worst_path -to $port -path_delay min -corner $corner]
        if {$latest eq "" || $earliest eq ""} {
            fail "$corner view has no clock-to-output arc at $name"
            continue
        }
        dict set model_figures $name,latest [end_point $latest arrival]
        dict set model_figures $name,earliest [end_point $earliest arrival]
    }

    set differences {}
    set extremes {}
    foreach kind {setup hold latest earliest} {
        set largest ""
        dict for {key model} $model_figures {
            lassign [split $key ,] name key_kind
            if {$key_kind ne $kind} {
                continue
            }
            if {![dict exists $block_figures $key]} {
                fail "$corner: the block has no $kind figure at $name"
                continue
            }
            set block [dict get $block_figures $key]
            set difference [expr {abs($model - $block)}]
            if {$difference > $tolerance} {
                fail [format "%s view, %s at %s: model %.4f ns, block %.4f ns" $corner $kind $name $model $block]
            }
            if {$largest eq "" || $difference > [lindex $largest 0]} {
                set largest [list $difference $name]
            }
            dict lappend extremes $kind $model
        }
        if {$largest ne ""} {
            lappend differences [format "%s %.4f ns (%s)" $kind {*}$largest]
        }
    }
    if {[dict size $extremes] == 4} {
        puts [format "Model %s: setup up to %.3f ns, hold up to %.3f ns, clock to output %.3f to %.3f ns" $corner \
            [tcl::mathfunc::max {*}[dict get $extremes setup]] [tcl::mathfunc::max {*}[dict get $extremes hold]] \
            [tcl::mathfunc::min {*}[dict get $extremes earliest]] [tcl::mathfunc::max {*}[dict get $extremes latest]]]
    }
    puts "Model against block, $corner: largest differences [join $differences {, }]"
}

if {$failures} {
    error "$failures faults in the views"
}
puts [format "PASS hand-off views, models within %.3f ns of the block" $tolerance]
