// Combine stage: adds the lanes' partial sums once the last lane product is
// in, forms the cancelled output and the whitened sum S(n), and hands S(n)
// and the first coefficient to the lattice. It follows the slot by its own
// cycle count, so the output leaves a fixed 27 cycles after the port beat.
module kirriemuir_ec_combine #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                datapath_clear,

  input  wire                slot_start,
  input  wire [1:0]          slot_carrier,
  input  wire [23:0]         slot_d,

  input  wire [64*LANES-1:0] y_partials,
  input  wire [72*LANES-1:0] s_partials,
  input  wire [31:0]         w0_hi,

  output reg                 hb_valid,
  output reg  [1:0]          hb_carrier,
  output reg  [31:0]         hb_s,
  output reg  [31:0]         hb_w0,

  output reg                 out_tvalid,
  output reg  [23:0]         out_tdata,
  output reg  [1:0]          out_tuser,
  output reg  [15:0]         sat_count
);

  // Slot cycle counter
  localparam [4:0] HAND_BACK_CYCLE = 5'd21;
  localparam [4:0] LAST_CYCLE = 5'd24;

  reg [4:0] cycle_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 5'd0;
    end else if (datapath_clear) begin
      cycle_count <= 5'd0;
    end else if (slot_start) begin
      cycle_count <= 5'd1;
    end else if (cycle_count == LAST_CYCLE) begin
      cycle_count <= 5'd0;
    end else if (cycle_count != 5'd0) begin
      cycle_count <= cycle_count + 5'd1;
    end
  end

  wire hand_back_step = (cycle_count == HAND_BACK_CYCLE);
  wire subtract_step = (cycle_count == LAST_CYCLE - 5'd1);
  wire output_step = (cycle_count == LAST_CYCLE);

  // Lane sums
  // The lanes hold their sums from cycle 21 until the next slot starts,
  // so we add them where they are used rather than register them first.
  reg signed [33:0] y_total_i;
  reg signed [33:0] y_total_q;
  reg signed [37:0] s_total_i;
  reg signed [37:0] s_total_q;
  integer lane;

  always @(*) begin
    y_total_i = 34'd0;
    y_total_q = 34'd0;
    s_total_i = 38'd0;
    s_total_q = 38'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      y_total_i = y_total_i + $signed(y_partials[64*lane+32 +: 32]);
      y_total_q = y_total_q + $signed(y_partials[64*lane +: 32]);
      s_total_i = s_total_i + $signed(s_partials[72*lane+36 +: 36]);
      s_total_q = s_total_q + $signed(s_partials[72*lane +: 36]);
    end
  end

  // Hand-back to the lattice
  wire [22:0] s_high_i = s_total_i[37:15];
  wire [22:0] s_high_q = s_total_q[37:15];
  wire s_over_i = s_high_i[22:15] != {8{s_high_i[22]}};
  wire s_over_q = s_high_q[22:15] != {8{s_high_q[22]}};
  wire [15:0] s_i = s_over_i ? {s_high_i[22], {15{~s_high_i[22]}}} : s_high_i[15:0];
  wire [15:0] s_q = s_over_q ? {s_high_q[22], {15{~s_high_q[22]}}} : s_high_q[15:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hb_valid <= 1'b0;
      hb_carrier <= 2'd0;
      hb_s <= 32'd0;
      hb_w0 <= 32'd0;
    end else if (datapath_clear) begin
      hb_valid <= 1'b0;
      hb_carrier <= 2'd0;
      hb_s <= 32'd0;
      hb_w0 <= 32'd0;
    end else begin
      hb_valid <= hand_back_step;
      if (hand_back_step) begin
        hb_carrier <= slot_carrier;
        hb_s <= {s_i, s_q};
        hb_w0 <= w0_hi;
      end
    end
  end

  // Cancellation
  reg signed [33:0] v_i;
  reg signed [33:0] v_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_i <= 34'd0;
      v_q <= 34'd0;
    end else if (subtract_step) begin
      v_i <= $signed({slot_d[23:12], 15'd0}) - y_total_i;
      v_q <= $signed({slot_d[11:0], 15'd0}) - y_total_q;
    end
  end

  // Round to nearest, ties to even, then saturate
  wire round_up_i = v_i[14] & ((v_i[13:0] != 14'd0) | v_i[15]);
  wire round_up_q = v_q[14] & ((v_q[13:0] != 14'd0) | v_q[15]);
  wire [18:0] rounded_i = v_i[33:15] + {18'd0, round_up_i};
  wire [18:0] rounded_q = v_q[33:15] + {18'd0, round_up_q};
  wire out_over_i = rounded_i[18:11] != {8{rounded_i[18]}};
  wire out_over_q = rounded_q[18:11] != {8{rounded_q[18]}};
  wire [11:0] out_i = out_over_i ? {rounded_i[18], {11{~rounded_i[18]}}} : rounded_i[11:0];
  wire [11:0] out_q = out_over_q ? {rounded_q[18], {11{~rounded_q[18]}}} : rounded_q[11:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
      out_tdata <= 24'd0;
      out_tuser <= 2'd0;
    end else if (datapath_clear) begin
      out_tvalid <= 1'b0;
      out_tdata <= 24'd0;
      out_tuser <= 2'd0;
    end else begin
      out_tvalid <= output_step;
      if (output_step) begin
        out_tdata <= {out_i, out_q};
        out_tuser <= slot_carrier;
      end
    end
  end

  // Saturated outputs, status only
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_count <= 16'd0;
    end else if (output_step & (out_over_i | out_over_q) & (sat_count != 16'hffff)) begin
      sat_count <= sat_count + 16'd1;
    end
  end

endmodule
