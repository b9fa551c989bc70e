// Unit test of the control unit and the BIST pipeline
`timescale 1ns/1ps

module ctrl_tb;

  parameter LANES = 3;

  localparam integer LAST_LANE = LANES - 1;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #3.571 clk = ~clk;

  reg        bist_en = 1'b0;
  reg [2:0]  bist_sel = 3'd0;
  reg        bist_men = 1'b0;
  reg        bist_wen = 1'b0;
  reg        bist_ren = 1'b0;
  reg [5:0]  bist_addr = 6'd0;
  reg [63:0] bist_din = 64'd0;
  reg [63:0] bist_bm = 64'd0;
  wire [63:0] bist_dout;

  reg cfg_valid = 1'b0;
  reg lattice_busy = 1'b0;
  reg lanes_busy = 1'b0;

  wire        bist_en_q;
  wire        bist_mode;
  wire        bist_switch;
  wire        clear_active;
  wire [5:0]  clear_addr;
  wire        datapath_clear;
  wire        core_ready;
  wire        bist_active;
  wire        clear_busy;

  wire [5:0]   sram_bist_en;
  wire [5:0]   sram_bist_men;
  wire [5:0]   sram_bist_wen;
  wire [5:0]   sram_bist_ren;
  wire [35:0]  sram_bist_addr;
  wire [383:0] sram_bist_din;
  wire [383:0] sram_bist_bm;
  wire [383:0] sram_q;

  kirriemuir_ec_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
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

  kirriemuir_ec_bist #(.LANES(LANES)) u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_dout      (bist_dout),
    .bist_en_q      (bist_en_q),
    .bist_mode      (bist_mode),
    .bist_switch    (bist_switch),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .sram_bist_bm   (sram_bist_bm),
    .sram_q         (sram_q)
  );

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL %t: %s", $time, what);
    end
  endtask

  // watchdog
  initial begin
    #200us;
    $display("FAIL watchdog");
    $fatal(1, "TEST FAIL: watchdog");
  end

  // SRAMs and their owners: the macro switches on its BIST pin, the owner
  // drives the clear and keeps sram_q loaded while bist_mode is high
  reg [63:0] memory [0:5][0:63];
  reg [63:0] dout [0:5];
  reg [63:0] owner_q [0:5];
  integer    sram;
  integer    word;

  always @(posedge clk) begin
    for (sram = 0; sram < 6; sram = sram + 1) begin
      if (sram_bist_en[sram]) begin
        if (sram_bist_men[sram] && sram_bist_wen[sram]) begin
          memory[sram][sram_bist_addr[6*sram +: 6]] <=
            (memory[sram][sram_bist_addr[6*sram +: 6]] & ~sram_bist_bm[64*sram +: 64])
            | (sram_bist_din[64*sram +: 64] & sram_bist_bm[64*sram +: 64]);
        end else if (sram_bist_men[sram] && sram_bist_ren[sram]) begin
          dout[sram] <= memory[sram][sram_bist_addr[6*sram +: 6]];
        end
      end else if (clear_active && (sram < LANES || sram >= 4)) begin
        memory[sram][clear_addr] <= 64'd0;
      end
      if (bist_mode) begin
        owner_q[sram] <= dout[sram];
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < 6; g = g + 1) begin : g_q
      assign sram_q[64*g +: 64] = (g < LANES || g >= 4) ? owner_q[g] : {64{1'b1}};
    end
  endgenerate

  // cycle count: port edge n is the n-th rising edge after reset release
  integer cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  // read scoreboard, by the port edge of the read
  reg [63:0] expect_data [0:4095];
  reg        expect_read [0:4095];
  integer    reads_checked = 0;
  integer    reads_issued = 0;

  always @(posedge clk) begin
    #0.1;
    if (cycle >= 4 && expect_read[(cycle - 4) % 4096]) begin
      reads_checked = reads_checked + 1;
      if (bist_dout !== expect_data[(cycle - 4) % 4096]) begin
        failed = failed + 1;
        $display("FAIL %t: read of edge %0d gave %016h, expected %016h", $time, cycle - 4,
                 bist_dout, expect_data[(cycle - 4) % 4096]);
      end
    end
  end

  // pins are never shared between the clear and BIST
  always @(posedge clk) begin
    if (clear_active && (sram_bist_en != 6'd0)) begin
      failed = failed + 1;
      $display("FAIL %t: SRAM clear while an SRAM is on the BIST pins", $time);
    end
  end

  // datapath_clear pulses
  reg     clear_pulse_q = 1'b0;
  integer clear_pulses = 0;

  always @(posedge clk) begin
    if (datapath_clear && clear_pulse_q) begin
      failed = failed + 1;
      $display("FAIL %t: datapath_clear longer than one cycle", $time);
    end
    if (datapath_clear) begin
      clear_pulses = clear_pulses + 1;
    end
    clear_pulse_q = datapath_clear;
  end

  // port access, presented at the next edge
  task automatic access(input [2:0] sel, input bit write, input bit read, input [5:0] address,
                        input [63:0] data, input [63:0] mask);
    @(negedge clk);
    bist_sel  = sel;
    bist_men  = write | read;
    bist_wen  = write;
    bist_ren  = read;
    bist_addr = address;
    bist_din  = data;
    bist_bm   = mask;
  endtask

  task automatic quiet;
    @(negedge clk);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  // A read whose expected word is given; the scoreboard checks it 4 edges on.
  task automatic read_word(input [2:0] sel, input [5:0] address, input [63:0] value);
    access(sel, 1'b0, 1'b1, address, 64'd0, 64'd0);
    reads_issued = reads_issued + 1;
    expect_read[(cycle + 1) % 4096] = 1'b1;
    expect_data[(cycle + 1) % 4096] = value;
  endtask

  function automatic [63:0] pattern(input integer sel, input integer address);
    pattern = {8'hA5, sel[7:0], address[7:0], 8'h3C, ~sel[7:0], ~address[7:0], 16'h0F1E};
  endfunction

  task automatic wait_cycle(input integer target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  integer start;
  integer leave_edge;
  integer mode_edge;
  integer pin_edge;
  integer pin_off_edge;
  integer pulse_edge;
  integer ready_edge;
  integer first_clear;
  integer clear_length;
  integer index;
  integer lane;
  integer accesses;
  bit     order_ok;
  bit     landed [0:23];

  // edges of interest
  reg bist_mode_q = 1'b0;
  reg pin_q = 1'b0;
  reg ready_q = 1'b0;
  reg clear_q = 1'b0;

  integer sram_accesses = 0;

  always @(negedge clk) begin
    if (sram_bist_men != 6'd0) begin
      sram_accesses = sram_accesses + 1;
    end
  end

  // edges seen at the following falling edge
  always @(negedge clk) begin
    if (rst_n && bist_mode && !bist_mode_q) begin
      mode_edge = cycle;
    end
    if (sram_bist_en[0] && !pin_q) begin
      pin_edge = cycle;
    end
    if (!sram_bist_en[0] && pin_q) begin
      pin_off_edge = cycle;
    end
    if (datapath_clear) begin
      pulse_edge = cycle;
    end
    if (core_ready && !ready_q) begin
      ready_edge = cycle;
    end
    if (rst_n && clear_active && !clear_q) begin
      first_clear = cycle;
      clear_length = 0;
      order_ok = (clear_addr == 6'd0);
    end
    if (rst_n && clear_active) begin
      clear_length = clear_length + 1;
    end
    if (rst_n && clear_active && clear_addr != clear_length[5:0] - 6'd1) begin
      order_ok = 1'b0;
    end
    bist_mode_q = bist_mode;
    pin_q = sram_bist_en[0];
    ready_q = core_ready;
    clear_q = clear_active & rst_n;
  end

  initial begin
    $timeformat(-9, 1, " ns", 12);
    for (index = 0; index < 4096; index = index + 1) begin
      expect_read[index] = 1'b0;
    end
    for (sram = 0; sram < 6; sram = sram + 1) begin
      for (word = 0; word < 64; word = word + 1) begin
        memory[sram][word] = {64{1'b1}};
      end
      dout[sram] = 64'd0;
      owner_q[sram] = 64'd0;
    end

    // clear after reset
    #20;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    check(clear_active && clear_addr == 6'd0 && clear_busy && !core_ready, "clear starts with reset");
    wait_cycle(20);
    cfg_valid = 1'b1;
    wait_cycle(66);
    check(clear_length == 64 && order_ok, "clear writes words 0 to 63 once");
    check(!clear_active && !clear_busy, "clear over after 64 cycles");
    check(core_ready && ready_edge == 65, "ready after the clear");
    check(memory[0][0] == 64'd0 && memory[LANES - 1][63] == 64'd0 && memory[5][31] == 64'd0,
          "SRAMs cleared");
    check(LANES == 4 || memory[3][0] == {64{1'b1}}, "no clear of an absent lane");

    // BIST session with a drain
    wait_cycle(100);
    @(negedge clk);
    bist_en = 1'b1;
    lattice_busy = 1'b1;
    lanes_busy = 1'b1;
    start = cycle + 1;
    @(posedge clk);
    #0.1;
    check(!core_ready && bist_en_q, "ready falls at the first bist_en edge");
    wait_cycle(start + 40);
    lanes_busy = 1'b0;
    wait_cycle(start + 120);
    lattice_busy = 1'b0;

    // writes around the switch: only those from edge start+192 on land
    wait_cycle(start + 180);
    for (index = 0; index < 24; index = index + 1) begin
      access(3'd0, 1'b1, 1'b0, index[5:0], pattern(0, index), {64{1'b1}});
      landed[index] = (cycle + 1 >= start + 192);
    end
    quiet;
    check(mode_edge == start + 192, "bist_mode rises exactly 192 edges after bist_en");
    check(pin_edge == start + 192, "BIST pins switch with bist_mode, an edge before the first access");
    for (index = 0; index < 24; index = index + 1) begin
      read_word(3'd0, index[5:0], landed[index] ? pattern(0, index) : 64'd0);
    end
    quiet;

    // every SRAM, a masked write, and absent SRAMs
    for (lane = 0; lane < 8; lane = lane + 1) begin
      access(lane[2:0], 1'b1, 1'b0, 6'd40, pattern(lane, 40), {64{1'b1}});
      access(lane[2:0], 1'b1, 1'b0, 6'd41, pattern(lane, 41), 64'hFFFF_0000_FFFF_0000);
    end
    for (lane = 0; lane < 8; lane = lane + 1) begin
      if (lane < LANES || lane == 4 || lane == 5) begin
        read_word(lane[2:0], 6'd40, pattern(lane, 40));
        read_word(lane[2:0], 6'd41, pattern(lane, 41) & 64'hFFFF_0000_FFFF_0000);
        read_word(lane[2:0], 6'd42, 64'd0);
      end else begin
        read_word(lane[2:0], 6'd40, 64'd0);
      end
    end
    quiet;
    repeat (6) @(negedge clk);
    check(bist_dout == 64'd0, "read-back holds the last read");
    check(LANES == 4 || memory[3][40] == {64{1'b1}}, "absent lane untouched");

    // reads held between reads, then the last read of the session
    read_word(3'd4, 6'd40, pattern(4, 40));
    access(LAST_LANE[2:0], 1'b1, 1'b0, 6'd50, 64'h1234, {64{1'b1}});
    quiet;
    repeat (4) @(negedge clk);
    check(bist_dout == pattern(4, 40), "write does not disturb the read-back");
    read_word(3'd5, 6'd41, pattern(5, 41) & 64'hFFFF_0000_FFFF_0000);
    @(negedge clk);
    bist_en = 1'b0;
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_ren = 1'b0;
    bist_sel = 3'd0;
    bist_addr = 6'd5;
    leave_edge = cycle + 1;
    quiet;

    // exit
    wait_cycle(leave_edge + 1);
    check(sram_bist_men == 6'd0, "access with bist_en low not sent");
    wait_cycle(leave_edge + 4);
    check(pin_off_edge == leave_edge + 2, "SRAM pins functional two edges after bist_en low");
    check(pulse_edge == leave_edge + 2 && clear_pulses == 1, "one datapath_clear pulse");
    check(first_clear == leave_edge + 3, "SRAM clear starts an edge after the pins return");
    check(!bist_mode && !bist_active, "bist_mode low after exit");
    wait_cycle(leave_edge + 80);
    check(core_ready && ready_edge <= leave_edge + 80, "ready within 80 cycles of exit");
    check(clear_length == 64 && order_ok, "clear after BIST writes every word once");
    check(memory[0][5] == 64'd0 && memory[4][40] == 64'd0 && memory[LANES - 1][50] == 64'd0,
          "SRAMs cleared after BIST, late write ignored");

    // session left before the switch: wait for the drain, then clear
    @(negedge clk);
    bist_en = 1'b1;
    lattice_busy = 1'b1;
    start = cycle + 1;
    accesses = sram_accesses;
    for (index = 0; index < 10; index = index + 1) begin
      access(3'd2, 1'b1, 1'b0, index[5:0], 64'hDEAD, {64{1'b1}});
    end
    quiet;
    @(negedge clk);
    bist_en = 1'b0;
    leave_edge = cycle + 1;
    wait_cycle(start + 60);
    check(!core_ready && clear_pulses == 1 && !clear_active, "early exit waits for the drain");
    @(negedge clk);
    lattice_busy = 1'b0;
    wait_cycle(start + 64);
    check(clear_pulses == 2 && clear_active, "early exit clears after the drain");
    check(mode_edge < start, "no switch in a session left early");
    wait_cycle(start + 150);
    check(core_ready, "ready after the early exit");
    check(sram_accesses == accesses, "accesses before the switch ignored");

    // ready needs a configuration
    @(negedge clk);
    cfg_valid = 1'b0;
    repeat (2) @(negedge clk);
    check(!core_ready, "ready falls without a configuration");
    cfg_valid = 1'b1;
    repeat (2) @(negedge clk);
    check(core_ready, "ready returns with a configuration");

    check(reads_issued == 24 + 2 + 3 * (LANES + 2) + (6 - LANES) && reads_checked == reads_issued, "every read checked");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
