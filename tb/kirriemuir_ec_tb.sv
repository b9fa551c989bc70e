// Self-checking testbench of kirriemuir_ec, driven by the model's cases
`timescale 1ns / 1ps

module kirriemuir_ec_tb;

  // Case records
  localparam int CASE_WORDS = 16384;
  localparam logic [7:0] TAG_PARAM = 8'h01;
  localparam logic [7:0] TAG_SEGMENT = 8'h02;
  localparam logic [7:0] TAG_RX = 8'h03;
  localparam logic [7:0] TAG_REF = 8'h04;
  localparam logic [7:0] TAG_CANDIDATE = 8'h05;
  localparam logic [7:0] TAG_EXPECT = 8'h06;
  localparam logic [7:0] TAG_CHECK = 8'h07;
  localparam logic [7:0] TAG_END = 8'hFF;

  localparam int PARAM_WATCHDOG = 0;
  localparam int PARAM_STEP = 1;
  localparam int PARAM_FLOOR = 2;
  localparam int PARAM_EVENT_A = 3;
  localparam int PARAM_EVENT_B = 4;
  localparam int PARAM_EVENT_C = 5;
  localparam int PARAM_VALUE_A = 6;
  localparam int PARAM_VALUE_B = 7;
  localparam int PARAM_VALUE_C = 8;
  localparam int PARAM_DEPTH_FROM = 9;
  localparam int PARAM_DEPTH_MIN = 10;
  localparam int PARAM_NODE_ID = 11;

  localparam int MAX_SEGMENTS = 4;
  localparam int MAX_CANDIDATES = 96;
  localparam int MAX_RX = 4096;

  // Ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STEP = 8'h01;
  localparam logic [7:0] REG_FLOOR = 8'h02;
  localparam logic [7:0] REG_FLAGS = 8'h03;
  localparam logic [7:0] REG_RX_DROPS = 8'h04;
  localparam logic [7:0] REG_REF_DROPS = 8'h05;
  localparam logic [7:0] REG_SAT_COUNT = 8'h06;
  localparam logic [7:0] REG_ACTIVE_STEP = 8'h07;
  localparam logic [7:0] REG_ACTIVE_FLOOR = 8'h08;
  localparam logic [7:0] REG_PUBLISH = 8'h09;

  localparam logic [15:0] BLOCK_ID = 16'h4B45;
  localparam logic [15:0] DEFAULT_STEP = 16'h04A5;
  localparam logic [15:0] DEFAULT_FLOOR = 16'h0004;
  localparam logic [15:0] FLAG_HOLDS_CONFIG = 16'h0010;
  localparam logic [15:0] FLAG_READY = 16'h0020;
  localparam logic [15:0] FLAG_BIST = 16'h0040;

  localparam int LANES = 2;
  localparam logic [5:0] DEFAULT_NODE_ID = 6'h2D;
  localparam int LATENCY_BOUND = 36;
  localparam int READY_BOUND = 200;
  localparam int BIST_READY_BOUND = 80;
  localparam int PULSE_SETTLE = 300;
  localparam int STATUS_LAG = 80;
  localparam int BIST_SWITCH = 192;
  localparam int BIST_READ_DELAY = 5;
  localparam int STATUS_SETTLE = 150;
  localparam int POLL_TRIES = 40;
  localparam int BRING_UP_CYCLES = 4000;

  // Clocks
  real period_ns = 7.142;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int cycle = 0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #20 ring_clk = ~ring_clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Device under test
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        rx_tvalid = 1'b0;
  logic [23:0] rx_tdata = '0;
  logic [1:0]  rx_tuser = '0;
  logic        ref_tvalid = 1'b0;
  logic [23:0] ref_tdata = '0;
  logic [1:0]  ref_tuser = '0;
  wire         out_tvalid;
  wire  [23:0] out_tdata;
  wire  [1:0]  out_tuser;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  logic        bist_en = 1'b0;
  logic [2:0]  bist_sel = '0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [5:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  wire  [63:0] bist_dout;
  logic        test_mode = 1'b0;
  wire  [8:0]  scan_out;
  logic [5:0]  node_id = DEFAULT_NODE_ID;

  kirriemuir_ec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_tvalid      (rx_tvalid),
    .rx_tdata       (rx_tdata),
    .rx_tuser       (rx_tuser),
    .ref_tvalid     (ref_tvalid),
    .ref_tdata      (ref_tdata),
    .ref_tuser      (ref_tuser),
    .out_tvalid     (out_tvalid),
    .out_tdata      (out_tdata),
    .out_tuser      (out_tuser),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (node_id),
    .bist_en        (bist_en),
    .bist_sel       (bist_sel),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .bist_dout      (bist_dout),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (9'h000),
    .scan_out       (scan_out)
  );

  // Reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 20)
      $display("ERROR further errors are counted only");
  endfunction

  // Filler for data pins while their valid is low
  logic [63:0] junk = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] next_junk();
    junk = junk ^ (junk << 13);
    junk = junk ^ (junk >> 7);
    junk = junk ^ (junk << 17);
    return junk;
  endfunction

  // Case file
  string test_name = "";
  string case_dir = "tests/cases";
  logic [63:0] case_mem [0:CASE_WORDS-1];
  int params [0:15];
  logic [15:0] param_given;
  int segments = 0;
  int segment_first [0:MAX_SEGMENTS-1];
  int segment_beats [0:MAX_SEGMENTS-1];
  int segment_candidates [0:MAX_SEGMENTS-1];
  int segment_expected [0:MAX_SEGMENTS-1];
  int segment_required [0:MAX_SEGMENTS-1];
  int segment_check_first [0:MAX_SEGMENTS-1];
  int segment_checks [0:MAX_SEGMENTS-1];
  int candidate_first [0:MAX_SEGMENTS-1][0:MAX_CANDIDATES-1];

  task automatic load_case();
    int index;
    int segment;
    int candidate;
    int count;
    logic [63:0] word;
    for (int i = 0; i < CASE_WORDS; i++)
      case_mem[i] = '0;
    for (int i = 0; i < 16; i++)
      params[i] = 0;
    param_given = '0;
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      segment_first[s] = 0;
      segment_beats[s] = 0;
      segment_candidates[s] = 0;
      segment_expected[s] = 0;
      segment_required[s] = 0;
      segment_check_first[s] = 0;
      segment_checks[s] = 0;
    end
    void'($value$plusargs("case_dir=%s", case_dir));
    $readmemh({case_dir, "/", test_name, ".hex"}, case_mem);

    segment = -1;
    candidate = 0;
    count = 0;
    index = 0;
    while (index < CASE_WORDS && case_mem[index][63:56] != TAG_END) begin
      word = case_mem[index];
      case (word[63:56])
        TAG_PARAM: begin
          params[word[51:48]] = int'(word[31:0]);
          param_given[word[51:48]] = 1'b1;
        end
        TAG_SEGMENT: begin
          segment = int'(word[7:0]);
          segments = segment + 1;
          segment_first[segment] = index + 1;
        end
        TAG_RX, TAG_REF: segment_beats[segment]++;
        TAG_CANDIDATE: begin
          candidate = int'(word[7:0]);
          candidate_first[segment][candidate] = index + 1;
          segment_candidates[segment] = candidate + 1;
          count = 0;
        end
        TAG_EXPECT: begin
          count++;
          segment_expected[segment] = count;
          if (candidate == 0 && !word[32])
            segment_required[segment] = count;
        end
        TAG_CHECK: begin
          if (segment_checks[segment] == 0)
            segment_check_first[segment] = index;
          segment_checks[segment]++;
        end
        default: begin
          fail($sformatf("case word %0d has unknown tag %02h", index, word[63:56]));
          index = CASE_WORDS;
        end
      endcase
      index++;
    end
    if (index >= CASE_WORDS || segments == 0)
      fail({"cannot read the case ", case_dir, "/", test_name, ".hex"});
  endtask

  // Watchdog
  int watchdog_cycles = 0;

  initial begin
    wait (watchdog_cycles > 0);
    fork
      while (cycle < watchdog_cycles)
        @(posedge clk);
      #(watchdog_cycles * period_ns * 2.0);
    join_any
    fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // Output checking
  logic segment_open = 1'b0;
  int segment_current = 0;
  int segment_base = 0;
  int out_count = 0;
  int follow = 0;
  int rx_count = 0;
  int rx_cycle [0:MAX_RX-1];
  logic [23:0] rx_data [0:MAX_RX-1];
  logic alive [0:MAX_CANDIDATES-1];
  logic out_watch = 1'b0;
  int latency_max = 0;
  int first_out_cycle = 0;
  int last_out_cycle = 0;
  int total_outputs = 0;
  real received_power = 0.0;
  real residual_power = 0.0;

  function automatic real part_power(input logic [23:0] sample);
    real i_part;
    real q_part;
    i_part = real'($signed(sample[23:12]));
    q_part = real'($signed(sample[11:0]));
    return i_part * i_part + q_part * q_part;
  endfunction

  task automatic check_output();
    logic [63:0] word;
    int survivors;
    int index;
    int latency;
    if (!segment_open) begin
      fail($sformatf("output carrier %0d data %06h with no sample in flight", out_tuser, out_tdata));
      return;
    end
    if (out_count >= segment_expected[segment_current]) begin
      fail($sformatf("output %0d is beyond the %0d expected", out_count, segment_expected[segment_current]));
      out_count++;
      return;
    end

    // Candidates drop out at their first difference. Once none is left the
    // stream is followed against the last one, so that only real
    // differences are reported.
    survivors = 0;
    for (int c = 0; c < segment_candidates[segment_current]; c++) begin
      if (alive[c]) begin
        word = case_mem[candidate_first[segment_current][c] + out_count];
        if ({out_tuser, out_tdata} !== word[25:0])
          alive[c] = 1'b0;
        else
          survivors++;
      end
    end
    if (survivors > 0) begin
      while (!alive[follow])
        follow++;
    end
    word = case_mem[candidate_first[segment_current][follow] + out_count];
    if ({out_tuser, out_tdata} !== word[25:0])
      fail($sformatf("output %0d of segment %0d: carrier %0d data %06h, expected carrier %0d data %06h (rx beat %0d)",
                     out_count, segment_current, out_tuser, out_tdata, word[25:24], word[23:0], word[55:40]));
    index = int'(word[55:40]);

    if (index >= rx_count || index >= MAX_RX) begin
      fail($sformatf("output %0d came before its rx beat %0d", out_count, index));
    end else begin
      latency = cycle - rx_cycle[index];
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("output %0d latency %0d cycles", out_count, latency));
      if (out_count >= params[PARAM_DEPTH_FROM] && params[PARAM_DEPTH_MIN] > 0) begin
        received_power += part_power(rx_data[index]);
        residual_power += part_power(out_tdata);
      end
    end
    if (total_outputs == 0)
      first_out_cycle = cycle;
    last_out_cycle = cycle;
    total_outputs++;
    out_count++;
  endtask

  always @(negedge clk) begin
    if (out_watch) begin
      if (out_tvalid === 1'b1)
        check_output();
      else if (out_tvalid !== 1'b0)
        fail("out_tvalid is unknown");
    end
  end

  // Stream driver
  task automatic begin_segment(input int segment);
    @(negedge clk);
    segment_current = segment;
    segment_base = cycle + 1;
    out_count = 0;
    follow = 0;
    rx_count = 0;
    for (int c = 0; c < MAX_CANDIDATES; c++)
      alive[c] = c < segment_candidates[segment];
    segment_open = 1'b1;
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target)
      @(negedge clk);
    if (cycle > target)
      fail($sformatf("event for cycle %0d came late", target));
  endtask

  task automatic drive_beats(input int segment);
    int index;
    int target;
    logic [63:0] word;
    index = 0;
    while (index < segment_beats[segment]) begin
      @(negedge clk);
      rx_tvalid <= 1'b0;
      ref_tvalid <= 1'b0;
      rx_tdata <= next_junk();
      rx_tuser <= junk[1:0];
      ref_tdata <= junk[49:26];
      ref_tuser <= junk[63:62];
      word = case_mem[segment_first[segment] + index];
      target = segment_base + int'(word[55:32]);
      if (target < cycle) begin
        fail($sformatf("beat %0d of segment %0d is late", index, segment));
        target = cycle;
      end
      while (index < segment_beats[segment] && target == cycle) begin
        if (word[63:56] == TAG_RX) begin
          rx_tvalid <= 1'b1;
          rx_tuser <= word[25:24];
          rx_tdata <= word[23:0];
          if (rx_count < MAX_RX) begin
            rx_cycle[rx_count] = cycle;
            rx_data[rx_count] = word[23:0];
          end
          rx_count++;
        end else begin
          ref_tvalid <= 1'b1;
          ref_tuser <= word[25:24];
          ref_tdata <= word[23:0];
        end
        index++;
        word = case_mem[segment_first[segment] + index];
        target = segment_base + int'(word[55:32]);
      end
    end
    @(negedge clk);
    rx_tvalid <= 1'b0;
    ref_tvalid <= 1'b0;
  endtask

  task automatic close_segment(input logic cut);
    int best;
    best = -1;
    for (int c = segment_candidates[segment_current] - 1; c >= 0; c--)
      if (alive[c])
        best = c;
    if (best < 0)
      fail($sformatf("segment %0d matches no expected output stream", segment_current));
    else if (segment_candidates[segment_current] > 1)
      $display("segment %0d matches candidate %0d of %0d", segment_current, best, segment_candidates[segment_current]);
    if (cut ? out_count < segment_required[segment_current] : out_count != segment_expected[segment_current])
      fail($sformatf("segment %0d gave %0d outputs, expected %0d", segment_current, out_count,
                     cut ? segment_required[segment_current] : segment_expected[segment_current]));
    $display("segment %0d: %0d outputs checked", segment_current, out_count);
  endtask

  task automatic finish_segment();
    repeat (LATENCY_BOUND + 4) @(negedge clk);
    segment_open <= 1'b0;
    @(negedge clk);
    close_segment(1'b0);
  endtask

  // Ring driver
  logic [7:0] ring_seen [0:255];
  int ring_seen_count = 0;
  int ring_claimed = 0;
  logic ring_watch = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      if (ring_out_valid === 1'b1) begin
        ring_seen[ring_seen_count % 256] = ring_out_data;
        ring_seen_count++;
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is unknown");
      end
    end
  end

  function automatic logic [63:0] ring_seen_bytes(input int first, input int count);
    logic [63:0] bytes;
    bytes = '0;
    for (int i = 0; i < count && i < 8; i++)
      bytes[8*i +: 8] = ring_seen[(first + i) % 256];
    return bytes;
  endfunction

  // Sends bytes (byte 0 in bits 7:0) as one burst and returns what was forwarded
  task automatic ring_frame(input int length, input logic [63:0] bytes,
                            output logic [63:0] seen, output int count);
    int first;
    @(negedge ring_clk);
    first = ring_seen_count;
    for (int i = 0; i < length; i++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[8*i +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    ring_in_data <= next_junk();
    @(negedge ring_clk);
    count = ring_seen_count - first;
    seen = ring_seen_bytes(first, count);
    ring_claimed += count;
  endtask

  task automatic ring_expect_forward(input int length, input logic [63:0] bytes,
                                     input logic [63:0] expected, input string what);
    logic [63:0] seen;
    int count;
    logic [63:0] mask;
    ring_frame(length, bytes, seen, count);
    mask = length >= 8 ? '1 : (64'h1 << (8 * length)) - 1;
    if (count != length || (seen & mask) !== (expected & mask))
      fail($sformatf("%s: forwarded %0d bytes %h, expected %0d bytes %h", what, count, seen & mask,
                     length, expected & mask));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [63:0] seen;
    int count;
    ring_frame(4, {32'h0, 16'h0000, address, 2'b00, node_id}, seen, count);
    if (count != 4 || seen[15:0] !== {address, 2'b01, node_id})
      fail($sformatf("read of register %02h forwarded %0d bytes %h", address, count, seen[31:0]));
    value = {seen[23:16], seen[31:24]};
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
    ring_expect_forward(4, {32'h0, value[7:0], value[15:8], address, 2'b10, node_id},
                        {32'h0, value[7:0], value[15:8], address, 2'b11, node_id},
                        $sformatf("write of register %02h", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h reads %04h, expected %04h", address, value, expected));
  endtask

  task automatic poll_register(input logic [7:0] address, input logic [15:0] mask,
                               input logic [15:0] expected);
    logic [15:0] value;
    int tries;
    tries = 0;
    do begin
      ring_read(address, value);
      tries++;
    end while ((value & mask) !== expected && tries < POLL_TRIES);
    if ((value & mask) !== expected)
      fail($sformatf("register %02h still reads %04h, waiting for %04h under mask %04h", address,
                     value, expected, mask));
  endtask

  task automatic check_registers(input int segment);
    logic [63:0] word;
    repeat (STATUS_SETTLE) @(negedge clk);
    for (int i = 0; i < segment_checks[segment]; i++) begin
      word = case_mem[segment_check_first[segment] + i];
      expect_register(word[39:32], word[15:0]);
    end
  endtask

  // Bring-up and configuration
  task automatic bring_up();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(negedge clk);
    out_watch = 1'b1;
    @(negedge ring_clk);
    ring_watch = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (3) @(negedge ring_clk);
    @(negedge clk);
    rst_n <= 1'b1;
    repeat (READY_BOUND + STATUS_LAG) @(negedge clk);
    expect_register(REG_FLAGS, FLAG_HOLDS_CONFIG | FLAG_READY);
    expect_register(REG_ID, BLOCK_ID);
  endtask

  task automatic configure(input logic [15:0] step, input logic [15:0] floor);
    ring_write(REG_STEP, step);
    ring_write(REG_FLOOR, floor);
    poll_register(REG_PUBLISH, 16'hFFFF, 16'h0000);
    poll_register(REG_ACTIVE_STEP, 16'hFFFF, step);
    poll_register(REG_ACTIVE_FLOOR, 16'hFFFF, floor);
  endtask

  // The ring's copy of FLAGS may lag the core by STATUS_LAG cycles
  task automatic wait_ready(input int bound);
    logic [15:0] flags;
    repeat (bound + STATUS_LAG) @(negedge clk);
    ring_read(REG_FLAGS, flags);
    if ((flags & (FLAG_HOLDS_CONFIG | FLAG_READY | FLAG_BIST)) !== (FLAG_HOLDS_CONFIG | FLAG_READY))
      fail($sformatf("FLAGS reads %04h %0d cycles after the core was released", flags, bound));
  endtask

  // Runs
  task automatic run_plain();
    begin_segment(0);
    drive_beats(0);
    finish_segment();
    check_registers(0);
  endtask

  task automatic run_config();
    begin_segment(0);
    fork
      drive_beats(0);
      begin
        wait_cycle(segment_base + params[PARAM_EVENT_A]);
        ring_write(REG_STEP, 16'(params[PARAM_VALUE_A]));
        ring_write(REG_FLOOR, 16'(params[PARAM_VALUE_B]));
      end
    join
    finish_segment();
    poll_register(REG_ACTIVE_STEP, 16'hFFFF, 16'(params[PARAM_VALUE_A]));
    poll_register(REG_ACTIVE_FLOOR, 16'hFFFF, 16'(params[PARAM_VALUE_B]));
    check_registers(0);
  endtask

  // A read frame cut by a ring reset after its second byte, with the burst
  // going on through the reset and past its end
  task automatic ring_reset_mid_frame();
    logic [63:0] bytes;
    int first;
    int count;
    bytes = {8'h22, 8'h11, 8'h5A, 8'hA5, 16'h0000, REG_ID, 2'b00, node_id};
    @(negedge ring_clk);
    first = ring_seen_count;
    for (int i = 0; i < 8; i++) begin
      if (i == 2)
        ring_rst_n <= 1'b0;
      if (i == 5)
        ring_rst_n <= 1'b1;
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[8*i +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    @(negedge ring_clk);
    @(negedge ring_clk);
    count = ring_seen_count - first;
    ring_claimed += count;
    if (count != 2 || ring_seen_bytes(first, 2) !== {48'h0, REG_ID, 2'b01, node_id})
      fail($sformatf("frame cut by ring reset forwarded %0d bytes %h", count,
                     ring_seen_bytes(first, count)));
  endtask

  // Ring reset with the ring idle, and a write frame in the first cycle after
  // the reset ends, which is the third ring_clk edge after ring_rst_n rises
  task automatic ring_reset_then_frame();
    logic [63:0] bytes;
    int first;
    int count;
    bytes = {32'h0, 16'h5501, REG_FLOOR, 2'b10, node_id};
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (3) @(negedge ring_clk);
    first = ring_seen_count;
    ring_rst_n <= 1'b1;
    repeat (2) @(negedge ring_clk);
    for (int i = 0; i < 4; i++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= bytes[8*i +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    @(negedge ring_clk);
    @(negedge ring_clk);
    count = ring_seen_count - first;
    ring_claimed += count;
    if (count != 0)
      fail($sformatf("frame in the first cycle after ring reset forwarded %0d bytes", count));
    expect_register(REG_FLOOR, DEFAULT_FLOOR);
  endtask

  task automatic run_ring_reset();
    begin_segment(0);
    fork
      drive_beats(0);
      begin
        wait_cycle(segment_base + params[PARAM_EVENT_A]);
        ring_reset_mid_frame();
        expect_register(REG_STEP, DEFAULT_STEP);
        expect_register(REG_FLOOR, DEFAULT_FLOOR);
        poll_register(REG_ACTIVE_STEP, 16'hFFFF, DEFAULT_STEP);
        poll_register(REG_ACTIVE_FLOOR, 16'hFFFF, DEFAULT_FLOOR);
        wait_cycle(segment_base + params[PARAM_EVENT_B]);
        ring_reset_then_frame();
      end
    join
    finish_segment();
    check_registers(0);

    // The last of two writes back to back wins
    ring_write(REG_STEP, 16'h0123);
    ring_write(REG_STEP, 16'h0789);
    poll_register(REG_PUBLISH, 16'hFFFF, 16'h0000);
    expect_register(REG_STEP, 16'h0789);
    poll_register(REG_ACTIVE_STEP, 16'hFFFF, 16'h0789);
  endtask

  task automatic run_core_reset();
    logic [15:0] step;
    step = 16'(params[PARAM_VALUE_B]);
    begin_segment(0);
    fork
      drive_beats(0);
      begin
        wait_cycle(segment_base + params[PARAM_EVENT_A]);
        rst_n <= 1'b0;
        segment_open <= 1'b0;
        @(negedge clk);
        close_segment(1'b1);

        // While the core is held in reset no publish can complete
        ring_write(REG_STEP, 16'(params[PARAM_VALUE_A]));
        ring_write(REG_STEP, step);
        expect_register(REG_PUBLISH, 16'h0003);
        wait_cycle(segment_base + params[PARAM_EVENT_B]);
        rst_n <= 1'b1;
      end
    join
    wait_ready(READY_BOUND);
    expect_register(REG_STEP, step);
    expect_register(REG_FLOOR, 16'(params[PARAM_FLOOR]));
    poll_register(REG_PUBLISH, 16'hFFFF, 16'h0000);
    poll_register(REG_ACTIVE_STEP, 16'hFFFF, step);
    poll_register(REG_ACTIVE_FLOOR, 16'hFFFF, 16'(params[PARAM_FLOOR]));
    begin_segment(1);
    drive_beats(1);
    finish_segment();
    check_registers(1);
    core_reset_in_ring_reset(16'(params[PARAM_FLOOR]));
    test_mode_reset();
  endtask

  // Core reset while the ring is held in reset, so that no publish reaches
  // the core. The first status copy after the ring's reset, read by a frame
  // right after the first idle cycle, shows the configuration that core
  // reset left. It may be the copy's own reset value, never the old FLOOR.
  task automatic core_reset_in_ring_reset(input logic [15:0] old_floor);
    logic [15:0] floor;
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (8) @(negedge clk);
    rst_n <= 1'b1;
    repeat (READY_BOUND) @(negedge clk);
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_read(REG_ACTIVE_FLOOR, floor);
    if (floor !== 16'h0000 && floor !== DEFAULT_FLOOR)
      fail($sformatf("ACTIVE_FLOOR reads %04h before the first publish after core reset", floor));
    if (floor === old_floor)
      fail("the core kept its FLOOR through core reset");
    wait_ready(READY_BOUND);
    expect_register(REG_STEP, DEFAULT_STEP);
    expect_register(REG_FLOOR, DEFAULT_FLOOR);
    poll_register(REG_ACTIVE_STEP, 16'hFFFF, DEFAULT_STEP);
    poll_register(REG_ACTIVE_FLOOR, 16'hFFFF, DEFAULT_FLOOR);
    expect_register(REG_RX_DROPS, 16'h0000);
  endtask

  // Test mode takes both resets straight from their pins, so beats at the
  // first two edges after rst_n rises are already dropped and counted
  task automatic test_mode_reset();
    @(negedge clk);
    test_mode <= 1'b1;
    rst_n <= 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    rx_tvalid <= 1'b1;
    @(negedge clk);
    rx_tvalid <= 1'b0;
    ref_tvalid <= 1'b1;
    @(negedge clk);
    ref_tvalid <= 1'b0;
    test_mode <= 1'b0;
    wait_ready(READY_BOUND);
    expect_register(REG_RX_DROPS, 16'h0001);
    expect_register(REG_REF_DROPS, 16'h0001);
  endtask

  // BIST
  logic [63:0] bist_image [0:7][0:63];
  logic [63:0] bist_pipe_value [0:7];
  logic bist_pipe_valid [0:7];
  logic [63:0] bist_expected = '0;
  logic bist_tracking = 1'b0;

  initial begin
    for (int i = 0; i < 8; i++) begin
      bist_pipe_valid[i] = 1'b0;
      bist_pipe_value[i] = '0;
      for (int a = 0; a < 64; a++)
        bist_image[i][a] = '0;
    end
  end

  always @(negedge clk) begin
    if (bist_pipe_valid[cycle % 8]) begin
      bist_expected = bist_pipe_value[cycle % 8];
      bist_pipe_valid[cycle % 8] = 1'b0;
      bist_tracking = 1'b1;
    end
    if (bist_tracking && bist_dout !== bist_expected)
      fail($sformatf("bist_dout %h, expected %h", bist_dout, bist_expected));
  end

  function automatic logic [63:0] bist_pattern(input int sel, input int address, input int pass);
    if (pass == 0 && address == 0)
      return '1;
    if (pass == 0 && address == 1)
      return '0;
    return (64'h9E37_79B9_7F4A_7C15 * (sel * 64 + address + 1 + pass * 1021)) ^ {address[7:0], 56'h0};
  endfunction

  // Lanes from select 0, lattice A on 4 and B on 5
  function automatic logic bist_present(input int sel);
    return sel < LANES || sel == 4 || sel == 5;
  endfunction

  task automatic bist_access(input logic men, input logic wen, input logic ren, input int sel,
                             input int address, input logic [63:0] data, input logic [63:0] mask);
    bist_men <= men;
    bist_wen <= wen;
    bist_ren <= ren;
    bist_sel <= 3'(sel);
    bist_addr <= 6'(address);
    bist_din <= data;
    bist_bm <= mask;
    if (men && wen)
      bist_image[sel][address] = (bist_image[sel][address] & ~mask) | (data & mask);
    if (men && ren) begin
      bist_pipe_value[(cycle + BIST_READ_DELAY) % 8] = bist_present(sel) ? bist_image[sel][address] : '0;
      bist_pipe_valid[(cycle + BIST_READ_DELAY) % 8] = 1'b1;
    end
    @(negedge clk);
  endtask

  task automatic bist_session(input int enable_cycle);
    int sels [0:LANES+1];
    logic [63:0] mask;
    for (int s = 0; s < LANES; s++)
      sels[s] = s;
    sels[LANES] = 4;
    sels[LANES+1] = 5;
    mask = 64'h00FF_F0F0_0FFF_3C3C;

    // One cycle early, so the write is ignored and word 40 of lattice A stays cleared
    wait_cycle(enable_cycle + BIST_SWITCH - 1);
    bist_men <= 1'b1;
    bist_wen <= 1'b1;
    bist_ren <= 1'b0;
    bist_sel <= 3'd4;
    bist_addr <= 6'd40;
    bist_din <= 64'hDEAD_BEEF_0BAD_F00D;
    bist_bm <= '1;
    @(negedge clk);

    foreach (sels[s])
      for (int a = 0; a < 64; a++)
        if (sels[s] == 4 && a == 40)
          bist_access(1'b0, 1'b1, 1'b0, 4, 40, 64'hFFFF_0000_FFFF_0000, '1);
        else
          bist_access(1'b1, 1'b1, 1'b0, sels[s], a, bist_pattern(sels[s], a, 0), '1);
    foreach (sels[s])
      for (int a = 0; a < 64; a += 2)
        bist_access(1'b1, 1'b1, 1'b0, sels[s], a, bist_pattern(sels[s], a, 1), mask);

    // Writes to selects with no SRAM behind them must reach none of the SRAMs
    for (int a = 0; a < 64; a++)
      bist_access(1'b1, 1'b1, 1'b0, 2 + a % 2, a, 64'h0123_4567_89AB_CDEF ^ a, '1);
    for (int a = 0; a < 16; a++)
      bist_access(1'b1, 1'b1, 1'b0, 6 + a % 2, a * 4, ~bist_pattern(7, a, 0), '1);

    foreach (sels[s])
      for (int a = 0; a < 64; a++)
        bist_access(1'b1, 1'b0, 1'b1, sels[s], a, next_junk(), '0);
    bist_access(1'b1, 1'b0, 1'b1, 2, 10, next_junk(), '0);
    bist_access(1'b1, 1'b0, 1'b1, 3, 9, next_junk(), '0);
    bist_access(1'b1, 1'b0, 1'b1, 6, 8, next_junk(), '0);
    bist_access(1'b1, 1'b0, 1'b1, 7, 12, next_junk(), '0);
    bist_access(1'b0, 1'b0, 1'b1, 0, 1, next_junk(), '0);
    bist_access(1'b1, 1'b0, 1'b1, 5, 63, next_junk(), '0);

    // A write alone leaves bist_dout as the last read left it
    bist_access(1'b1, 1'b1, 1'b0, 1, 5, 64'h5A5A_0F0F_C3C3_9696, '1);
    bist_access(1'b1, 1'b1, 1'b0, 4, 6, 64'hA5A5_F0F0_3C3C_6969, '1);
    bist_access(1'b1, 1'b0, 1'b1, 1, 5, next_junk(), '0);
    bist_men <= 1'b0;
    bist_wen <= 1'b0;
    bist_ren <= 1'b0;
    repeat (2 * BIST_READ_DELAY) @(negedge clk);
  endtask

  task automatic run_bist();
    // A pulse shorter than the switch delay, with a sample in flight
    begin_segment(0);
    fork
      drive_beats(0);
      begin
        wait_cycle(segment_base + params[PARAM_EVENT_C]);
        bist_en <= 1'b1;
        repeat (params[PARAM_VALUE_C]) @(negedge clk);
        bist_en <= 1'b0;
      end
    join
    finish_segment();
    repeat (PULSE_SETTLE) @(negedge clk);
    poll_register(REG_FLAGS, FLAG_HOLDS_CONFIG | FLAG_READY | FLAG_BIST, FLAG_HOLDS_CONFIG | FLAG_READY);

    // A whole session
    begin_segment(1);
    fork
      drive_beats(1);
      begin
        wait_cycle(segment_base + params[PARAM_EVENT_A]);
        bist_en <= 1'b1;
        bist_session(segment_base + params[PARAM_EVENT_A]);
        wait_cycle(segment_base + params[PARAM_EVENT_B]);
        bist_tracking = 1'b0;
        bist_en <= 1'b0;
        wait_ready(BIST_READY_BOUND);
      end
      begin
        wait_cycle(segment_base + params[PARAM_EVENT_A] + BIST_SWITCH + 200);
        poll_register(REG_FLAGS, FLAG_HOLDS_CONFIG | FLAG_READY | FLAG_BIST, FLAG_HOLDS_CONFIG | FLAG_BIST);
      end
    join
    finish_segment();
    begin_segment(2);
    drive_beats(2);
    finish_segment();
    check_registers(2);
  endtask

  // Register map and frame handling
  task automatic run_register_map();
    logic [15:0] flags;
    logic [15:0] drops;
    expect_register(REG_ID, BLOCK_ID);
    ring_write(REG_ID, 16'h1234);
    expect_register(REG_ID, BLOCK_ID);
    expect_register(8'h0A, 16'h0000);
    expect_register(8'h0F, 16'h0000);
    expect_register(8'h10, 16'h0000);
    expect_register(8'h3F, 16'h0000);
    expect_register(8'h80, 16'h0000);
    expect_register(8'hFF, 16'h0000);
    ring_write(8'h0A, 16'hFFFF);
    expect_register(8'h0A, 16'h0000);
    expect_register(REG_PUBLISH, 16'h0000);

    ring_read(REG_FLAGS, flags);
    ring_read(REG_RX_DROPS, drops);
    ring_write(REG_FLAGS, 16'hFFFF);
    ring_write(REG_RX_DROPS, 16'h0000);
    ring_write(REG_ACTIVE_STEP, 16'h0000);
    expect_register(REG_FLAGS, flags);
    expect_register(REG_RX_DROPS, drops);
    expect_register(REG_ACTIVE_STEP, DEFAULT_STEP);

    ring_write(REG_STEP, 16'hFFFF);
    expect_register(REG_STEP, 16'h07FF);
    poll_register(REG_ACTIVE_STEP, 16'hFFFF, 16'h07FF);
    ring_write(REG_FLOOR, 16'hFFFF);
    expect_register(REG_FLOOR, 16'h7FFF);
    poll_register(REG_ACTIVE_FLOOR, 16'hFFFF, 16'h7FFF);

    // Frames that this node must pass on untouched
    ring_expect_forward(4, {32'h0, 16'h3412, REG_FLOOR, 2'b10, node_id ^ 6'h38},
                        {32'h0, 16'h3412, REG_FLOOR, 2'b10, node_id ^ 6'h38}, "write to another node");
    ring_expect_forward(4, {32'h0, 16'hCDAB, REG_ID, 2'b00, node_id ^ 6'h38},
                        {32'h0, 16'hCDAB, REG_ID, 2'b00, node_id ^ 6'h38}, "read of another node");
    ring_expect_forward(4, {32'h0, 16'h6502, REG_STEP, 2'b10, node_id ^ 6'h07},
                        {32'h0, 16'h6502, REG_STEP, 2'b10, node_id ^ 6'h07}, "write to a node with other low bits");
    ring_expect_forward(4, {32'h0, 16'h0900, REG_FLOOR, 2'b11, node_id},
                        {32'h0, 16'h0900, REG_FLOOR, 2'b11, node_id}, "write already taken");
    ring_expect_forward(4, {32'h0, 16'h0000, REG_ID, 2'b01, node_id},
                        {32'h0, 16'h0000, REG_ID, 2'b01, node_id}, "read already taken");
    expect_register(REG_FLOOR, 16'h7FFF);
    expect_register(REG_STEP, 16'h07FF);

    // Long and short frames
    ring_expect_forward(6, {16'h0, 16'hA55A, 16'h0000, REG_ID, 2'b00, node_id},
                        {16'h0, 16'hA55A, BLOCK_ID[7:0], BLOCK_ID[15:8], REG_ID, 2'b01, node_id},
                        "six-byte read");
    ring_expect_forward(5, {24'h0, 8'h77, 16'h2100, REG_FLOOR, 2'b10, node_id},
                        {24'h0, 8'h77, 16'h2100, REG_FLOOR, 2'b11, node_id}, "five-byte write");
    expect_register(REG_FLOOR, 16'h0021);
    ring_expect_forward(3, {40'h0, 8'h00, REG_FLOOR, 2'b10, node_id},
                        {40'h0, 8'h00, REG_FLOOR, 2'b11, node_id}, "three-byte write");
    ring_expect_forward(1, {56'h0, 2'b10, node_id}, {56'h0, 2'b11, node_id}, "header alone");
    expect_register(REG_FLOOR, 16'h0021);

    ring_write(REG_STEP, DEFAULT_STEP);
    ring_write(REG_FLOOR, DEFAULT_FLOOR);
    poll_register(REG_ACTIVE_STEP, 16'hFFFF, DEFAULT_STEP);
    poll_register(REG_ACTIVE_FLOOR, 16'hFFFF, DEFAULT_FLOOR);
  endtask

  // Saturating traffic under two extreme configurations, state kept between them
  task automatic run_stress();
    begin_segment(0);
    drive_beats(0);
    finish_segment();
    configure(16'(params[PARAM_VALUE_A]), 16'(params[PARAM_VALUE_B]));
    begin_segment(1);
    drive_beats(1);
    finish_segment();
    check_registers(1);
  endtask

  // Both streams carry a beat in every cycle while bist_en holds the core
  // not ready, so every beat is dropped and counted
  task automatic flood(input int beats, input logic [15:0] expected);
    repeat (beats) begin
      @(negedge clk);
      rx_tvalid <= 1'b1;
      ref_tvalid <= 1'b1;
      rx_tdata <= next_junk();
      rx_tuser <= junk[1:0];
      ref_tdata <= junk[49:26];
      ref_tuser <= junk[63:62];
    end
    @(negedge clk);
    rx_tvalid <= 1'b0;
    ref_tvalid <= 1'b0;
    repeat (STATUS_SETTLE) @(negedge clk);
    expect_register(REG_RX_DROPS, expected);
    expect_register(REG_REF_DROPS, expected);
  endtask

  // Drop counters up to 0xFFFF and held there, at the case's node address
  task automatic run_counters();
    run_register_map();
    run_plain();
    @(negedge clk);
    bist_en <= 1'b1;
    flood(params[PARAM_EVENT_A], 16'(params[PARAM_VALUE_A]));
    flood(params[PARAM_EVENT_B], 16'(params[PARAM_VALUE_B]));
    flood(params[PARAM_EVENT_C], 16'(params[PARAM_VALUE_C]));
    bist_en <= 1'b0;
    wait_ready(BIST_READY_BOUND);
    begin_segment(1);
    drive_beats(1);
    finish_segment();
    check_registers(1);
  endtask

  task automatic run_rules();
    run_plain();
    run_register_map();
  endtask

  // Main sequence
  initial begin
    real depth;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s", test_name);
    load_case();
    if (param_given[PARAM_NODE_ID])
      node_id = 6'(params[PARAM_NODE_ID]);
    $display("node %02h", node_id);
    watchdog_cycles = params[PARAM_WATCHDOG] + BRING_UP_CYCLES;
    bring_up();
    configure(16'(params[PARAM_STEP]), 16'(params[PARAM_FLOOR]));
    case (test_name)
      "workload", "converge", "jitter", "floor": run_plain();
      "rules": run_rules();
      "config": run_config();
      "ring_reset": run_ring_reset();
      "core_reset": run_core_reset();
      "bist": run_bist();
      "stress", "stress_2": run_stress();
      "counters": run_counters();
      default: fail({"unknown test ", test_name});
    endcase

    repeat (4) @(negedge ring_clk);
    if (ring_seen_count != ring_claimed)
      fail($sformatf("ring forwarded %0d bytes outside frames", ring_seen_count - ring_claimed));
    if (total_outputs > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (test_name == "workload" && total_outputs > 1)
      $display("FIGURE sample_interval_cycles %0d",
               (last_out_cycle - first_out_cycle + (total_outputs - 1) / 2) / (total_outputs - 1));
    if (params[PARAM_DEPTH_MIN] > 0) begin
      depth = residual_power > 0.0 ? 10.0 * $log10(received_power / residual_power) : 99.0;
      $display("FIGURE cancellation_depth_db %0.1f", depth);
      if (depth * 10.0 < real'(params[PARAM_DEPTH_MIN]))
        fail($sformatf("cancellation depth %0.1f dB, expected at least %0.1f dB", depth,
                       params[PARAM_DEPTH_MIN] / 10.0));
    end
    $display("%0d outputs checked, %0d errors", total_outputs, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
