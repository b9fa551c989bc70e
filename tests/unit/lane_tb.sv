// Unit test of the input stage, the lanes and the combine stage
`timescale 1ns/1ps

module lane_tb;

  localparam LANES = 3;
  localparam TAPS = 8 * LANES;
  localparam SAMPLES = 480;

  // Clock and reset
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  real half_period = 3.571;

  always #(half_period) clk = ~clk;

  // Stimulus
  reg        core_ready = 1'b0;
  reg        clear_active = 1'b0;
  reg [5:0]  clear_addr = 6'd0;
  reg        rx_tvalid = 1'b0;
  reg [23:0] rx_tdata = 24'd0;
  reg [1:0]  rx_tuser = 2'd0;
  reg        ref_tvalid = 1'b0;
  reg [23:0] ref_tdata = 24'd0;
  reg [1:0]  ref_tuser = 2'd0;
  reg        ub_valid = 1'b0;
  reg [1:0]  ub_carrier = 2'd0;
  reg [31:0] ub_u = 32'd0;
  reg [31:0] ub_step = 32'd0;

  // Units under test, wired as the top level wires them
  wire        slot_start;
  wire [1:0]  slot_carrier;
  wire [2:0]  slot_head;
  wire [23:0] slot_x;
  wire [23:0] slot_d;
  wire [31:0] slot_u_prev;
  wire [31:0] slot_step;
  wire [3:0]  stale;
  wire [15:0] rx_drops;
  wire [15:0] ref_drops;

  kirriemuir_ec_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .datapath_clear (1'b0),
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

  wire [56*LANES-1:0] old_words;
  wire [32*LANES-1:0] hand_us;
  wire [56*LANES-1:0] new_words = {old_words[56*LANES-57:0], slot_x, slot_u_prev};
  wire [32*LANES-1:0] hand_ins = {hand_us[32*LANES-33:0], 32'd0};
  wire [64*LANES-1:0] y_partials;
  wire [72*LANES-1:0] s_partials;
  wire [32*LANES-1:0] w0_his;
  wire [LANES-1:0]    lane_busy;
  wire [64*LANES-1:0] sram_q;

  kirriemuir_ec_lane u_lane [LANES-1:0] (
    .clk            (clk),
    .rst_n          (rst_n),
    .datapath_clear (1'b0),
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
    .bist_mode      (1'b0),
    .sram_bist_en   ({LANES{1'b0}}),
    .sram_bist_men  ({LANES{1'b0}}),
    .sram_bist_wen  ({LANES{1'b0}}),
    .sram_bist_ren  ({LANES{1'b0}}),
    .sram_bist_addr ({6*LANES{1'b0}}),
    .sram_bist_din  ({64*LANES{1'b0}}),
    .sram_bist_bm   ({64*LANES{1'b0}}),
    .sram_q         (sram_q)
  );

  wire        hb_valid;
  wire [1:0]  hb_carrier;
  wire [31:0] hb_s;
  wire [31:0] hb_w0;
  wire        out_tvalid;
  wire [23:0] out_tdata;
  wire [1:0]  out_tuser;
  wire [15:0] sat_count;

  kirriemuir_ec_combine #(
    .LANES (LANES)
  ) u_combine (
    .clk            (clk),
    .rst_n          (rst_n),
    .datapath_clear (1'b0),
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

  // Reference arithmetic
  function automatic longint sat(input longint value, input integer bits);
    longint top;
    top = (64'sd1 <<< (bits - 1)) - 1;
    if (value > top) begin
      sat = top;
    end else if (value < -top - 1) begin
      sat = -top - 1;
    end else begin
      sat = value;
    end
  endfunction

  function automatic longint part12(input logic [11:0] bits);
    part12 = longint'($signed(bits));
  endfunction

  function automatic longint part16(input logic [15:0] bits);
    part16 = longint'($signed(bits));
  endfunction

  function automatic longint rne15(input longint value);
    longint quotient;
    longint remainder;
    quotient = value >>> 15;
    remainder = value - (quotient <<< 15);
    if (remainder > 16384 || (remainder == 16384 && quotient[0])) begin
      quotient = quotient + 1;
    end
    rne15 = quotient;
  endfunction

  // Reference state per carrier
  longint w_i [4][TAPS];
  longint w_q [4][TAPS];
  longint x_i [4][TAPS];
  longint x_q [4][TAPS];
  longint u_i [4][TAPS];
  longint u_q [4][TAPS];
  longint last_u_i [4];
  longint last_u_q [4];
  longint last_step_i [4];
  longint last_step_q [4];
  longint newest_ref [4];
  bit     fresh_ref [4];
  bit     stale_model [4];

  // Expected results, in order of acceptance
  typedef struct {
    int     carrier;
    longint port_cycle;
    longint out_i;
    longint out_q;
    bit     saturated;
    longint s_i;
    longint s_q;
    longint w0_i;
    longint w0_q;
    longint lane_y_i [LANES];
    longint lane_y_q [LANES];
    longint lane_s_i [LANES];
    longint lane_s_q [LANES];
  } expect_t;

  expect_t expect_out [$];
  expect_t expect_hb [$];
  expect_t expect_lane [$];

  // The reference of one accepted received sample
  task automatic accept_sample(input int carrier, input longint port_cycle, input logic [23:0] x, input logic [23:0] d);
    expect_t result;
    longint acc_y_i;
    longint acc_y_q;
    longint acc_s_i;
    longint acc_s_q;
    longint h_i;
    longint h_q;
    longint step_i;
    longint step_q;
    longint v_i;
    longint v_q;
    longint r_i;
    longint r_q;
    int lane;

    for (int k = TAPS - 1; k > 0; k--) begin
      x_i[carrier][k] = x_i[carrier][k-1];
      x_q[carrier][k] = x_q[carrier][k-1];
      u_i[carrier][k] = u_i[carrier][k-1];
      u_q[carrier][k] = u_q[carrier][k-1];
    end
    x_i[carrier][0] = part12(x[23:12]);
    x_q[carrier][0] = part12(x[11:0]);
    u_i[carrier][0] = last_u_i[carrier];
    u_q[carrier][0] = last_u_q[carrier];
    step_i = last_step_i[carrier];
    step_q = last_step_q[carrier];

    result.carrier = carrier;
    result.port_cycle = port_cycle;
    acc_y_i = 0;
    acc_y_q = 0;
    acc_s_i = 0;
    acc_s_q = 0;
    for (lane = 0; lane < LANES; lane++) begin
      result.lane_y_i[lane] = 0;
      result.lane_y_q[lane] = 0;
      result.lane_s_i[lane] = 0;
      result.lane_s_q[lane] = 0;
    end

    // u_i[k] holds u(n-1-k), so u(n-k) is u_i[k-1]
    for (int k = 0; k < TAPS; k++) begin
      w_i[carrier][k] = sat(w_i[carrier][k] + ((step_i * u_i[carrier][k] + step_q * u_q[carrier][k]) >>> 4), 24);
      w_q[carrier][k] = sat(w_q[carrier][k] + ((step_q * u_i[carrier][k] - step_i * u_q[carrier][k]) >>> 4), 24);
      h_i = w_i[carrier][k] >>> 8;
      h_q = w_q[carrier][k] >>> 8;
      lane = k / 8;
      result.lane_y_i[lane] += h_i * x_i[carrier][k] - h_q * x_q[carrier][k];
      result.lane_y_q[lane] += h_i * x_q[carrier][k] + h_q * x_i[carrier][k];
      if (k > 0) begin
        result.lane_s_i[lane] += h_i * u_i[carrier][k-1] - h_q * u_q[carrier][k-1];
        result.lane_s_q[lane] += h_i * u_q[carrier][k-1] + h_q * u_i[carrier][k-1];
      end
    end
    for (lane = 0; lane < LANES; lane++) begin
      acc_y_i += result.lane_y_i[lane];
      acc_y_q += result.lane_y_q[lane];
      acc_s_i += result.lane_s_i[lane];
      acc_s_q += result.lane_s_q[lane];
    end

    v_i = (part12(d[23:12]) <<< 15) - acc_y_i;
    v_q = (part12(d[11:0]) <<< 15) - acc_y_q;
    r_i = rne15(v_i);
    r_q = rne15(v_q);
    result.out_i = sat(r_i, 12);
    result.out_q = sat(r_q, 12);
    result.saturated = (result.out_i != r_i) || (result.out_q != r_q);
    result.s_i = sat(acc_s_i >>> 15, 16);
    result.s_q = sat(acc_s_q >>> 15, 16);
    result.w0_i = w_i[carrier][0] >>> 8;
    result.w0_q = w_q[carrier][0] >>> 8;
    expect_out.push_back(result);
    expect_hb.push_back(result);
    expect_lane.push_back(result);
  endtask

  // Cycle count and checks
  longint cycle = 0;
  int errors = 0;
  int checked_out = 0;
  int checked_lane = 0;
  int saturated_seen = 0;
  longint slot_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && slot_start) begin
      slot_cycle.push_back(cycle);
    end
  end

  // Lane partial sums are final from cycle 21 of the slot
  always @(posedge clk) begin
    expect_t e;
    if (rst_n && slot_cycle.size() > 0 && cycle == slot_cycle[0] + 21) begin
      void'(slot_cycle.pop_front());
      e = expect_lane.pop_front();
      for (int lane = 0; lane < LANES; lane++) begin
        if ($signed(y_partials[64*lane+32 +: 32]) !== e.lane_y_i[lane] ||
            $signed(y_partials[64*lane +: 32]) !== e.lane_y_q[lane] ||
            $signed(s_partials[72*lane+36 +: 36]) !== e.lane_s_i[lane] ||
            $signed(s_partials[72*lane +: 36]) !== e.lane_s_q[lane]) begin
          $display("LANE MISMATCH lane %0d carrier %0d: y %0d %0d s %0d %0d, expected y %0d %0d s %0d %0d", lane, e.carrier,
                   $signed(y_partials[64*lane+32 +: 32]), $signed(y_partials[64*lane +: 32]),
                   $signed(s_partials[72*lane+36 +: 36]), $signed(s_partials[72*lane +: 36]),
                   e.lane_y_i[lane], e.lane_y_q[lane], e.lane_s_i[lane], e.lane_s_q[lane]);
          errors++;
        end
        $display("LANE %0d %0d %0d %0d %0d %0d", e.port_cycle, lane,
                 $signed(y_partials[64*lane+32 +: 32]), $signed(y_partials[64*lane +: 32]),
                 $signed(s_partials[72*lane+36 +: 36]), $signed(s_partials[72*lane +: 36]));
      end
      checked_lane++;
    end
  end

  always @(posedge clk) begin
    expect_t e;
    if (rst_n && hb_valid) begin
      e = expect_hb.pop_front();
      if (hb_carrier !== e.carrier || $signed(hb_s[31:16]) !== e.s_i || $signed(hb_s[15:0]) !== e.s_q ||
          $signed(hb_w0[31:16]) !== e.w0_i || $signed(hb_w0[15:0]) !== e.w0_q) begin
        $display("HAND-BACK MISMATCH carrier %0d: s %0d %0d w0 %0d %0d, expected carrier %0d s %0d %0d w0 %0d %0d",
                 hb_carrier, $signed(hb_s[31:16]), $signed(hb_s[15:0]), $signed(hb_w0[31:16]), $signed(hb_w0[15:0]),
                 e.carrier, e.s_i, e.s_q, e.w0_i, e.w0_q);
        errors++;
      end
      if (cycle - e.port_cycle != 24) begin
        $display("HAND-BACK AT %0d cycles after the port beat, expected 24", cycle - e.port_cycle);
        errors++;
      end
      $display("HB %0d %0d %0d %0d %0d %0d", e.port_cycle, hb_carrier, $signed(hb_s[31:16]), $signed(hb_s[15:0]),
               $signed(hb_w0[31:16]), $signed(hb_w0[15:0]));
    end
  end

  always @(posedge clk) begin
    expect_t e;
    if (rst_n && out_tvalid) begin
      if (expect_out.size() == 0) begin
        $display("UNEXPECTED OUTPUT at cycle %0d", cycle);
        errors++;
      end else begin
        e = expect_out.pop_front();
        if (out_tuser !== e.carrier || $signed(out_tdata[23:12]) !== e.out_i || $signed(out_tdata[11:0]) !== e.out_q) begin
          $display("OUTPUT MISMATCH carrier %0d: %0d %0d, expected carrier %0d %0d %0d", out_tuser,
                   $signed(out_tdata[23:12]), $signed(out_tdata[11:0]), e.carrier, e.out_i, e.out_q);
          errors++;
        end
        if (cycle - e.port_cycle != 27) begin
          $display("OUTPUT SEEN %0d cycles after the port beat, expected 27", cycle - e.port_cycle);
          errors++;
        end
        saturated_seen += e.saturated;
        checked_out++;
        $display("OUT %0d %0d %0d %0d", e.port_cycle, out_tuser, $signed(out_tdata[23:12]), $signed(out_tdata[11:0]));
      end
    end
  end

  // Input rules of the reference
  longint rx_last = -1000;
  longint ref_last = -1000;
  longint rx_carrier_last [4];
  longint ref_carrier_last [4];
  int rx_drops_model = 0;
  int ref_drops_model = 0;
  bit ready_seen = 0;

  // Seen at the port edge: the reference beat first, then the received beat
  always @(posedge clk) begin
    bit ref_ok;
    bit rx_ok;
    logic [23:0] x;
    if (rst_n) begin
      if (ub_valid) begin
        $display("UB %0d %0d %08x %08x", cycle, ub_carrier, ub_u, ub_step);
        last_u_i[ub_carrier] = part16(ub_u[31:16]);
        last_u_q[ub_carrier] = part16(ub_u[15:0]);
        last_step_i[ub_carrier] = part16(ub_step[31:16]);
        last_step_q[ub_carrier] = part16(ub_step[15:0]);
      end
      if (core_ready && !ready_seen) begin
        $display("READY %0d", cycle);
        ready_seen = 1;
      end
      ref_ok = ref_tvalid && core_ready && (cycle - ref_last >= 28) && (cycle - ref_carrier_last[ref_tuser] >= 112);
      rx_ok = rx_tvalid && core_ready && (cycle - rx_last >= 28) && (cycle - rx_carrier_last[rx_tuser] >= 112);
      if (ref_tvalid) begin
        $display("REF %0d %0d %06x", cycle, ref_tuser, ref_tdata);
      end
      if (rx_tvalid) begin
        $display("RX %0d %0d %06x", cycle, rx_tuser, rx_tdata);
      end
      if (ref_ok) begin
        ref_last = cycle;
        ref_carrier_last[ref_tuser] = cycle;
        newest_ref[ref_tuser] = ref_tdata;
        fresh_ref[ref_tuser] = 1;
      end else if (ref_tvalid) begin
        ref_drops_model++;
      end
      if (rx_ok) begin
        rx_last = cycle;
        rx_carrier_last[rx_tuser] = cycle;
        if (!fresh_ref[rx_tuser]) begin
          stale_model[rx_tuser] = 1;
        end
        fresh_ref[rx_tuser] = 0;
        x = newest_ref[rx_tuser];
        accept_sample(rx_tuser, cycle, x, rx_tdata);
      end else if (rx_tvalid) begin
        rx_drops_model++;
      end
    end
  end

  // Hand-back of u(n) and step(n), as the lattice would, 60 cycles after
  // the slot. Carriers 0 and 1 take small steps, which keep most outputs
  // clear of the clamp, carrier 2 larger ones and carrier 3 now and then a
  // full-scale step that drives coefficients into their clamp.
  longint handback_cycle [$];
  int handback_carrier [$];

  always @(posedge clk) begin
    if (rst_n && slot_start) begin
      handback_cycle.push_back(cycle + 60);
      handback_carrier.push_back(slot_carrier);
    end
  end

  function automatic logic [15:0] random_part(input int bits);
    int value;
    value = $urandom_range((1 << bits) - 1) - (1 << (bits - 1));
    random_part = value[15:0];
  endfunction

  int carrier_back;

  always @(negedge clk) begin
    ub_valid <= 1'b0;
    if (handback_cycle.size() > 0 && cycle == handback_cycle[0]) begin
      void'(handback_cycle.pop_front());
      ub_valid <= 1'b1;
      carrier_back = handback_carrier.pop_front();
      ub_carrier <= carrier_back[1:0];
      ub_u <= {random_part(16), random_part(16)};
      if (carrier_back == 3 && $urandom_range(7) == 0) begin
        ub_step <= {random_part(16), random_part(16)};
      end else if (carrier_back >= 2) begin
        ub_step <= {random_part(9), random_part(9)};
      end else begin
        ub_step <= {random_part(6), random_part(6)};
      end
    end
  end

  // Received and reference beats
  task automatic beat_rx(input int carrier, input logic [23:0] data);
    rx_tvalid <= 1'b1;
    rx_tuser <= carrier[1:0];
    rx_tdata <= data;
  endtask

  task automatic beat_ref(input int carrier, input logic [23:0] data);
    ref_tvalid <= 1'b1;
    ref_tuser <= carrier[1:0];
    ref_tdata <= data;
  endtask

  int tick = 0;

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      tick++;
      rx_tvalid <= 1'b0;
      ref_tvalid <= 1'b0;
    end
  endtask

  int seed = 1;
  int sample;
  int carrier;
  int gap;
  int ref_ahead;
  int rx_tick;
  int ref_tick = -1000;
  int ref_carrier_tick [4] = '{-1000, -1000, -1000, -1000};
  int ahead_limit;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    for (int c = 0; c < 4; c++) begin
      rx_carrier_last[c] = -1000;
      ref_carrier_last[c] = -1000;
    end

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;

    // Zero the SRAMs, as the control unit does after reset
    @(negedge clk);
    clear_active <= 1'b1;
    for (int address = 0; address < 64; address++) begin
      clear_addr <= address[5:0];
      @(negedge clk);
    end
    clear_active <= 1'b0;

    // Beats before the core is ready are dropped
    idle(5);
    beat_rx(1, 24'h123456);
    beat_ref(1, 24'h654321);
    idle(40);
    core_ready <= 1'b1;
    idle(10);

    // Four carriers in turn at the highest rate. References come up to
    // seven cycles ahead of their sample or in the same cycle, spaced so
    // that the rules keep them. Carrier 0 never misses one, the others now
    // and then do and go stale.
    for (sample = 0; sample < SAMPLES; sample++) begin
      carrier = sample % 4;
      gap = ($urandom_range(3) == 0) ? $urandom_range(6) : 0;
      rx_tick = tick + 28 + gap;
      ahead_limit = rx_tick - ref_tick - 28;
      if (rx_tick - ref_carrier_tick[carrier] - 112 < ahead_limit) begin
        ahead_limit = rx_tick - ref_carrier_tick[carrier] - 112;
      end
      if (ahead_limit > 7) begin
        ahead_limit = 7;
      end
      if (ahead_limit < 0 || (carrier != 0 && $urandom_range(7) == 0)) begin
        idle(28 + gap);
      end else begin
        ref_ahead = $urandom_range(ahead_limit);
        ref_tick = rx_tick - ref_ahead;
        ref_carrier_tick[carrier] = ref_tick;
        if (ref_ahead > 0) begin
          idle(28 + gap - ref_ahead);
          beat_ref(carrier, $urandom);
          idle(ref_ahead);
        end else begin
          idle(28 + gap);
          beat_ref(carrier, $urandom);
        end
      end
      beat_rx(carrier, $urandom);

      // Beats that the rules drop: one too soon on the stream, one too
      // soon for the carrier
      if (sample == 100) begin
        idle(27);
        beat_rx(2, $urandom);
        beat_ref(3, $urandom);
        ref_tick = tick;
      end
      if (sample == 201) begin
        idle(30);
        beat_rx(carrier, $urandom);
        beat_ref(carrier, $urandom);
        ref_tick = tick;
      end
    end
    idle(200);

    if (expect_out.size() != 0) begin
      $display("MISSING OUTPUTS: %0d", expect_out.size());
      errors++;
    end
    if (rx_drops !== rx_drops_model || ref_drops !== ref_drops_model) begin
      $display("DROP COUNT MISMATCH rx %0d ref %0d, expected %0d %0d", rx_drops, ref_drops, rx_drops_model, ref_drops_model);
      errors++;
    end
    for (int c = 0; c < 4; c++) begin
      if (stale[c] !== stale_model[c]) begin
        $display("STALE MISMATCH carrier %0d", c);
        errors++;
      end
    end
    if (sat_count !== saturated_seen) begin
      $display("SATURATION COUNT MISMATCH %0d, expected %0d", sat_count, saturated_seen);
      errors++;
    end
    $display("checked %0d outputs, %0d lane sums, %0d saturated, drops rx %0d ref %0d, stale %b",
             checked_out, checked_lane, saturated_seen, rx_drops, ref_drops, stale);
    if (errors == 0 && checked_out == SAMPLES) begin
      $display("TEST PASS");
    end else begin
      $fatal(1, "TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2000000.0);
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
