# Sign-off settings of release 2.6: release 2.4's settings with its own
# constraints and the reset synchronizer that both resets share

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kirriemuir_ec_160_reset.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/kirriemuir_ec_160_reset.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Port budgets beyond the specification's
# The BIST and core scan ports come from the chip's test controller on clk
# and get 40% of its period. Chain 8 shifts on ring_clk and gets 40% of
# that period. In shift mode every clock runs at 40 ns, so the BIST and scan
# budgets scale with it while the stream and ring budgets stay as written.
[[timing.port]]
name = "scan_in[8]"
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out[8]"
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets, test mode and the node address strap
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The bench's model of the SRAM gives read data a clock-to-output delay and
# flags a read and a write in one functional cycle.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# The kit's extra rules run on one core and would add about half an hour at
# this size. The main rules run in full.
[decks]
extra_rules = false

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into nine chains after the floorplan, so the RTL only declares the scan ports"

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.publish_req", "u_ring.u_core.publish_ack", "u_ring.u_core.cfg_valid", "u_ring.u_core.status_req", "u_ring.u_node.status_ack"]
reason = "four-phase handshake signals, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.publish_data"]
to = ["u_ring.u_core.cfg_*"]
reason = "the publish register is loaded before the request rises and held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core.status_data"]
to = ["u_ring.u_node.status_copy"]
reason = "the status word is loaded before the request rises and held until the acknowledge returns"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer, and both together through a third on clk for the core side's status request"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins drive the registers directly, so that scan controls every reset"

[[crossing]]
scheme = "static"
from = ["ring_node_id", "test_mode"]
reason = "ring_node_id is a board strap and test_mode changes only while the clocks are stopped"

# The layout is built with the kit's own technology and cell views, whose
# via rules and TopMetal1 pitch differ from the flow scripts' copies.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
