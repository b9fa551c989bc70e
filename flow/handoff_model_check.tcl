# One corner's timing view against the RTL ports and the block's own timing
source flow/settings.tcl
source flow/handoff_ports.tcl
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# Largest difference allowed between the model's figure and the block's own,
# in ns. The model is made from the block's own paths, so only the
# interpolation of its load tables parts the two, by a picosecond or less.
# Another corner's hold and clock-to-output differ by 80 ps or more at
# every port. Its setup can come within a picosecond, because data and
# clock paths scale together.
set tolerance 0.010

# The corner is read alone. With several loaded, an arc missing from one
# corner's view is taken from another's.
set lib $views/${top}_$corner.lib
if {![file exists $lib]} {
    error "no timing view $lib"
}
read_liberty $lib
set cell_path ${top}_$corner/$top
if {![llength [get_lib_cells -quiet $cell_path]]} {
    error "$corner view has no cell $cell_path"
}

# Pins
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
if {$failures} {
    error "$failures faults in the $corner view's pins"
}

# The models must come from constraints without an input driver, which
# both the model and the block's figures would otherwise carry.
set constraints [read_text $views/constraints.sdc]
if {[regexp -line {^\s*set_driving_cell} $constraints]} {
    fail "the models were written with a driving cell at the inputs"
}

# Wrapper
# The block is placed as the top would place it: the clock's edge at its
# port, the stream inputs arriving on that edge, and the loads and derates
# of the constraints that the models were written from. The model's
# clock-to-output arcs are not derated, and its setup and hold are, so the
# derates are applied here as the block's session applied them.
file mkdir $views/check
set wrapper $views/check/${top}_wrapper_$corner.v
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
foreach line [split $constraints "\n"] {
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

# Model figures
set model_figures {}
foreach port $stream_inputs {
    set name [get_full_name $port]
    set setup [worst_path -from $port -path_delay max]
    set hold [worst_path -from $port -path_delay min]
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
    set latest [worst_path -to $port -path_delay max]
    set earliest [worst_path -to $port -path_delay min]
    if {$latest eq "" || $earliest eq ""} {
        fail "$corner view has no clock-to-output arc at $name"
        continue
    }
    dict set model_figures $name,latest [end_point $latest arrival]
    dict set model_figures $name,earliest [end_point $earliest arrival]
}

# Block figures
set block_figures {}
foreach line [split [string trim [read_text $views/check/${top}_$corner.ports]] "\n"] {
    lassign $line name kind value
    dict set block_figures $name,$kind $value
}

# Model against block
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
            fail "the block has no $kind figure at $name"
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

if {$failures} {
    error "$failures faults in the $corner view"
}
puts [format "PASS %s view, within %.3f ns of the block" $corner $tolerance]
