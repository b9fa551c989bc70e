// Configuration ring node with its two clock crossings. The ring side parses
// frames and holds the registers on ring_clk, the core side holds the
// configuration and sends the status back on clk.
module kirriemuir_ec_ring (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_clk,
  input  wire        rst_ring_n,

  input  wire [5:0]  ring_node_id,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_valid,
  output wire [7:0]  ring_out_data,

  output wire [3:0]  cfg_mu,
  output wire [3:0]  cfg_muk,
  output wire [2:0]  cfg_beta,
  output wire [14:0] cfg_floor,
  output wire        cfg_valid,

  input  wire [3:0]  stale,
  input  wire        core_ready,
  input  wire        bist_active,
  input  wire        clear_busy,
  input  wire [15:0] rx_drops,
  input  wire [15:0] ref_drops,
  input  wire [15:0] sat_count
);

  wire        publish_req;
  wire        publish_ack;
  wire [25:0] publish_data;
  wire        status_req;
  wire        status_ack;
  wire [80:0] status_data;

  kirriemuir_ec_ring_node u_node (
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .publish_req    (publish_req),
    .publish_data   (publish_data),
    .publish_ack    (publish_ack),
    .core_cfg_valid (cfg_valid),
    .status_req     (status_req),
    .status_data    (status_data),
    .status_ack     (status_ack)
  );

  kirriemuir_ec_ring_core u_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .publish_req  (publish_req),
    .publish_data (publish_data),
    .publish_ack  (publish_ack),
    .cfg_mu       (cfg_mu),
    .cfg_muk      (cfg_muk),
    .cfg_beta     (cfg_beta),
    .cfg_floor    (cfg_floor),
    .cfg_valid    (cfg_valid),
    .stale        (stale),
    .core_ready   (core_ready),
    .bist_active  (bist_active),
    .clear_busy   (clear_busy),
    .rx_drops     (rx_drops),
    .ref_drops    (ref_drops),
    .sat_count    (sat_count),
    .status_req   (status_req),
    .status_data  (status_data),
    .status_ack   (status_ack)
  );

endmodule
