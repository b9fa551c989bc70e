# RTL ports, and their comparison with a hand-off view's
set failures 0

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
