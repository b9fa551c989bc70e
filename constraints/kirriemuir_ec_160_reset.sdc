# Kirriemuir-EC timing constraints, release 2.6 (160 MHz speed grade)
# Release 2.4's constraints, with ring reset's paths into core registers
# bounded to one core period.

# Mode
# Sign-off names the mode in SIGNOFF_MODE (func or shift). Without it the
# layout flow gets one set of constraints with scan_en and test_mode left
# free, so that both functional and shift paths are repaired.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}

set clk_period 6.25
set ring_period 40.0
if {$mode eq "shift"} {
    set clk_period 40.0
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
switch $mode {
    func {
        # Function: scan shift off and both reset synchronizers in use.
        set_case_analysis 0 [get_ports test_mode]
        # Function: every flop captures its functional data.
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Shift: the resets come straight from their pins.
        set_case_analysis 1 [get_ports test_mode]
        # Shift: every flop captures its chain neighbour.
        set_case_analysis 1 [get_ports scan_en]
    }
    default {
        # test_mode changes only while the clocks are stopped, so its paths
        # through the reset bypass are bounded to one ring period rather than
        # timed against clk, and hold is cut.
        set_max_delay -ignore_clock_latency $ring_period -from [get_ports test_mode]
        set_false_path -hold -from [get_ports test_mode]
        # scan_en switches between shift and capture on the tester's 40 ns
        # shift clock, so its tree to every flop gets five core periods.
        set_multicycle_path -setup 5 -from [get_ports scan_en]
        set_multicycle_path -hold 4 -from [get_ports scan_en]
    }
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Received and reference streams
set rx_ports [get_ports {rx_tvalid rx_tdata[*] rx_tuser[*]}]
set_input_delay {*}$core_clock -max 2.9 $rx_ports
set_input_delay {*}$core_clock -min 0.0 $rx_ports

set ref_ports [get_ports {ref_tvalid ref_tdata[*] ref_tuser[*]}]
set_input_delay {*}$core_clock -max 3.6 $ref_ports
set_input_delay {*}$core_clock -min 0.0 $ref_ports

# Cancelled stream
set out_ports [get_ports {out_tvalid out_tdata[*] out_tuser[*]}]
set_output_delay {*}$core_clock -max 3.2 $out_ports
set_output_delay {*}$core_clock -min 0.0 $out_ports

# SRAM BIST, from the chip's BIST controller on clk
set bist_budget [expr {0.4 * $clk_period}]
set bist_inputs [get_ports {bist_en bist_sel[*] bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}]
set_input_delay {*}$core_clock -max $bist_budget $bist_inputs
set_input_delay {*}$core_clock -min 0.0 $bist_inputs
set_output_delay {*}$core_clock -max $bist_budget [get_ports {bist_dout[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {bist_dout[*]}]

# Configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 16.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 16.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Scan, chains 0 to 7 on clk and chain 8 on ring_clk
set scan_budget [expr {0.4 * $clk_period}]
set ring_scan_budget [expr {0.4 * $ring_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# scan_en comes from the tester's clk domain. Its paths into the ring flops
# are held by the clock crossing bound below.
set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# Asynchronous inputs
# Both resets are asserted asynchronously and released through their
# synchronizers (or, in test mode, straight from the pin). Each is bounded to
# one period of the clock it resets, and hold is cut because the pin has no
# timing relation to that clock.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring reset also reaches core registers, through the synchronizer that
# both resets together assert for the core side's status request, so those
# paths are bounded to one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports ring_rst_n] -to [get_clocks clk]

# ring_node_id is a board strap that never changes while the ring runs. It is
# bounded to one ring period, not cut, so that its paths keep a limit, and its
# hold check is cut because the strap has no clock.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports {ring_node_id[*]}]
set_false_path -hold -from [get_ports {ring_node_id[*]}]

# Clock crossings
# Configuration and status cross by four-phase handshakes into two-flop
# synchronizers. The held data and the request must arrive within one core
# period of each other, so each direction is bounded to one core period
# regardless of the clocks' phase. Hold is cut since the clocks are
# asynchronous.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
