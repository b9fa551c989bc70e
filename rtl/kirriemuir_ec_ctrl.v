// Core control. After core reset, and again after every BIST session, we
// write zeros to the 64 words of every SRAM, and the core is ready once that
// clear is over and a configuration is held. A BIST session stops the core at
// once, lets the frames in flight drain and hands the SRAMs to the BIST port
// exactly 192 cycles after bist_en was first seen high.
module kirriemuir_ec_ctrl (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       bist_en_q,
  input  wire       cfg_valid,
  input  wire       lattice_busy,
  input  wire       lanes_busy,

  output reg        clear_active,
  output reg  [5:0] clear_addr,
  output reg        datapath_clear,
  output reg        bist_mode,
  output wire       bist_switch,
  output wire       core_ready,
  output wire       bist_active,
  output wire       clear_busy
);

  // bist_en_q rises at the port edge e0 where bist_en is first seen high, so
  // the count stands at 191 just before edge e0 + 192, the switch.
  localparam [7:0] SWITCH_COUNT = 8'd191;

  reg       bist_en_d;
  reg       session;
  reg [7:0] bist_count;
  reg       ready_q;
  reg       clear_hold;

  wire count_done = (bist_count == SWITCH_COUNT + 8'd1);
  wire switch_now = bist_en_q & (bist_count == SWITCH_COUNT);
  wire drained    = ~(lattice_busy | lanes_busy);

  // We leave on the delayed bist_en, so bist_mode is still high when the
  // owners load the data of a read presented just before bist_en fell. A
  // session left before the switch also waits for the drain, because the
  // SRAM clear must not meet a frame in flight.
  wire leave = session & ~bist_en_d & (bist_mode | drained);

  // session timing
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_d      <= 1'b0;
      session        <= 1'b0;
      bist_count     <= 8'd0;
      bist_mode      <= 1'b0;
      datapath_clear <= 1'b0;
    end else begin
      bist_en_d      <= bist_en_q;
      datapath_clear <= leave;

      if (bist_en_q) begin
        session <= 1'b1;
      end else if (leave) begin
        session <= 1'b0;
      end

      if (!bist_en_q) begin
        bist_count <= 8'd0;
      end else if (!count_done) begin
        bist_count <= bist_count + 8'd1;
      end

      if (switch_now) begin
        bist_mode <= 1'b1;
      end else if (leave) begin
        bist_mode <= 1'b0;
      end
    end
  end

  // SRAM clear
  // The SRAMs forbid any access in the cycle before and the cycle after
  // A_BIST_EN changes. The macros see it fall at the edge after leave, so
  // the clear waits one cycle in clear_hold before its first write.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_hold   <= 1'b0;
      clear_active <= 1'b1;
      clear_addr   <= 6'd0;
    end else if (leave) begin
      clear_hold   <= 1'b1;
      clear_addr   <= 6'd0;
    end else if (clear_hold) begin
      clear_hold   <= 1'b0;
      clear_active <= 1'b1;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 6'd1;
      if (clear_addr == 6'd63) begin
        clear_active <= 1'b0;
      end
    end
  end

  // readiness
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= cfg_valid & ~clear_hold & ~clear_active & ~session & ~bist_en_q;
    end
  end

  // Beats are judged one edge after the port, so gating with bist_en_q
  // drops the beat that arrives with the first high bist_en.
  assign core_ready  = ready_q & ~bist_en_q;
  assign bist_active = bist_mode;
  assign bist_switch = switch_now;
  assign clear_busy  = clear_active;

  // drain check
  assert property (@(posedge clk) disable iff (!rst_n) switch_now |-> drained);

endmodule
