// Unit test of the lane's LANE_HOLD timing
`timescale 1ns/1ps

module lane_hold_tb;

  localparam SLOT_CYCLES = 28;
  localparam FIRST_OFFSET = -8;
  localparam LAST_OFFSET = 27;
  localparam OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam CASES = 2 * OFFSETS;
  localparam WARM_SLOTS = 16;
  localparam CASE_SLOTS = 3;
  localparam SLOTS = WARM_SLOTS + CASES * CASE_SLOTS + 1;

  // Clock and reset
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  real half_period = 3.571;

  always #(half_period) clk = ~clk;

  // Stimulus
  reg        slot_start = 1'b0;
  reg [1:0]  slot_carrier = 2'd0;
  reg [2:0]  slot_head = 3'd0;
  reg [31:0] slot_step = 32'd0;
  reg        lane_hold = 1'b0;
  reg [55:0] new_word = 56'd0;
  reg [31:0] hand_u = 32'd0;
  reg        clear_active = 1'b0;
  reg [5:0]  clear_addr = 6'd0;

  // Unit under test
  wire [55:0] old_word;
  wire [31:0] hand_u_out;
  wire [63:0] y_partial;
  wire [71:0] s_partial;
  wire [31:0] w0_hi;
  wire        busy;
  wire [63:0] sram_q;

  // Release 2.3's lane has clock gates, held open only in scan shift
  kirriemuir_ec_lane u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
`ifdef LANE_SCAN_EN
    .scan_en        (1'b0),
`endif
    .datapath_clear (1'b0),
    .slot_start     (slot_start),
    .slot_carrier   (slot_carrier),
    .slot_head      (slot_head),
    .slot_step      (slot_step),
    .lane_hold      (lane_hold),
    .new_word_in    (new_word),
    .hand_u_in      (hand_u),
    .old_word_out   (old_word),
    .hand_u_out     (hand_u_out),
    .y_partial      (y_partial),
    .s_partial      (s_partial),
    .w0_hi          (w0_hi),
    .busy           (busy),
    .clear_active   (clear_active),
    .clear_addr     (clear_addr),
    .bist_mode      (1'b0),
    .sram_bist_en   (1'b0),
    .sram_bist_men  (1'b0),
    .sram_bist_wen  (1'b0),
    .sram_bist_ren  (1'b0),
    .sram_bist_addr (6'd0),
    .sram_bist_din  (64'd0),
    .sram_bist_bm   (64'd0),
    .sram_q         (sram_q)
  );

  // Case table
  // Case 2i moves lane_hold from 0 to 1 and case 2i+1 back to 0, both with
  // the offset FIRST_OFFSET + i. Each case owns three slots, and the change
  // is first seen at the edge offset cycles after the middle slot's start.
  function automatic int case_offset(input int index);
    case_offset = FIRST_OFFSET + index / 2;
  endfunction

  function automatic bit case_level(input int index);
    case_level = (index % 2 == 0);
  endfunction

  function automatic int target_slot(input int index);
    target_slot = WARM_SLOTS + CASE_SLOTS * index + 1;
  endfunction

  function automatic int change_edge(input int index);
    change_edge = SLOT_CYCLES * target_slot(index) + case_offset(index);
  endfunction

  // Edges are counted from the first slot start
  function automatic bit hold_at(input int edge_index);
    hold_at = 1'b0;
    for (int index = 0; index < CASES; index++) begin
      if (change_edge(index) <= edge_index) begin
        hold_at = case_level(index);
      end
    end
  endfunction

  function automatic string case_name(input int index);
    string direction;
    direction = case_level(index) ? "0->1" : "1->0";
    if (case_offset(index) >= 0) begin
      case_name = $sformatf("offset +%0d %0s", case_offset(index), direction);
    end else begin
      case_name = $sformatf("offset %0d %0s", case_offset(index), direction);
    end
  endfunction

  function automatic string cycle_list(input logic [SLOT_CYCLES-1:0] cycles);
    int first;
    cycle_list = "";
    for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
      if (cycles[cycle] && (cycle == 0 || !cycles[cycle-1])) begin
        first = cycle;
      end
      if (cycles[cycle] && (cycle == SLOT_CYCLES - 1 || !cycles[cycle+1])) begin
        if (cycle_list != "") begin
          cycle_list = {cycle_list, " "};
        end
        cycle_list = (cycle == first) ? $sformatf("%0s%0d", cycle_list, cycle)
                                       : $sformatf("%0s%0d-%0d", cycle_list, first, cycle);
      end
    end
    if (cycle_list == "") begin
      cycle_list = "none";
    end
  endfunction

  function automatic logic [15:0] random_part(input int bits);
    int value;
    value = $urandom_range((1 << bits) - 1) - (1 << (bits - 1));
    random_part = value[15:0];
  endfunction

  // Expected SRAM writes
  localparam logic [SLOT_CYCLES-1:0] HISTORY_WRITE = 28'h1 << 16;
  localparam logic [SLOT_CYCLES-1:0] ALL_WRITES = HISTORY_WRITE | (28'hff << 17);

  // Slot checks
  int errors = 0;
  int slots_checked = 0;
  int held_slots = 0;
  int slots_changed = 0;
  bit case_failed [CASES];

  task automatic fail_slot(input int slot, input string message);
    int index;
    string role;
    index = (slot - WARM_SLOTS) / CASE_SLOTS;
    if (slot < WARM_SLOTS || index >= CASES) begin
      $display("MISMATCH slot %0d, outside the cases: %0s", slot, message);
    end else begin
      role = (slot == target_slot(index)) ? "case slot" : (slot < target_slot(index)) ? "slot before" : "slot after";
      $display("MISMATCH slot %0d, %0s of %0s: %0s", slot, role, case_name(index), message);
      case_failed[index] = 1'b1;
    end
    errors++;
  endtask

  // We read the SRAM model's array at the slot start and at the end of
  // cycle 27, edges at which the lane writes no word, so the model's
  // blocking writes cannot race the reads.
  initial begin
    int slot;
    bit expected_hold;
    bit sampled_hold;
    int carrier;
    logic [63:0] start_words [8];
    logic [SLOT_CYCLES-1:0] writes;
    logic [SLOT_CYCLES-1:0] expected_writes;
    bit changed;

    for (slot = 0; slot < SLOTS; slot++) begin
      @(posedge clk iff slot_start);
      sampled_hold = lane_hold;
      expected_hold = hold_at(SLOT_CYCLES * slot);
      carrier = slot_carrier;
      for (int tap = 0; tap < 8; tap++) begin
        start_words[tap] = u_dut.u_sram.u_macro.memory[16 * carrier + tap];
      end
      writes = '0;
      writes[0] = u_dut.u_sram.men && u_dut.u_sram.wen;

      for (int cycle = 1; cycle < SLOT_CYCLES; cycle++) begin
        @(posedge clk);
        writes[cycle] = u_dut.u_sram.men && u_dut.u_sram.wen;
        if (slot_start) begin
          fail_slot(slot, $sformatf("slot_start again in cycle %0d", cycle));
        end
      end

      changed = 1'b0;
      for (int tap = 0; tap < 8; tap++) begin
        if (u_dut.u_sram.u_macro.memory[16 * carrier + tap] !== start_words[tap]) begin
          changed = 1'b1;
        end
      end

      // Schedule check
      if (sampled_hold !== expected_hold) begin
        fail_slot(slot, $sformatf("bench fault, lane_hold %b at the slot start, schedule %b", sampled_hold, expected_hold));
      end

      expected_writes = expected_hold ? HISTORY_WRITE : ALL_WRITES;
      if (writes !== expected_writes) begin
        fail_slot(slot, $sformatf("hold %b, carrier %0d, writes in cycles %0s, expected %0s", expected_hold, carrier,
                                  cycle_list(writes), cycle_list(expected_writes)));
      end
      if (expected_hold && changed) begin
        fail_slot(slot, $sformatf("hold 1, carrier %0d, coefficients changed in the SRAM", carrier));
      end

      held_slots += expected_hold;
      slots_changed += changed;
      slots_checked++;
    end
  end

  // Slot stream
  int edge_index;
  bit [2:0] head [4] = '{3'd0, 3'd0, 3'd0, 3'd0};
  string failed_cases;

  initial begin
    void'($urandom(1));

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;

    // Zero the SRAM as the control unit does after reset
    @(negedge clk);
    clear_active <= 1'b1;
    for (int address = 0; address < 64; address++) begin
      clear_addr <= address[5:0];
      @(negedge clk);
    end
    clear_active <= 1'b0;
    repeat (10) @(negedge clk);

    // One slot every 28 cycles, carriers in turn. Inputs are set at the
    // falling edge for the rising edge edge_index.
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
        edge_index = SLOT_CYCLES * slot + cycle;
        slot_start <= (cycle == 0);
        lane_hold <= hold_at(edge_index);
        if (cycle == 0) begin
          slot_carrier <= slot[1:0];
          slot_head <= head[slot % 4];
          head[slot % 4] = head[slot % 4] + 3'd1;
          slot_step <= {random_part(8), random_part(8)};
          new_word <= {24'($urandom), random_part(16), random_part(16)};
          hand_u <= {random_part(16), random_part(16)};
        end
        @(negedge clk);
      end
    end
    slot_start <= 1'b0;
    repeat (SLOT_CYCLES) @(negedge clk);

    $display("checked %0d slots, %0d held, %0d with changed coefficients, %0d cases at offsets %0d to %0d",
             slots_checked, held_slots, slots_changed, CASES, FIRST_OFFSET, LAST_OFFSET);

    // A bench that never changes a coefficient cannot see a lost hold
    if (slots_checked != SLOTS || slots_changed == 0) begin
      $display("INCOMPLETE RUN: %0d of %0d slots checked, %0d changed", slots_checked, SLOTS, slots_changed);
      errors++;
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      failed_cases = "";
      for (int index = 0; index < CASES; index++) begin
        if (case_failed[index]) begin
          failed_cases = {failed_cases, failed_cases == "" ? "" : ", ", case_name(index)};
        end
      end
      $display("UNIT FAIL %0d errors at %0s", errors, failed_cases == "" ? "no case (see above)" : failed_cases);
      $fatal(1, "UNIT FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(20000000.0);
    $fatal(1, "UNIT FAIL: watchdog");
  end

endmodule
