# Setup repair of the ECO stage, release 2.5
# The repair runs on the functional mode's constraints, the mode that
# sign-off times at 6.25 ns. In the flow's own mode the crossing bound of one
# clk period also covers scan_en's buffer tree into the ring_clk flops,
# which no sign-off mode times that way, and the repair stopped on it and
# mended nothing else. The flow times with sign-off's libraries and
# parasitics here, so the repair aims straight at the slack it wants: 0.3 ns,
# which the register-file read into the multiplier operands kept in 2.4
# (at 0.2 ns it was left at +0.265 ns).
set ::SIGNOFF_MODE func
read_constraints
repair_timing -setup -setup_margin 0.3
unset ::SIGNOFF_MODE

# Back to the flow's constraints for the hold repair, which covers the scan
# paths too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
