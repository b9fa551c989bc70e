# Kirriemuir-EC layout settings, by stage

# Design and kit
set top kirriemuir_ec
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram_master.lef]
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set typical_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]
set wire_rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set sdc_file constraints/kirriemuir_ec.sdc
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll*}

# Repairs
# The library allows 2.5 ns of slew, at which one small buffer drives half a
# millimetre of wire and a high-fanout tree costs several nanoseconds. The
# layout's repairs aim at this slew instead. Sign-off keeps the library's.
set repair_max_slew 0.75

# Floorplan
# The outline follows from the synthesized area (52% utilization, aspect
# 1.5), which the floorplan prints, and is fixed here: 1713.12 x 1145.34 um
# from 815,000 um2 of cells and 202,000 um2 of SRAMs at two lanes.
# The SRAMs are flush with the core's west and east edges and block routing
# below Metal5 over their whole length, so the margin outside the core is
# the channel that wires take round their outer ends. At 10 um it overflowed
# beside lattice B and lane 1. The east one also carries lane 1's partial
# sums to the combine stage, about 200 wires, and is wider.
# The die is held to 1.5:1 as well. With 1874.40 um across, that asks for
# 1249.6 um of height, so the north and south margins are 52.92 um each (14
# rows), which gives 1251.18 um and 1.498. The SRAMs flush with the north
# and south core edges get a channel round them there too.
set core_utilization 0.52
set core_aspect 1.5
set die_aspect 1.5
set core_width 1713.12
set core_height 1145.34
set core_margin_west 60.48
set core_margin_east 100.8
set core_margin_y 52.92
set macro_halo 40.0
set channel_keepout 80.0
set region_utilization_limit 0.60
# Lattice B sits at 0.86 of the core's height. The lattice region between
# the lattice SRAMs then holds the lattice at about the density of the lane
# and the rest of the core (52%), where at 0.75 it was 58% and the global
# route overflowed inside it. Lower, the strip above B grows tall enough
# for the ring and BIST port logic, whose wires then crowd the pin gap
# beside it (runs, record 8).
set lattice_b_height 0.86
set lattice_units {u_lattice u_input}
set hor_pin_layer Metal3
# Pins on the north and south edges take Metal2 and Metal4, because the 231
# ring and BIST pins share the 144 um between lattice B and lane 0's SRAM.
set ver_pin_layer {Metal2 Metal4}
set min_routing_layer Metal2
set max_routing_layer Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Scan
set scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set clock_gate_master sg13g2_slgcp_1
set core_chains 8
set ring_chains 1
set scan_stripe 20.0

# Power grid
set rail_width 0.44
set core_strap_width 1.4
set core_strap_pitch 75.6
set core_strap_row 10
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 15.12
set sram_strap_offset 1.0

# Placement
set place_density 0.62

# Clock tree
# The library's fanout limit of 8 holds on clock nets too, so leaf clusters
# have 8 sinks at most.
set clock_root_cell sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_max_skew 0.25
set hold_margin 0.1
set setup_margin 0.05

# Global route
# Share of each layer's tracks that global routes leave free
set metal2_adjustment 0.45
set metal3_adjustment 0.4
set metal4_adjustment 0.1
set upper_adjustment 0.15

# Detailed route
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp
