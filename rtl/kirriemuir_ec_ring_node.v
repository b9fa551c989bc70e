// Ring side of the node. Every byte leaves one ring_clk cycle after it
// arrives, and a frame addressed to this node is marked taken, answered or
// written on the way through. STEP and FLOOR reach the core through a
// publish register and a four-phase handshake, and the core's status comes
// back the same way into read-only copies.
module kirriemuir_ec_ring_node (
  input  wire        ring_clk,
  input  wire        rst_ring_n,

  input  wire [5:0]  ring_node_id,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output reg         ring_out_valid,
  output reg  [7:0]  ring_out_data,

  output reg         publish_req,
  output reg  [25:0] publish_data,
  input  wire        publish_ack,
  input  wire        core_cfg_valid,

  input  wire        status_req,
  input  wire [80:0] status_data,
  output reg         status_ack
);

  localparam [7:0] ADDR_ID           = 8'h00;
  localparam [7:0] ADDR_STEP         = 8'h01;
  localparam [7:0] ADDR_FLOOR        = 8'h02;
  localparam [7:0] ADDR_FLAGS        = 8'h03;
  localparam [7:0] ADDR_RX_DROPS     = 8'h04;
  localparam [7:0] ADDR_REF_DROPS    = 8'h05;
  localparam [7:0] ADDR_SAT_COUNT    = 8'h06;
  localparam [7:0] ADDR_ACTIVE_STEP  = 8'h07;
  localparam [7:0] ADDR_ACTIVE_FLOOR = 8'h08;
  localparam [7:0] ADDR_PUBLISH      = 8'h09;

  localparam [15:0] BLOCK_ID    = 16'h4B45;
  localparam [10:0] STEP_RESET  = 11'h4A5;
  localparam [14:0] FLOOR_RESET = 15'h0004;

  wire publish_ack_s;
  wire core_cfg_valid_s;
  wire status_req_s;

  kirriemuir_ec_sync u_publish_ack_sync (
    .clk      (ring_clk),
    .rst_n    (rst_ring_n),
    .async_in (publish_ack),
    .sync_out (publish_ack_s)
  );

  kirriemuir_ec_sync u_cfg_valid_sync (
    .clk      (ring_clk),
    .rst_n    (rst_ring_n),
    .async_in (core_cfg_valid),
    .sync_out (core_cfg_valid_s)
  );

  kirriemuir_ec_sync u_status_req_sync (
    .clk      (ring_clk),
    .rst_n    (rst_ring_n),
    .async_in (status_req),
    .sync_out (status_req_s)
  );

  // frame position
  reg       live;
  reg       after_idle;
  reg [2:0] position;
  reg       taken;
  reg       write_frame;
  reg [7:0] reg_addr;
  reg [6:0] data_high;
  reg [7:0] read_low;

  wire header = ring_in_valid & after_idle;
  wire match  = header & ~ring_in_data[6] & (ring_in_data[5:0] == ring_node_id);
  wire body   = ring_in_valid & ~header & taken;

  wire read_high  = body & ~write_frame & (position == 3'd2);
  wire read_last  = body & ~write_frame & (position == 3'd3);
  wire write_last = body & write_frame & (position == 3'd3);

  always @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      live        <= 1'b0;
      after_idle  <= 1'b0;
      position    <= 3'd0;
      taken       <= 1'b0;
      write_frame <= 1'b0;
      reg_addr    <= 8'd0;
      data_high   <= 7'd0;
    end else begin
      after_idle <= ~ring_in_valid;

      if (!ring_in_valid) begin
        live <= 1'b1;
      end

      if (!ring_in_valid) begin
        taken <= 1'b0;
      end else if (header) begin
        taken       <= match;
        write_frame <= ring_in_data[7];
      end

      if (header) begin
        position <= 3'd1;
      end else if (ring_in_valid && position != 3'd4) begin
        position <= position + 3'd1;
      end

      if (body && position == 3'd1) begin
        reg_addr <= ring_in_data;
      end

      if (body && position == 3'd2) begin
        data_high <= ring_in_data[6:0];
      end
    end
  end

  // registers
  reg  [10:0] step_reg;
  reg  [14:0] floor_reg;
  reg  [80:0] status_copy;
  reg         publish_busy;
  reg         publish_pending;

  wire write_step  = write_last & (reg_addr == ADDR_STEP);
  wire write_floor = write_last & (reg_addr == ADDR_FLOOR);

  always @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      step_reg  <= STEP_RESET;
      floor_reg <= FLOOR_RESET;
    end else begin
      if (write_step) begin
        step_reg <= {data_high[2:0], ring_in_data};
      end
      if (write_floor) begin
        floor_reg <= {data_high[6:0], ring_in_data};
      end
    end
  end

  // register read
  reg [15:0] read_value;

  always @(*) begin
    case (reg_addr)
      ADDR_ID:           read_value = BLOCK_ID;
      ADDR_STEP:         read_value = {5'd0, step_reg};
      ADDR_FLOOR:        read_value = {1'b0, floor_reg};
      ADDR_FLAGS:        read_value = {9'd0, status_copy[80:74]};
      ADDR_RX_DROPS:     read_value = status_copy[73:58];
      ADDR_REF_DROPS:    read_value = status_copy[57:42];
      ADDR_SAT_COUNT:    read_value = status_copy[41:26];
      ADDR_ACTIVE_STEP:  read_value = {5'd0, status_copy[25:15]};
      ADDR_ACTIVE_FLOOR: read_value = {1'b0, status_copy[14:0]};
      ADDR_PUBLISH:      read_value = {14'd0, publish_pending, publish_busy};
      default:           read_value = 16'd0;
    endcase
  end

  // forwarding
  always @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
      read_low       <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid & live;

      if (!ring_in_valid || !live) begin
        ring_out_data <= 8'd0;
      end else if (match) begin
        ring_out_data <= ring_in_data | 8'h40;
      end else if (read_high) begin
        ring_out_data <= read_value[15:8];
      end else if (read_last) begin
        ring_out_data <= read_low;
      end else begin
        ring_out_data <= ring_in_data;
      end

      if (read_high) begin
        read_low <= read_value[7:0];
      end
    end
  end

  // publish handshake
  reg publish_boot;
  reg publish_load;
  reg publish_acked;

  wire publish_want  = publish_pending | publish_boot | ~core_cfg_valid_s;
  wire publish_start = publish_want & ~publish_busy;

  // The core's own request is the level of its cfg_valid, low from core
  // reset until it has taken a configuration.
  always @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      publish_boot    <= 1'b1;
      publish_pending <= 1'b0;
      publish_busy    <= 1'b0;
      publish_load    <= 1'b0;
      publish_req     <= 1'b0;
      publish_acked   <= 1'b0;
    end else begin
      if (publish_start) begin
        publish_boot <= 1'b0;
      end

      if (write_step || write_floor) begin
        publish_pending <= 1'b1;
      end else if (publish_start) begin
        publish_pending <= 1'b0;
      end

      publish_load <= publish_start;

      if (publish_load) begin
        publish_req <= 1'b1;
      end else if (publish_req && publish_ack_s) begin
        publish_req <= 1'b0;
      end

      if (publish_req && publish_ack_s) begin
        publish_acked <= 1'b1;
      end else if (!publish_ack_s) begin
        publish_acked <= 1'b0;
      end

      if (publish_start) begin
        publish_busy <= 1'b1;
      end else if (publish_acked && !publish_ack_s) begin
        publish_busy <= 1'b0;
      end
    end
  end

  // Ring reset leaves the publish register alone. A core that saw the
  // request just before the reset must still take a steady value.
  always @(posedge ring_clk) begin
    if (publish_start) begin
      publish_data <= {floor_reg, step_reg};
    end
  end

  // status copy
  always @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_ack  <= 1'b0;
      status_copy <= 81'd0;
    end else if (status_req_s && !status_ack) begin
      status_ack  <= 1'b1;
      status_copy <= status_data;
    end else if (!status_req_s && status_ack) begin
      status_ack <= 1'b0;
    end
  end

endmodule
