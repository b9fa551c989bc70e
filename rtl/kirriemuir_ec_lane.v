// One filter lane: eight taps of the canceller for every carrier, with their
// coefficients and history in one single-port SRAM. A slot reads the oldest
// history word (handed to the next lane), then each tap's history word and
// coefficient in turn. The full-rate multiplier alternates between the
// coefficient update and the whitened product, the half-rate one forms the
// output product, and the updated coefficients and the new history word are
// written back after the last read.
module kirriemuir_ec_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         datapath_clear,

  input  wire         slot_start,
  input  wire [1:0]   slot_carrier,
  input  wire [2:0]   slot_head,
  input  wire [31:0]  slot_step,

  input  wire [55:0]  new_word_in,
  input  wire [31:0]  hand_u_in,
  output wire [55:0]  old_word_out,
  output wire [31:0]  hand_u_out,

  output wire [63:0]  y_partial,
  output wire [71:0]  s_partial,
  output wire [31:0]  w0_hi,
  output wire         busy,

  input  wire         clear_active,
  input  wire [5:0]   clear_addr,
  input  wire         bist_mode,
  input  wire         sram_bist_en,
  input  wire         sram_bist_men,
  input  wire         sram_bist_wen,
  input  wire         sram_bist_ren,
  input  wire [5:0]   sram_bist_addr,
  input  wire [63:0]  sram_bist_din,
  input  wire [63:0]  sram_bist_bm,
  output wire [63:0]  sram_q
);

  // Slot cycle counter
  localparam [4:0] LAST_CYCLE = 5'd24;

  reg  [4:0] cycle_count;
  reg  [4:0] count_next;
  wire [4:0] cycle = slot_start ? 5'd0 : cycle_count;
  wire       active = slot_start | (cycle_count != 5'd0);

  always @(*) begin
    if (datapath_clear) begin
      count_next = 5'd0;
    end else if (slot_start) begin
      count_next = 5'd1;
    end else if ((cycle_count == LAST_CYCLE) | (cycle_count == 5'd0)) begin
      count_next = 5'd0;
    end else begin
      count_next = cycle_count + 5'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 5'd0;
    end else begin
      cycle_count <= count_next;
    end
  end

  assign busy = active;

  // SRAM cycle decode
  wire read_cycle = active & (cycle <= 5'd15);
  wire history_write = (cycle_count == 5'd16);
  wire coeff_write = (cycle_count >= 5'd17) & (cycle_count <= 5'd24);

  // Datapath cycle decode
  // These are decoded a cycle early and registered, which keeps the
  // multiplier operand selects off the counter's carry chain. The x
  // register loads in the same cycles as an update is issued.
  wire next_even = ~count_next[0];
  wire even = ~cycle_count[0];
  reg  at_cycle2;
  reg  at_cycle7;
  reg  at_cycle18;
  reg  update_issue;
  reg  whitened_issue;
  reg  output_issue;
  reg  u_load;
  reg  u_shift;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_cycle2 <= 1'b0;
      at_cycle7 <= 1'b0;
      at_cycle18 <= 1'b0;
      update_issue <= 1'b0;
      whitened_issue <= 1'b0;
      output_issue <= 1'b0;
      u_load <= 1'b0;
      u_shift <= 1'b0;
    end else begin
      at_cycle2 <= (count_next == 5'd2);
      at_cycle7 <= (count_next == 5'd7);
      at_cycle18 <= (count_next == 5'd18);
      update_issue <= next_even & (count_next >= 5'd2) & (count_next <= 5'd16);
      whitened_issue <= (~next_even & (count_next >= 5'd7) & (count_next <= 5'd19)) | (count_next == 5'd18);
      output_issue <= (count_next >= 5'd4) & (count_next <= 5'd19);
      u_load <= next_even & (count_next >= 5'd4) & (count_next <= 5'd16);
      u_shift <= next_even & (count_next >= 5'd4) & (count_next <= 5'd18);
    end
  end

  // SRAM port
  reg  [5:0]  func_addr;
  wire [2:0]  write_index = cycle_count[2:0] - 3'd1;
  wire [47:0] writeback_word;
  reg  [55:0] new_word;

  always @(*) begin
    if (read_cycle & cycle[0]) begin
      func_addr = {slot_carrier, 1'b0, cycle[3:1]};
    end else if (read_cycle) begin
      func_addr = {slot_carrier, 1'b1, slot_head - cycle[3:1]};
    end else if (history_write) begin
      func_addr = {slot_carrier, 1'b1, slot_head};
    end else begin
      func_addr = {slot_carrier, 1'b0, write_index};
    end
  end

  wire        sram_men = clear_active | read_cycle | history_write | coeff_write;
  wire        sram_wen = clear_active | history_write | coeff_write;
  wire        sram_ren = ~clear_active & read_cycle;
  wire [5:0]  sram_addr = clear_active ? clear_addr : func_addr;
  wire [63:0] func_din = history_write ? {new_word, 8'h00} : {writeback_word, 16'h0000};
  wire [63:0] sram_din = clear_active ? 64'd0 : func_din;
  wire [63:0] sram_dout;

  kirriemuir_ec_sram u_sram (
    .clk       (clk),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din),
    .dout      (sram_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm)
  );

  // Read data register at the SRAM pins
  reg        read_issued;
  reg [63:0] dout_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      dout_q <= 64'd0;
    end else begin
      read_issued <= sram_ren;
      if (read_issued | bist_mode) begin
        dout_q <= sram_dout;
      end
    end
  end

  assign sram_q = dout_q;

  // Word fields
  wire [23:0] dout_x = dout_q[63:40];
  wire [31:0] dout_u = dout_q[39:8];
  wire signed [23:0] dout_w_i = dout_q[63:40];
  wire signed [23:0] dout_w_q = dout_q[39:16];

  assign old_word_out = dout_q[63:8];

  // Hand-off words
  reg [23:0] x_early;
  reg [23:0] x_late;
  reg [31:0] u_newest;
  reg [31:0] u_middle;
  reg [31:0] u_oldest;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_word <= 56'd0;
      x_early <= 24'd0;
      x_late <= 24'd0;
      u_newest <= 32'd0;
      u_middle <= 32'd0;
      u_oldest <= 32'd0;
    end else begin
      if (at_cycle2) begin
        new_word <= new_word_in;
      end
      if (update_issue) begin
        x_early <= at_cycle2 ? new_word_in[55:32] : dout_x;
      end
      x_late <= x_early;
      if (u_load) begin
        u_newest <= dout_u;
      end
      if (u_shift) begin
        u_middle <= u_newest;
        u_oldest <= u_middle;
      end
    end
  end

  assign hand_u_out = u_newest;

  // Write-back buffer
  reg  [31:0]  w_last_hi;
  wire [47:0]  w_new;
  wire         w_new_valid;
  wire [2:0]   w_new_index = cycle_count[3:1] - 3'd1;
  wire [383:0] coeff_buffer;

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : writeback
      reg [47:0] word;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= 48'd0;
        end else if (w_new_valid & (w_new_index == entry)) begin
          word <= w_new;
        end
      end

      assign coeff_buffer[48*entry +: 48] = word;
    end
  endgenerate

  assign writeback_word = coeff_buffer[48*write_index +: 48];
  assign w0_hi = {coeff_buffer[47:32], coeff_buffer[23:8]};

  // Full-rate multiplier operands
  reg [31:0] m1_a;
  reg [31:0] m1_b;

  always @(*) begin
    if (update_issue) begin
      m1_a = slot_step;
    end else if (at_cycle18) begin
      m1_a = w0_hi;
    end else begin
      m1_a = w_last_hi;
    end
  end

  always @(*) begin
    if (at_cycle2) begin
      m1_b = new_word_in[31:0];
    end else if (update_issue) begin
      m1_b = dout_u;
    end else if (at_cycle7) begin
      m1_b = new_word[31:0];
    end else if (at_cycle18) begin
      m1_b = hand_u_in;
    end else begin
      m1_b = u_oldest;
    end
  end

  // Full-rate multiplier products
  reg signed [31:0] m1_ii;
  reg signed [31:0] m1_qq;
  reg signed [31:0] m1_iq;
  reg signed [31:0] m1_qi;
  reg               m1_update;
  reg               m1_whitened;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_ii <= 32'd0;
      m1_qq <= 32'd0;
      m1_iq <= 32'd0;
      m1_qi <= 32'd0;
      m1_update <= 1'b0;
      m1_whitened <= 1'b0;
    end else begin
      m1_ii <= $signed(m1_a[31:16]) * $signed(m1_b[31:16]);
      m1_qq <= $signed(m1_a[15:0]) * $signed(m1_b[15:0]);
      m1_iq <= $signed(m1_a[31:16]) * $signed(m1_b[15:0]);
      m1_qi <= $signed(m1_a[15:0]) * $signed(m1_b[31:16]);
      m1_update <= update_issue & ~datapath_clear;
      m1_whitened <= whitened_issue & ~datapath_clear;
    end
  end

  // Coefficient update
  // step * conj(u) is (ii + qq, qi - iq). The coefficient enters the sum
  // shifted up by four, so one shift of the total gives the floor of the
  // scaled product plus the coefficient.
  wire signed [33:0] update_sum_i = $signed({dout_w_i, 4'b0000}) + m1_ii + m1_qq;
  wire signed [33:0] update_sum_q = $signed({dout_w_q, 4'b0000}) + m1_qi - m1_iq;
  wire update_over_i = update_sum_i[33:27] != {7{update_sum_i[33]}};
  wire update_over_q = update_sum_q[33:27] != {7{update_sum_q[33]}};
  wire [23:0] w_new_i = update_over_i ? {update_sum_i[33], {23{~update_sum_i[33]}}} : update_sum_i[27:4];
  wire [23:0] w_new_q = update_over_q ? {update_sum_q[33], {23{~update_sum_q[33]}}} : update_sum_q[27:4];

  assign w_new = {w_new_i, w_new_q};
  assign w_new_valid = m1_update;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_last_hi <= 32'd0;
    end else if (m1_update) begin
      w_last_hi <= {w_new_i[23:8], w_new_q[23:8]};
    end
  end

  // Whitened partial sum
  reg signed [35:0] s_acc_i;
  reg signed [35:0] s_acc_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_acc_i <= 36'd0;
      s_acc_q <= 36'd0;
    end else if (slot_start | datapath_clear) begin
      s_acc_i <= 36'd0;
      s_acc_q <= 36'd0;
    end else if (m1_whitened) begin
      s_acc_i <= s_acc_i + m1_ii - m1_qq;
      s_acc_q <= s_acc_q + m1_iq + m1_qi;
    end
  end

  assign s_partial = {s_acc_i, s_acc_q};

  // Half-rate output multiplier
  // The I part of a product is formed in an even cycle from x_early and the
  // Q part in the odd cycle after from x_late, on the same two multipliers.
  wire [11:0] m2_x_first = even ? x_early[23:12] : x_late[11:0];
  wire [11:0] m2_x_second = even ? x_early[11:0] : x_late[23:12];
  reg signed [27:0] m2_first;
  reg signed [27:0] m2_second;
  reg               m2_real;
  reg               m2_imag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_first <= 28'd0;
      m2_second <= 28'd0;
      m2_real <= 1'b0;
      m2_imag <= 1'b0;
    end else begin
      m2_first <= $signed(w_last_hi[31:16]) * $signed(m2_x_first);
      m2_second <= $signed(w_last_hi[15:0]) * $signed(m2_x_second);
      m2_real <= output_issue & even & ~datapath_clear;
      m2_imag <= output_issue & ~even & ~datapath_clear;
    end
  end

  // Output partial sum
  reg signed [31:0] y_acc_i;
  reg signed [31:0] y_acc_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_acc_i <= 32'd0;
      y_acc_q <= 32'd0;
    end else if (slot_start | datapath_clear) begin
      y_acc_i <= 32'd0;
      y_acc_q <= 32'd0;
    end else begin
      if (m2_real) begin
        y_acc_i <= y_acc_i + m2_first - m2_second;
      end
      if (m2_imag) begin
        y_acc_q <= y_acc_q + m2_first + m2_second;
      end
    end
  end

  assign y_partial = {y_acc_i, y_acc_q};

endmodule
