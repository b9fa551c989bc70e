// Input stage: registers both streams at the port, applies the acceptance
// rules and pairs each accepted received sample with its carrier's newest
// reference. An accepted received sample issues a slot one cycle later,
// with the carrier's head pointer and the u and step that the lattice
// handed back for the carrier's previous sample. The slot outputs hold
// until the next slot.
module kirriemuir_ec_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        datapath_clear,
  input  wire        core_ready,

  input  wire        rx_tvalid,
  input  wire [23:0] rx_tdata,
  input  wire [1:0]  rx_tuser,
  input  wire        ref_tvalid,
  input  wire [23:0] ref_tdata,
  input  wire [1:0]  ref_tuser,

  input  wire        ub_valid,
  input  wire [1:0]  ub_carrier,
  input  wire [31:0] ub_u,
  input  wire [31:0] ub_step,

  output reg         slot_start,
  output reg  [1:0]  slot_carrier,
  output reg  [2:0]  slot_head,
  output reg  [23:0] slot_x,
  output reg  [23:0] slot_d,
  output reg  [31:0] slot_u_prev,
  output reg  [31:0] slot_step,

  output reg  [3:0]  stale,
  output reg  [15:0] rx_drops,
  output reg  [15:0] ref_drops
);

  localparam [4:0] STREAM_GAP = 5'd28;
  localparam [6:0] CARRIER_GAP = 7'd112;

  // Port registers
  reg        rx_valid;
  reg [23:0] rx_data;
  reg [1:0]  rx_carrier;
  reg        ref_valid;
  reg [23:0] ref_data;
  reg [1:0]  ref_carrier;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_data <= 24'd0;
      rx_carrier <= 2'd0;
      ref_valid <= 1'b0;
      ref_data <= 24'd0;
      ref_carrier <= 2'd0;
    end else begin
      rx_valid <= rx_tvalid;
      rx_data <= rx_tdata;
      rx_carrier <= rx_tuser;
      ref_valid <= ref_tvalid;
      ref_data <= ref_tdata;
      ref_carrier <= ref_tuser;
    end
  end

  // Cycles since the last accepted beat
  // Every counter holds the distance from the beat now in the port register
  // back to the last accepted one, and stops at its largest value. It starts
  // there, so the first beat after reset is never held back.
  reg  [4:0]  rx_since;
  reg  [4:0]  ref_since;
  wire [27:0] rx_carrier_since;
  wire [27:0] ref_carrier_since;

  wire [6:0] rx_carrier_count = rx_carrier_since[7*rx_carrier +: 7];
  wire [6:0] ref_carrier_count = ref_carrier_since[7*ref_carrier +: 7];

  wire rx_accept = rx_valid & core_ready & (rx_since >= STREAM_GAP) & (rx_carrier_count >= CARRIER_GAP);
  wire ref_accept = ref_valid & core_ready & (ref_since >= STREAM_GAP) & (ref_carrier_count >= CARRIER_GAP);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_since <= 5'h1f;
      ref_since <= 5'h1f;
    end else if (datapath_clear) begin
      rx_since <= 5'h1f;
      ref_since <= 5'h1f;
    end else begin
      if (rx_accept) begin
        rx_since <= 5'd1;
      end else if (rx_since != 5'h1f) begin
        rx_since <= rx_since + 5'd1;
      end
      if (ref_accept) begin
        ref_since <= 5'd1;
      end else if (ref_since != 5'h1f) begin
        ref_since <= ref_since + 5'd1;
      end
    end
  end

  genvar carrier;
  generate
    for (carrier = 0; carrier < 4; carrier = carrier + 1) begin : per_carrier
      reg [6:0] rx_count;
      reg [6:0] ref_count;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          rx_count <= 7'h7f;
          ref_count <= 7'h7f;
        end else if (datapath_clear) begin
          rx_count <= 7'h7f;
          ref_count <= 7'h7f;
        end else begin
          if (rx_accept & (rx_carrier == carrier)) begin
            rx_count <= 7'd1;
          end else if (rx_count != 7'h7f) begin
            rx_count <= rx_count + 7'd1;
          end
          if (ref_accept & (ref_carrier == carrier)) begin
            ref_count <= 7'd1;
          end else if (ref_count != 7'h7f) begin
            ref_count <= ref_count + 7'd1;
          end
        end
      end

      assign rx_carrier_since[7*carrier +: 7] = rx_count;
      assign ref_carrier_since[7*carrier +: 7] = ref_count;
    end
  endgenerate

  // Drop counters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_drops <= 16'd0;
      ref_drops <= 16'd0;
    end else begin
      if (rx_valid & ~rx_accept & (rx_drops != 16'hffff)) begin
        rx_drops <= rx_drops + 16'd1;
      end
      if (ref_valid & ~ref_accept & (ref_drops != 16'hffff)) begin
        ref_drops <= ref_drops + 16'd1;
      end
    end
  end

  // Per-carrier state
  reg [95:0]  newest_ref;
  reg [3:0]   fresh_ref;
  reg [11:0]  head;
  reg [127:0] u_prev;
  reg [127:0] step_prev;
  integer     index;

  wire same_carrier_ref = ref_accept & (ref_carrier == rx_carrier);
  wire [23:0] paired_ref = same_carrier_ref ? ref_data : newest_ref[24*rx_carrier +: 24];
  wire fresh = same_carrier_ref | fresh_ref[rx_carrier];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_ref <= 96'd0;
      fresh_ref <= 4'd0;
      head <= 12'd0;
    end else if (datapath_clear) begin
      newest_ref <= 96'd0;
      fresh_ref <= 4'd0;
      head <= 12'd0;
    end else begin
      for (index = 0; index < 4; index = index + 1) begin
        if (ref_accept & (ref_carrier == index)) begin
          newest_ref[24*index +: 24] <= ref_data;
          fresh_ref[index] <= 1'b1;
        end
        if (rx_accept & (rx_carrier == index)) begin
          fresh_ref[index] <= 1'b0;
          head[3*index +: 3] <= head[3*index +: 3] + 3'd1;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u_prev <= 128'd0;
      step_prev <= 128'd0;
    end else if (datapath_clear) begin
      u_prev <= 128'd0;
      step_prev <= 128'd0;
    end else begin
      for (index = 0; index < 4; index = index + 1) begin
        if (ub_valid & (ub_carrier == index)) begin
          u_prev[32*index +: 32] <= ub_u;
          step_prev[32*index +: 32] <= ub_step;
        end
      end
    end
  end

  // Stale reference flags, status only
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 4'd0;
    end else if (rx_accept & ~fresh) begin
      stale[rx_carrier] <= 1'b1;
    end
  end

  // Slot issue
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_carrier <= 2'd0;
      slot_head <= 3'd0;
      slot_x <= 24'd0;
      slot_d <= 24'd0;
      slot_u_prev <= 32'd0;
      slot_step <= 32'd0;
    end else if (datapath_clear) begin
      slot_start <= 1'b0;
      slot_carrier <= 2'd0;
      slot_head <= 3'd0;
      slot_x <= 24'd0;
      slot_d <= 24'd0;
      slot_u_prev <= 32'd0;
      slot_step <= 32'd0;
    end else begin
      slot_start <= rx_accept;
      if (rx_accept) begin
        slot_carrier <= rx_carrier;
        slot_head <= head[3*rx_carrier +: 3];
        slot_x <= paired_ref;
        slot_d <= rx_data;
        slot_u_prev <= u_prev[32*rx_carrier +: 32];
        slot_step <= step_prev[32*rx_carrier +: 32];
      end
    end
  end

endmodule
