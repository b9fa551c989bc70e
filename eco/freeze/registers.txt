# Registers whose next state the FREEZE patch adds or changes

# ring side
u_ring.u_node.freeze_reg[*]
u_ring.u_node.publish_pending
u_ring.u_node.publish_data[26]
u_ring.u_node.publish_data[27]
u_ring.u_node.publish_data[28]
u_ring.u_node.publish_data[29]
u_ring.u_node.status_copy[81]
u_ring.u_node.status_copy[82]
u_ring.u_node.status_copy[83]
u_ring.u_node.status_copy[84]
u_ring.u_node.read_low[0]
u_ring.u_node.read_low[1]
u_ring.u_node.read_low[2]
u_ring.u_node.read_low[3]

# core side
u_ring.u_core.cfg_freeze[*]
u_ring.u_core.status_data[81]
u_ring.u_core.status_data[82]
u_ring.u_core.status_data[83]
u_ring.u_core.status_data[84]

# input stage
u_input.slot_step[*]
