// Kirriemuir-EC top level
module kirriemuir_ec #(
  parameter LANES = 2
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        rx_tvalid,
  input  wire [23:0] rx_tdata,
  input  wire [1:0]  rx_tuser,
  input  wire        ref_tvalid,
  input  wire [23:0] ref_tdata,
  input  wire [1:0]  ref_tuser,
  output wire        out_tvalid,
  output wire [23:0] out_tdata,
  output wire [1:0]  out_tuser,

  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_valid,
  output wire [7:0]  ring_out_data,
  input  wire [5:0]  ring_node_id,

  input  wire        bist_en,
  input  wire [2:0]  bist_sel,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire        bist_ren,
  input  wire [5:0]  bist_addr,
  input  wire [63:0] bist_din,
  input  wire [63:0] bist_bm,
  output wire [63:0] bist_dout,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [8:0]  scan_in,
  output wire [8:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 9'd0;

  // Resets
  wire core_rst_n;
  wire ring_core_rst_n;

  kirriemuir_ec_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  kirriemuir_ec_reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_core_rst_n)
  );

  // Control and status
  wire        clear_active;
  wire [5:0]  clear_addr;
  wire        datapath_clear;
  wire        bist_mode;
  wire        bist_switch;
  wire        core_ready;
  wire        bist_active;
  wire        clear_busy;
  wire        bist_en_q;
  wire        cfg_valid;
  wire        lattice_busy;
  wire        lanes_busy;
  wire [3:0]  cfg_mu;
  wire [3:0]  cfg_muk;
  wire [2:0]  cfg_beta;
  wire [14:0] cfg_floor;
  wire [3:0]  stale;
  wire [15:0] rx_drops;
  wire [15:0] ref_drops;
  wire [15:0] sat_count;

  // SRAM test access, one set per SRAM: lanes from 0, lattice A 4, B 5
  wire [5:0]   sram_bist_en;
  wire [5:0]   sram_bist_men;
  wire [5:0]   sram_bist_wen;
  wire [5:0]   sram_bist_ren;
  wire [35:0]  sram_bist_addr;
  wire [383:0] sram_bist_din;
  wire [383:0] sram_bist_bm;
  wire [383:0] sram_q;

  // Input stage
  wire        slot_start;
  wire [1:0]  slot_carrier;
  wire [2:0]  slot_head;
  wire [23:0] slot_x;
  wire [23:0] slot_d;
  wire [31:0] slot_u_prev;
  wire [31:0] slot_step;
  wire        ub_valid;
  wire [1:0]  ub_carrier;
  wire [31:0] ub_u;
  wire [31:0] ub_step;

  kirriemuir_ec_input u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .datapath_clear (datapath_clear),
    .core_ready     (core_ready),
    .rx_tvalid      (rx_tvalid),
    .rx_tdata       (rx_tdata),
    .rx_tuser       (rx_tuser),
    .ref_tvalid     (ref_tvalid),
    .ref_tdata      (ref_tdata),
    .ref_tuser      (ref_tuser),
    .ub_valid       (ub_valid),
    .ub_carrier     (ub_carrier),
    .ub_u           (ub_u),
    .ub_step        (ub_step),
    .slot_start     (slot_start),
    .slot_carrier   (slot_carrier),
    .slot_head      (slot_head),
    .slot_x         (slot_x),
    .slot_d         (slot_d),
    .slot_u_prev    (slot_u_prev),
    .slot_step      (slot_step),
    .stale          (stale),
    .rx_drops       (rx_drops),
    .ref_drops      (ref_drops)
  );

  // Filter lanes
  // Lane 0 takes the new history word from the slot and has no whitened
  // product for its tap 0, so its hand-in u is zero.
  wire [56*LANES-1:0] old_words;
  wire [32*LANES-1:0] hand_us;
  wire [56*LANES-1:0] new_words = {old_words[56*LANES-57:0], slot_x, slot_u_prev};
  wire [32*LANES-1:0] hand_ins = {hand_us[32*LANES-33:0], 32'd0};
  wire [64*LANES-1:0] y_partials;
  wire [72*LANES-1:0] s_partials;
  wire [32*LANES-1:0] w0_his;
  wire [LANES-1:0]    lane_busy;

  kirriemuir_ec_lane u_lane [LANES-1:0] (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .datapath_clear (datapath_clear),
    .slot_start     (slot_start),
    .slot_carrier   (slot_carrier),
    .slot_head      (slot_head),
    .slot_step      (slot_step),
    .new_word_in    (new_words),
    .hand_u_in      (hand_ins),
    .old_word_out   (old_words),
    .hand_u_out     (hand_us),
    .y_partial      (y_partials),
    .s_partial      (s_partials),
    .w0_hi          (w0_his),
    .busy           (lane_busy),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .bist_mode      (bist_mode),
    .sram_bist_en   (sram_bist_en[LANES-1:0]),
    .sram_bist_men  (sram_bist_men[LANES-1:0]),
    .sram_bist_wen  (sram_bist_wen[LANES-1:0]),
    .sram_bist_ren  (sram_bist_ren[LANES-1:0]),
    .sram_bist_addr (sram_bist_addr[6*LANES-1:0]),
    .sram_bist_din  (sram_bist_din[64*LANES-1:0]),
    .sram_bist_bm   (sram_bist_bm[64*LANES-1:0]),
    .sram_q         (sram_q[64*LANES-1:0])
  );

  assign lanes_busy = |lane_busy;

  // SRAM slots between the lanes and the lattice have nothing behind them
  generate
    if (LANES < 4) begin : unused_sram
      assign sram_q[255:64*LANES] = {(256-64*LANES){1'b0}};
    end
  endgenerate

  // Combine stage
  wire        hb_valid;
  wire [1:0]  hb_carrier;
  wire [31:0] hb_s;
  wire [31:0] hb_w0;

  kirriemuir_ec_combine #(
    .LANES (LANES)
  ) u_combine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .datapath_clear (datapath_clear),
    .slot_start     (slot_start),
    .slot_carrier   (slot_carrier),
    .slot_d         (slot_d),
    .y_partials     (y_partials),
    .s_partials     (s_partials),
    .w0_hi          (w0_his[31:0]),
    .hb_valid       (hb_valid),
    .hb_carrier     (hb_carrier),
    .hb_s           (hb_s),
    .hb_w0          (hb_w0),
    .out_tvalid     (out_tvalid),
    .out_tdata      (out_tdata),
    .out_tuser      (out_tuser),
    .sat_count      (sat_count)
  );

  // Lattice
  kirriemuir_ec_lattice u_lattice (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .datapath_clear   (datapath_clear),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .bist_mode        (bist_mode),
    .slot_start       (slot_start),
    .slot_carrier     (slot_carrier),
    .slot_x           (slot_x),
    .slot_d           (slot_d),
    .hb_valid         (hb_valid),
    .hb_carrier       (hb_carrier),
    .hb_s             (hb_s),
    .hb_w0            (hb_w0),
    .ub_valid         (ub_valid),
    .ub_carrier       (ub_carrier),
    .ub_u             (ub_u),
    .ub_step          (ub_step),
    .cfg_mu           (cfg_mu),
    .cfg_muk          (cfg_muk),
    .cfg_beta         (cfg_beta),
    .cfg_floor        (cfg_floor),
    .lattice_busy     (lattice_busy),
    .sram_a_bist_en   (sram_bist_en[4]),
    .sram_a_bist_men  (sram_bist_men[4]),
    .sram_a_bist_wen  (sram_bist_wen[4]),
    .sram_a_bist_ren  (sram_bist_ren[4]),
    .sram_a_bist_addr (sram_bist_addr[29:24]),
    .sram_a_bist_din  (sram_bist_din[319:256]),
    .sram_a_bist_bm   (sram_bist_bm[319:256]),
    .sram_a_q         (sram_q[319:256]),
    .sram_b_bist_en   (sram_bist_en[5]),
    .sram_b_bist_men  (sram_bist_men[5]),
    .sram_b_bist_wen  (sram_bist_wen[5]),
    .sram_b_bist_ren  (sram_bist_ren[5]),
    .sram_b_bist_addr (sram_bist_addr[35:30]),
    .sram_b_bist_din  (sram_bist_din[383:320]),
    .sram_b_bist_bm   (sram_bist_bm[383:320]),
    .sram_b_q         (sram_q[383:320])
  );

  // Sequencing of reset, clear and BIST
  kirriemuir_ec_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bist_en_q      (bist_en_q),
    .cfg_valid      (cfg_valid),
    .lattice_busy   (lattice_busy),
    .lanes_busy     (lanes_busy),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .datapath_clear (datapath_clear),
    .bist_mode      (bist_mode),
    .bist_switch    (bist_switch),
    .core_ready     (core_ready),
    .bist_active    (bist_active),
    .clear_busy     (clear_busy)
  );

  // Configuration ring
  kirriemuir_ec_ring u_ring (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .rst_ring_n     (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .cfg_mu         (cfg_mu),
    .cfg_muk        (cfg_muk),
    .cfg_beta       (cfg_beta),
    .cfg_floor      (cfg_floor),
    .cfg_valid      (cfg_valid),
    .stale          (stale),
    .rx_drops       (rx_drops),
    .ref_drops      (ref_drops),
    .sat_count      (sat_count),
    .core_ready     (core_ready),
    .bist_active    (bist_active),
    .clear_busy     (clear_busy)
  );

  // SRAM BIST port
  kirriemuir_ec_bist #(
    .LANES (LANES)
  ) u_bist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_dout      (bist_dout),
    .bist_mode      (bist_mode),
    .bist_switch    (bist_switch),
    .bist_en_q      (bist_en_q),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .sram_bist_bm   (sram_bist_bm),
    .sram_q         (sram_q)
  );

endmodule
