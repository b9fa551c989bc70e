// Order-8 gradient adaptive lattice with the whitened error and the step.
// A free-running 28-cycle frame admits at most one sample at each frame start,
// and every operation of that sample runs at a fixed cycle after it, so two
// samples overlap and the schedule repeats every frame. Stage m runs three
// cycles after stage m-1 on two complex multipliers, the power accumulator,
// the reciprocal and the scaler, with operands in u_rf, k and P in SRAM A
// and the backward errors in SRAM B.
module kirriemuir_ec_lattice (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        datapath_clear,
  input  wire        clear_active,
  input  wire [5:0]  clear_addr,
  input  wire        bist_mode,
  input  wire        slot_start,
  input  wire [1:0]  slot_carrier,
  input  wire [23:0] slot_x,
  input  wire [23:0] slot_d,
  input  wire        hb_valid,
  input  wire [1:0]  hb_carrier,
  input  wire [31:0] hb_s,
  input  wire [31:0] hb_w0,
  input  wire [3:0]  cfg_mu,
  input  wire [3:0]  cfg_muk,
  input  wire [2:0]  cfg_beta,
  input  wire [14:0] cfg_floor,
  input  wire        sram_a_bist_en,
  input  wire        sram_a_bist_men,
  input  wire        sram_a_bist_wen,
  input  wire        sram_a_bist_ren,
  input  wire [5:0]  sram_a_bist_addr,
  input  wire [63:0] sram_a_bist_din,
  input  wire [63:0] sram_a_bist_bm,
  input  wire        sram_b_bist_en,
  input  wire        sram_b_bist_men,
  input  wire        sram_b_bist_wen,
  input  wire        sram_b_bist_ren,
  input  wire [5:0]  sram_b_bist_addr,
  input  wire [63:0] sram_b_bist_din,
  input  wire [63:0] sram_b_bist_bm,
  output reg         ub_valid,
  output reg  [1:0]  ub_carrier,
  output reg  [31:0] ub_u,
  output wire [31:0] ub_step,
  output reg  [63:0] sram_a_q,
  output reg  [63:0] sram_b_q,
  output wire        lattice_busy
);

  // Schedule, in cycles after the frame start that admitted the sample.
  // Stage operations run at their time plus 3 (m - 1) for stage m = 1..8.
  localparam [5:0] AT_A_READ = 6'd2;
  localparam [5:0] AT_B_READ = 6'd4;
  localparam [5:0] AT_ISSUE_F = 6'd6;
  localparam [5:0] AT_ISSUE_G = 6'd7;
  localparam [5:0] AT_B_WRITE = 6'd8;
  localparam [5:0] AT_STORE_F = 6'd9;
  localparam [5:0] AT_STORE_G = 6'd10;
  localparam [5:0] AT_CROSS = 6'd11;
  localparam [5:0] AT_CROSS_DONE = 6'd14;
  localparam [5:0] AT_UPDATE = 6'd15;
  localparam [5:0] AT_A_WRITE = 6'd19;
  // Once per sample
  localparam [5:0] AT_PU_READ = 6'd27;
  localparam [5:0] AT_LOAD_W0 = 6'd28;
  localparam [5:0] AT_LOAD_S = 6'd29;
  localparam [5:0] AT_POWER_U = 6'd30;
  localparam [5:0] AT_ERROR = 6'd31;
  localparam [5:0] AT_U_READY = 6'd32;
  localparam [5:0] AT_RECIP_U = 6'd33;
  localparam [5:0] AT_ERROR_DONE = 6'd34;
  localparam [5:0] AT_PU_WRITE = 6'd35;
  localparam [5:0] AT_STEP = 6'd39;
  localparam [5:0] AT_HAND_BACK = 6'd42;

  // Register file entries within a bank. Every sample has its own bank of
  // eight, addressed by its slot bit on top, so the two samples in flight
  // never share an entry. S is loaded into h's entry in cycle 29, the cycle
  // after h of stage 8 is last read.
  localparam [2:0] ENTRY_H = 3'd0;
  localparam [2:0] ENTRY_S = 3'd0;
  localparam [2:0] ENTRY_C = 3'd1;
  localparam [2:0] ENTRY_G = 3'd2;
  localparam [2:0] ENTRY_B = 3'd3;
  localparam [2:0] ENTRY_F = 3'd5;
  localparam [2:0] ENTRY_W0 = 3'd7;

  // Port 0 write data
  localparam [1:0] SOURCE_RESULT = 2'd0;
  localparam [1:0] SOURCE_X = 2'd1;
  localparam [1:0] SOURCE_D = 2'd2;
  localparam [1:0] SOURCE_S = 2'd3;

  // Addends of multiplier 0
  localparam [1:0] ADDEND_POWER = 2'd0;
  localparam [1:0] ADDEND_GRADIENT = 2'd1;
  localparam [1:0] ADDEND_DIFFERENCE = 2'd2;

  // Scaler modes
  localparam [1:0] SCALE_GRADIENT = 2'd1;
  localparam [1:0] SCALE_UPDATE = 2'd2;
  localparam [1:0] SCALE_STEP = 2'd3;

  // Schedule decode: {hit, slot, stage} of an operation with the given time
  // and count, in a cycle with the given phase and frame parity. A sample sits
  // in the slot equal to the parity of the frame that admitted it.
  function [4:0] schedule;
    input [4:0] phase_value;
    input       parity_value;
    input [5:0] time_value;
    input [3:0] count;
    integer age;
    integer stage;
    begin
      schedule = 5'd0;
      for (age = 0; age < 2; age = age + 1) begin
        for (stage = 0; stage < count; stage = stage + 1) begin
          if (phase_value + 28 * age == time_value + 3 * stage) begin
            schedule = {1'b1, parity_value ^ age[0], stage[2:0]};
          end
        end
      end
    end
  endfunction

  // Frame counter
  reg  [4:0] phase;
  reg        parity;

  wire       frame_start = (phase == 5'd0);
  wire       frame_end = (phase == 5'd27);
  wire [4:0] phase_next = frame_end ? 5'd0 : phase + 5'd1;
  wire       parity_next = parity ^ frame_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 5'd0;
      parity <= 1'b0;
    end else if (datapath_clear) begin
      phase <= 5'd0;
      parity <= 1'b0;
    end else begin
      phase <= phase_next;
      parity <= parity_next;
    end
  end

  // Request, held until a frame start. A request in the frame start cycle is
  // admitted at once unless an older one is pending, which goes first.
  reg         pending;
  reg  [1:0]  pending_carrier;
  reg  [23:0] pending_x;
  reg  [23:0] pending_d;

  wire        admit = frame_start && (pending || slot_start);
  wire        hold_request = slot_start && !(frame_start && !pending);
  wire [1:0]  admit_carrier = pending ? pending_carrier : slot_carrier;
  wire [23:0] admit_x = pending ? pending_x : slot_x;
  wire [23:0] admit_d = pending ? pending_d : slot_d;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_carrier <= 2'd0;
      pending_x <= 24'd0;
      pending_d <= 24'd0;
    end else if (datapath_clear) begin
      pending <= 1'b0;
      pending_carrier <= 2'd0;
      pending_x <= 24'd0;
      pending_d <= 24'd0;
    end else if (hold_request) begin
      pending <= 1'b1;
      pending_carrier <= slot_carrier;
      pending_x <= slot_x;
      pending_d <= slot_d;
    end else if (frame_start) begin
      pending <= 1'b0;
    end
  end

  // Decode of the next cycle
  wire [4:0] next_a_read = schedule(phase_next, parity_next, AT_A_READ, 4'd8);
  wire [4:0] next_b_read = schedule(phase_next, parity_next, AT_B_READ, 4'd8);
  wire [4:0] next_issue_f = schedule(phase_next, parity_next, AT_ISSUE_F, 4'd8);
  wire [4:0] next_issue_g = schedule(phase_next, parity_next, AT_ISSUE_G, 4'd8);
  wire [4:0] next_b_write = schedule(phase_next, parity_next, AT_B_WRITE, 4'd8);
  wire [4:0] next_store_f = schedule(phase_next, parity_next, AT_STORE_F, 4'd8);
  wire [4:0] next_store_g = schedule(phase_next, parity_next, AT_STORE_G, 4'd8);
  wire [4:0] next_cross = schedule(phase_next, parity_next, AT_CROSS, 4'd8);
  wire [4:0] next_cross_done = schedule(phase_next, parity_next, AT_CROSS_DONE, 4'd8);
  wire [4:0] next_update = schedule(phase_next, parity_next, AT_UPDATE, 4'd8);
  wire [4:0] next_a_write = schedule(phase_next, parity_next, AT_A_WRITE, 4'd8);
  wire [4:0] next_pu_read = schedule(phase_next, parity_next, AT_PU_READ, 4'd1);
  wire [4:0] next_load_w0 = schedule(phase_next, parity_next, AT_LOAD_W0, 4'd1);
  wire [4:0] next_load_s = schedule(phase_next, parity_next, AT_LOAD_S, 4'd1);
  wire [4:0] next_power_u = schedule(phase_next, parity_next, AT_POWER_U, 4'd1);
  wire [4:0] next_error = schedule(phase_next, parity_next, AT_ERROR, 4'd1);
  wire [4:0] next_u_ready = schedule(phase_next, parity_next, AT_U_READY, 4'd1);
  wire [4:0] next_recip_u = schedule(phase_next, parity_next, AT_RECIP_U, 4'd1);
  wire [4:0] next_error_done = schedule(phase_next, parity_next, AT_ERROR_DONE, 4'd1);
  wire [4:0] next_pu_write = schedule(phase_next, parity_next, AT_PU_WRITE, 4'd1);
  wire [4:0] next_step = schedule(phase_next, parity_next, AT_STEP, 4'd1);
  wire [4:0] next_hand_back = schedule(phase_next, parity_next, AT_HAND_BACK, 4'd1);

  // Decode of this cycle, registered
  reg  [4:0] now_issue_f;
  reg  [4:0] now_issue_g;
  reg  [4:0] now_store_f;
  reg  [4:0] now_store_g;
  reg  [4:0] now_cross;
  reg  [4:0] now_cross_done;
  reg  [4:0] now_update;
  reg  [4:0] now_pu_ready;
  reg  [4:0] now_power_u;
  reg  [4:0] now_error;
  reg  [4:0] now_u_ready;
  reg  [4:0] now_recip_u;
  reg  [4:0] now_error_done;
  reg  [4:0] now_step;
  reg  [4:0] now_hand_back;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_issue_f <= 5'd0;
      now_issue_g <= 5'd0;
      now_store_f <= 5'd0;
      now_store_g <= 5'd0;
      now_cross <= 5'd0;
      now_cross_done <= 5'd0;
      now_update <= 5'd0;
      now_pu_ready <= 5'd0;
      now_power_u <= 5'd0;
      now_error <= 5'd0;
      now_u_ready <= 5'd0;
      now_recip_u <= 5'd0;
      now_error_done <= 5'd0;
      now_step <= 5'd0;
      now_hand_back <= 5'd0;
    end else if (datapath_clear) begin
      now_issue_f <= 5'd0;
      now_issue_g <= 5'd0;
      now_store_f <= 5'd0;
      now_store_g <= 5'd0;
      now_cross <= 5'd0;
      now_cross_done <= 5'd0;
      now_update <= 5'd0;
      now_pu_ready <= 5'd0;
      now_power_u <= 5'd0;
      now_error <= 5'd0;
      now_u_ready <= 5'd0;
      now_recip_u <= 5'd0;
      now_error_done <= 5'd0;
      now_step <= 5'd0;
      now_hand_back <= 5'd0;
    end else begin
      now_issue_f <= next_issue_f;
      now_issue_g <= next_issue_g;
      now_store_f <= next_store_f;
      now_store_g <= next_store_g;
      now_cross <= next_cross;
      now_cross_done <= next_cross_done;
      now_update <= next_update;
      now_pu_ready <= schedule(phase_next, parity_next, AT_PU_READ + 6'd2, 4'd1);
      now_power_u <= next_power_u;
      now_error <= next_error;
      now_u_ready <= next_u_ready;
      now_recip_u <= next_recip_u;
      now_error_done <= next_error_done;
      now_step <= next_step;
      now_hand_back <= next_hand_back;
    end
  end

  // Samples in flight: carrier and configuration per slot, x and d of the
  // youngest sample
  reg  [1:0]  slot_valid;
  reg  [1:0]  carrier [0:1];
  reg  [3:0]  mu [0:1];
  reg  [3:0]  muk [0:1];
  reg  [2:0]  beta [0:1];
  reg  [14:0] floor_level [0:1];
  reg  [23:0] sample_x;
  reg  [23:0] sample_d;

  integer slot_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1) begin
        carrier[slot_index] <= 2'd0;
        mu[slot_index] <= 4'd0;
        muk[slot_index] <= 4'd0;
        beta[slot_index] <= 3'd0;
        floor_level[slot_index] <= 15'd0;
      end
      sample_x <= 24'd0;
      sample_d <= 24'd0;
    end else if (datapath_clear) begin
      slot_valid <= 2'b00;
      for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1) begin
        carrier[slot_index] <= 2'd0;
        mu[slot_index] <= 4'd0;
        muk[slot_index] <= 4'd0;
        beta[slot_index] <= 3'd0;
        floor_level[slot_index] <= 15'd0;
      end
      sample_x <= 24'd0;
      sample_d <= 24'd0;
    end else begin
      if (now_hand_back[4]) begin
        slot_valid[now_hand_back[3]] <= 1'b0;
      end
      if (admit) begin
        slot_valid[parity] <= 1'b1;
        carrier[parity] <= admit_carrier;
        mu[parity] <= cfg_mu;
        muk[parity] <= cfg_muk;
        beta[parity] <= cfg_beta;
        floor_level[parity] <= cfg_floor;
        sample_x <= admit_x;
        sample_d <= admit_d;
      end
    end
  end

  assign lattice_busy = pending | slot_valid[0] | slot_valid[1];

  // Hand-back values from the combine stage, per carrier
  reg  [31:0] s_value [0:3];
  reg  [31:0] w0_value [0:3];

  integer carrier_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (carrier_index = 0; carrier_index < 4; carrier_index = carrier_index + 1) begin
        s_value[carrier_index] <= 32'd0;
        w0_value[carrier_index] <= 32'd0;
      end
    end else if (datapath_clear) begin
      for (carrier_index = 0; carrier_index < 4; carrier_index = carrier_index + 1) begin
        s_value[carrier_index] <= 32'd0;
        w0_value[carrier_index] <= 32'd0;
      end
    end else if (hb_valid) begin
      s_value[hb_carrier] <= hb_s;
      w0_value[hb_carrier] <= hb_w0;
    end
  end

  // Register file reads of the next cycle
  reg  [23:0] read_addr;

  always @(*) begin
    read_addr = 24'd0;
    // multiplier 0: f, g, cross term and P0
    if (next_issue_f[4]) begin
      read_addr[3:0] = {next_issue_f[3], ENTRY_H};
      read_addr[7:4] = {next_issue_f[3], ENTRY_B + {2'd0, next_issue_f[0]}};
    end else if (next_issue_g[4]) begin
      read_addr[3:0] = {next_issue_g[3], ENTRY_H};
      read_addr[7:4] = {next_issue_g[3], ENTRY_C};
    end else if (next_cross[4]) begin
      read_addr[3:0] = {next_cross[3], ENTRY_B + {2'd0, next_cross[0]}};
      read_addr[7:4] = {next_cross[3], ENTRY_F + {2'd0, next_cross[0]}};
    end else if (next_error[4]) begin
      read_addr[3:0] = {next_error[3], ENTRY_W0};
      read_addr[7:4] = {next_error[3], ENTRY_F};
    end
    // multiplier 1: b and c
    if (next_issue_f[4]) begin
      read_addr[11:8] = {next_issue_f[3], ENTRY_H};
      read_addr[15:12] = {next_issue_f[3], ENTRY_F + {2'd0, next_issue_f[0]}};
    end else if (next_issue_g[4]) begin
      read_addr[11:8] = {next_issue_g[3], ENTRY_H};
      read_addr[15:12] = {next_issue_g[3], ENTRY_G};
    end
    // power accumulator: E with the f and b' addends, the g and c' addends,
    // |u|^2, and d_w with S
    if (next_issue_g[4]) begin
      read_addr[19:16] = {next_issue_g[3], ENTRY_F + {2'd0, next_issue_g[0]}};
      read_addr[23:20] = {next_issue_g[3], ENTRY_B + {2'd0, next_issue_g[0]}};
    end else if (next_b_write[4]) begin
      read_addr[19:16] = {next_b_write[3], ENTRY_G};
      read_addr[23:20] = {next_b_write[3], ENTRY_C};
    end else if (next_power_u[4]) begin
      read_addr[19:16] = {next_power_u[3], ENTRY_F};
      read_addr[23:20] = {next_power_u[3], ENTRY_F};
    end else if (next_error[4]) begin
      read_addr[19:16] = {next_error[3], ENTRY_G};
      read_addr[23:20] = {next_error[3], ENTRY_S};
    end
  end

  // Register file writes of the next cycle
  reg  [2:0]  write_enable;
  reg  [11:0] write_addr;
  reg  [1:0]  source_0;
  reg         source_1;
  reg         source_2;
  reg  [1:0]  hand_carrier;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 3'd0;
      write_addr <= 12'd0;
      source_0 <= SOURCE_RESULT;
      source_1 <= 1'b0;
      source_2 <= 1'b0;
      hand_carrier <= 2'd0;
    end else if (datapath_clear) begin
      write_enable <= 3'd0;
      write_addr <= 12'd0;
      source_0 <= SOURCE_RESULT;
      source_1 <= 1'b0;
      source_2 <= 1'b0;
      hand_carrier <= 2'd0;
    end else begin
      // port 0: f0, g0 and S, and the f and g results of multiplier 0
      write_enable[0] <= 1'b0;
      if (next_issue_f[4] && next_issue_f[2:0] == 3'd0) begin
        write_enable[0] <= slot_valid[next_issue_f[3]];
        write_addr[3:0] <= {next_issue_f[3], ENTRY_F};
        source_0 <= SOURCE_X;
      end else if (next_issue_g[4] && next_issue_g[2:0] == 3'd0) begin
        write_enable[0] <= slot_valid[next_issue_g[3]];
        write_addr[3:0] <= {next_issue_g[3], ENTRY_G};
        source_0 <= SOURCE_D;
      end else if (next_store_f[4]) begin
        write_enable[0] <= slot_valid[next_store_f[3]];
        write_addr[3:0] <= {next_store_f[3], ENTRY_F + {2'd0, ~next_store_f[0]}};
        source_0 <= SOURCE_RESULT;
      end else if (next_store_g[4]) begin
        write_enable[0] <= slot_valid[next_store_g[3]];
        write_addr[3:0] <= {next_store_g[3], ENTRY_G};
        source_0 <= SOURCE_RESULT;
      end else if (next_load_s[4]) begin
        write_enable[0] <= slot_valid[next_load_s[3]];
        write_addr[3:0] <= {next_load_s[3], ENTRY_S};
        source_0 <= SOURCE_S;
        hand_carrier <= carrier[next_load_s[3]];
      end
      // port 1: h from SRAM A and c' from SRAM B
      write_enable[1] <= 1'b0;
      if (next_issue_f[4]) begin
        write_enable[1] <= slot_valid[next_issue_f[3]];
        write_addr[7:4] <= {next_issue_f[3], ENTRY_H};
        source_1 <= 1'b0;
      end else if (next_issue_g[4]) begin
        write_enable[1] <= slot_valid[next_issue_g[3]];
        write_addr[7:4] <= {next_issue_g[3], ENTRY_C};
        source_1 <= 1'b1;
      end
      // port 2: b' from SRAM B and hi16(w0) from the hand-back registers
      write_enable[2] <= 1'b0;
      if (next_issue_f[4]) begin
        write_enable[2] <= slot_valid[next_issue_f[3]];
        write_addr[11:8] <= {next_issue_f[3], ENTRY_B + {2'd0, next_issue_f[0]}};
        source_2 <= 1'b0;
      end else if (next_load_w0[4]) begin
        write_enable[2] <= slot_valid[next_load_w0[3]];
        write_addr[11:8] <= {next_load_w0[3], ENTRY_W0};
        source_2 <= 1'b1;
        hand_carrier <= carrier[next_load_w0[3]];
      end
    end
  end

  wire [31:0] result_0;
  wire [31:0] result_1;
  wire [31:0] x_scaled = {{2{sample_x[23]}}, sample_x[23:12], 2'b00, {2{sample_x[11]}}, sample_x[11:0], 2'b00};
  wire [31:0] d_scaled = {{2{sample_d[23]}}, sample_d[23:12], 2'b00, {2{sample_d[11]}}, sample_d[11:0], 2'b00};
  reg  [31:0] data_0;

  always @(*) begin
    case (source_0)
      SOURCE_X: data_0 = x_scaled;
      SOURCE_D: data_0 = d_scaled;
      SOURCE_S: data_0 = s_value[hand_carrier];
      default: data_0 = result_0;
    endcase
  end

  wire [31:0] data_1 = source_1 ? sram_b_q[31:0] : {sram_a_q[63:48], sram_a_q[39:24]};
  wire [31:0] data_2 = source_2 ? w0_value[hand_carrier] : sram_b_q[63:32];
  wire [191:0] read_data;

  kirriemuir_ec_rf u_rf (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .datapath_clear (datapath_clear),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .write_enable   (write_enable),
    .write_addr     (write_addr),
    .write_data     ({data_2, data_1, data_0})
  );

  // Power accumulator
  wire [31:0] power_a;
  wire [31:0] power_b;
  wire [33:0] difference;
  wire [14:0] energy_scaled;

  kirriemuir_ec_power u_power (
    .clk           (clk),
    .rst_n         (rst_n),
    .operand_a     (read_data[159:128]),
    .operand_b     (read_data[191:160]),
    .energy_load   (now_issue_g[4] | now_power_u[4]),
    .a_reg         (power_a),
    .b_reg         (power_b),
    .difference    (difference),
    .energy_scaled (energy_scaled)
  );

  // Multiplier 0: f_m, g_m, the cross term of the gradient and P0
  reg  [1:0]  addend_issue;
  reg  [1:0]  addend_product;
  reg  [1:0]  addend_final;
  wire [31:0] gradient_term;
  reg  [33:0] addend_0;
  wire [31:0] operand_u;

  always @(*) begin
    addend_issue = ADDEND_POWER;
    if (now_cross[4]) begin
      addend_issue = ADDEND_GRADIENT;
    end else if (now_error[4]) begin
      addend_issue = ADDEND_DIFFERENCE;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_product <= ADDEND_POWER;
      addend_final <= ADDEND_POWER;
    end else begin
      addend_product <= addend_issue;
      addend_final <= addend_product;
    end
  end

  always @(*) begin
    case (addend_final)
      ADDEND_GRADIENT: addend_0 = {gradient_term[31], gradient_term[31:16], gradient_term[15], gradient_term[15:0]};
      ADDEND_DIFFERENCE: addend_0 = difference;
      default: addend_0 = {power_a[31], power_a[31:16], power_a[15], power_a[15:0]};
    endcase
  end

  kirriemuir_ec_cmul u_cmul_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .operand_a     (read_data[31:0]),
    .operand_b     (read_data[63:32]),
    .conj_a        (now_issue_f[4] | now_issue_g[4] | now_cross[4]),
    .cross_mode    (now_cross[4]),
    .addend        (addend_0),
    .operand_b_reg (operand_u),
    .result        (result_0)
  );

  // Multiplier 1: b_m and c_m, with b' and c' as addends
  kirriemuir_ec_cmul u_cmul_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .operand_a     (read_data[95:64]),
    .operand_b     (read_data[127:96]),
    .conj_a        (1'b0),
    .cross_mode    (1'b0),
    .addend        ({power_b[31], power_b[31:16], power_b[15], power_b[15:0]}),
    .operand_b_reg (),
    .result        (result_1)
  );

  // Stage state from SRAM A: k and P, with P replaced by Pn once known
  reg  [47:0] k_value [0:3];
  reg  [14:0] p_value [0:3];
  reg  [14:0] pu_value;
  reg  [14:0] pu_new;
  wire [14:0] p_new;

  integer entry_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin
        k_value[entry_index] <= 48'd0;
        p_value[entry_index] <= 15'd0;
      end
      pu_value <= 15'd0;
      pu_new <= 15'd0;
    end else begin
      if (now_issue_f[4]) begin
        k_value[now_issue_f[1:0]] <= sram_a_q[63:16];
        p_value[now_issue_f[1:0]] <= sram_a_q[14:0];
      end
      if (now_store_g[4]) begin
        p_value[now_store_g[1:0]] <= p_new;
      end
      if (now_pu_ready[4]) begin
        pu_value <= sram_a_q[14:0];
      end
      if (now_recip_u[4]) begin
        pu_new <= p_new;
      end
    end
  end

  // Smoothed power and its floor, into the reciprocal
  wire [14:0] p_old = now_recip_u[4] ? pu_value : p_value[now_store_g[1:0]];
  wire        recip_slot = now_recip_u[4] ? now_recip_u[3] : now_store_g[3];
  wire signed [15:0] p_change = $signed({1'b0, energy_scaled}) - $signed({1'b0, p_old});
  wire signed [15:0] p_step = p_change >>> beta[recip_slot];
  wire [15:0] p_sum = {1'b0, p_old} + p_step;
  wire [14:0] p_floor = floor_level[recip_slot];

  assign p_new = p_sum[14:0];

  wire [14:0] p_limited = (p_new > p_floor) ? p_new : p_floor;
  wire [14:0] recip_in = (p_limited == 15'd0) ? 15'd1 : p_limited;
  wire [14:0] recip_y;
  wire [3:0]  recip_z;

  kirriemuir_ec_recip u_recip (
    .clk   (clk),
    .rst_n (rst_n),
    .start (now_store_g[4] | now_recip_u[4]),
    .power (recip_in),
    .y     (recip_y),
    .z     (recip_z)
  );

  // Gradient and whitened error held for the scaler
  reg  [31:0] gradient;
  reg  [31:0] error;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient <= 32'd0;
      error <= 32'd0;
    end else begin
      if (now_cross_done[4]) begin
        gradient <= result_0;
      end
      if (now_error_done[4]) begin
        error <= result_0;
      end
    end
  end

  // Scaler operands
  reg  [31:0] scale_complex;
  reg  [14:0] scale_real;
  reg  [1:0]  scale_mode;
  reg  [5:0]  scale_shift;
  wire [47:0] k_issue = k_value[now_store_g[1:0]];
  wire [47:0] k_new;
  wire [4:0]  update_shift = 5'd15 + {1'b0, muk[now_update[3]]} - {1'b0, recip_z};
  wire [5:0]  step_shift = 6'd23 + {2'b00, mu[now_step[3]]} - {2'b00, recip_z};

  always @(*) begin
    scale_complex = {k_issue[47:32], k_issue[23:8]};
    scale_real = energy_scaled;
    scale_mode = 2'd0;
    scale_shift = 6'd0;
    if (now_store_g[4]) begin
      scale_mode = SCALE_GRADIENT;
    end else if (now_update[4]) begin
      scale_complex = gradient;
      scale_real = recip_y;
      scale_mode = SCALE_UPDATE;
      scale_shift = {1'b0, update_shift};
    end else if (now_step[4]) begin
      scale_complex = error;
      scale_real = recip_y;
      scale_mode = SCALE_STEP;
      scale_shift = step_shift;
    end
  end

  kirriemuir_ec_scaler u_scaler (
    .clk           (clk),
    .rst_n         (rst_n),
    .complex_in    (scale_complex),
    .real_in       (scale_real),
    .mode_in       (scale_mode),
    .shift_in      (scale_shift),
    .k_in          (k_value[next_a_write[1:0]]),
    .gradient_term (gradient_term),
    .step          (ub_step),
    .k_new         (k_new)
  );

  // SRAM A: k and P per stage, Pu per carrier
  reg         a_men;
  reg         a_wen;
  reg         a_ren;
  reg  [5:0]  a_addr;
  reg  [63:0] a_din;
  reg         a_read_done;
  wire [63:0] a_dout;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      a_addr <= 6'd0;
      a_din <= 64'd0;
    end else if (clear_active) begin
      a_men <= 1'b1;
      a_wen <= 1'b1;
      a_ren <= 1'b0;
      a_addr <= clear_addr;
      a_din <= 64'd0;
    end else begin
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      if (next_a_read[4] && slot_valid[next_a_read[3]]) begin
        a_men <= 1'b1;
        a_ren <= 1'b1;
        a_addr <= {1'b0, carrier[next_a_read[3]], next_a_read[2:0]};
      end else if (next_pu_read[4] && slot_valid[next_pu_read[3]]) begin
        a_men <= 1'b1;
        a_ren <= 1'b1;
        a_addr <= {4'b1000, carrier[next_pu_read[3]]};
      end else if (next_a_write[4] && slot_valid[next_a_write[3]]) begin
        a_men <= 1'b1;
        a_wen <= 1'b1;
        a_addr <= {1'b0, carrier[next_a_write[3]], next_a_write[2:0]};
        a_din <= {k_new, 1'b0, p_value[next_a_write[1:0]]};
      end else if (next_pu_write[4] && slot_valid[next_pu_write[3]]) begin
        a_men <= 1'b1;
        a_wen <= 1'b1;
        a_addr <= {4'b1000, carrier[next_pu_write[3]]};
        a_din <= {49'd0, pu_new};
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_done <= 1'b0;
      sram_a_q <= 64'd0;
    end else begin
      a_read_done <= a_men & a_ren;
      if (a_read_done || bist_mode) begin
        sram_a_q <= a_dout;
      end
    end
  end

  kirriemuir_ec_sram u_lat_sram_a (
    .clk       (clk),
    .men       (a_men),
    .wen       (a_wen),
    .ren       (a_ren),
    .addr      (a_addr),
    .din       (a_din),
    .dout      (a_dout),
    .bist_en   (sram_a_bist_en),
    .bist_men  (sram_a_bist_men),
    .bist_wen  (sram_a_bist_wen),
    .bist_ren  (sram_a_bist_ren),
    .bist_addr (sram_a_bist_addr),
    .bist_din  (sram_a_bist_din),
    .bist_bm   (sram_a_bist_bm)
  );

  // SRAM B: b and c per stage. The write data register is filled half by
  // half from multiplier 1 before each write.
  reg         b_men;
  reg         b_wen;
  reg         b_ren;
  reg  [5:0]  b_addr;
  reg  [63:0] b_din;
  reg         b_read_done;
  wire [63:0] b_dout;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_men <= 1'b0;
      b_wen <= 1'b0;
      b_ren <= 1'b0;
      b_addr <= 6'd0;
    end else if (clear_active) begin
      b_men <= 1'b1;
      b_wen <= 1'b1;
      b_ren <= 1'b0;
      b_addr <= clear_addr;
    end else begin
      b_men <= 1'b0;
      b_wen <= 1'b0;
      b_ren <= 1'b0;
      if (next_b_read[4] && slot_valid[next_b_read[3]]) begin
        b_men <= 1'b1;
        b_ren <= 1'b1;
        b_addr <= {1'b0, carrier[next_b_read[3]], next_b_read[2:0]};
      end else if (next_b_write[4] && slot_valid[next_b_write[3]]) begin
        b_men <= 1'b1;
        b_wen <= 1'b1;
        b_addr <= {1'b0, carrier[next_b_write[3]], next_b_write[2:0]};
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_din <= 64'd0;
    end else if (clear_active) begin
      b_din <= 64'd0;
    end else begin
      if (now_issue_g[4] && now_issue_g[2:0] == 3'd0) begin
        b_din <= {x_scaled, d_scaled};
      end
      if (now_store_f[4] && now_store_f[2:0] != 3'd7) begin
        b_din[63:32] <= result_1;
      end
      if (now_store_g[4] && now_store_g[2:0] != 3'd7) begin
        b_din[31:0] <= result_1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_read_done <= 1'b0;
      sram_b_q <= 64'd0;
    end else begin
      b_read_done <= b_men & b_ren;
      if (b_read_done || bist_mode) begin
        sram_b_q <= b_dout;
      end
    end
  end

  kirriemuir_ec_sram u_lat_sram_b (
    .clk       (clk),
    .men       (b_men),
    .wen       (b_wen),
    .ren       (b_ren),
    .addr      (b_addr),
    .din       (b_din),
    .dout      (b_dout),
    .bist_en   (sram_b_bist_en),
    .bist_men  (sram_b_bist_men),
    .bist_wen  (sram_b_bist_wen),
    .bist_ren  (sram_b_bist_ren),
    .bist_addr (sram_b_bist_addr),
    .bist_din  (sram_b_bist_din),
    .bist_bm   (sram_b_bist_bm)
  );

  // Hand-back
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ub_valid <= 1'b0;
      ub_carrier <= 2'd0;
      ub_u <= 32'd0;
    end else if (datapath_clear) begin
      ub_valid <= 1'b0;
      ub_carrier <= 2'd0;
      ub_u <= 32'd0;
    end else begin
      ub_valid <= next_hand_back[4] && slot_valid[next_hand_back[3]];
      if (next_hand_back[4]) begin
        ub_carrier <= carrier[next_hand_back[3]];
      end
      if (now_u_ready[4]) begin
        ub_u <= operand_u;
      end
    end
  end

  // One operation per resource and cycle
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((now_issue_f[4] + now_issue_g[4] + now_cross[4] + now_error[4]) <= 1);
      assert ((now_store_g[4] + now_update[4] + now_step[4]) <= 1);
      assert ((now_store_g[4] + now_recip_u[4]) <= 1);
      assert ((next_a_read[4] + next_pu_read[4] + next_a_write[4] + next_pu_write[4]) <= 1);
      assert ((next_b_read[4] + next_b_write[4]) <= 1);
    end
  end

endmodule
