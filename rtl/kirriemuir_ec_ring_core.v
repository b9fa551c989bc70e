// Core side of the ring crossings. It takes a published configuration when
// the synchronized request is seen, and copies the status to the ring side
// one four-phase handshake after another.
module kirriemuir_ec_ring_core (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        publish_req,
  input  wire [25:0] publish_data,
  output reg         publish_ack,

  output reg  [3:0]  cfg_mu,
  output reg  [3:0]  cfg_muk,
  output reg  [2:0]  cfg_beta,
  output reg  [14:0] cfg_floor,
  output reg         cfg_valid,

  input  wire [3:0]  stale,
  input  wire        core_ready,
  input  wire        bist_active,
  input  wire        clear_busy,
  input  wire [15:0] rx_drops,
  input  wire [15:0] ref_drops,
  input  wire [15:0] sat_count,

  output reg         status_req,
  output reg  [80:0] status_data,
  input  wire        status_ack
);

  wire publish_req_s;
  wire status_ack_s;

  kirriemuir_ec_sync u_publish_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (publish_req),
    .sync_out (publish_req_s)
  );

  kirriemuir_ec_sync u_status_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (status_ack),
    .sync_out (status_ack_s)
  );

  // configuration capture
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      publish_ack <= 1'b0;
      cfg_valid   <= 1'b0;
      cfg_mu      <= 4'h5;
      cfg_muk     <= 4'hA;
      cfg_beta    <= 3'h4;
      cfg_floor   <= 15'h0004;
    end else if (publish_req_s && !publish_ack) begin
      publish_ack <= 1'b1;
      cfg_valid   <= 1'b1;
      cfg_mu      <= publish_data[3:0];
      cfg_muk     <= publish_data[7:4];
      cfg_beta    <= publish_data[10:8];
      cfg_floor   <= publish_data[25:11];
    end else if (!publish_req_s && publish_ack) begin
      publish_ack <= 1'b0;
    end
  end

  // status launch
  reg  status_wait;
  reg  status_load;

  wire status_idle = ~status_wait & ~status_load & ~status_req & ~status_ack_s;

  // A core reset can land while the ring side is still taking the last
  // copy. We hold the request and the status word until the SRAM clear is
  // over and the old acknowledge has gone. The clear also outlasts the
  // cycles in which the freshly reset synchronizer reads the acknowledge low.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_wait <= 1'b1;
      status_load <= 1'b0;
      status_req  <= 1'b0;
    end else begin
      if (!clear_busy) begin
        status_wait <= 1'b0;
      end

      status_load <= status_idle;

      if (status_load) begin
        status_req <= 1'b1;
      end else if (status_ack_s) begin
        status_req <= 1'b0;
      end
    end
  end

  // The status word has no reset, so that a core reset cannot change it
  // under a copy the ring side is taking. It is read only after a load.
  always @(posedge clk) begin
    if (status_idle) begin
      status_data <= {bist_active, core_ready, cfg_valid, stale,
                      rx_drops, ref_drops, sat_count,
                      cfg_beta, cfg_muk, cfg_mu, cfg_floor};
    end
  end

endmodule
