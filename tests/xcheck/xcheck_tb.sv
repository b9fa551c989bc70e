// Four-state run from X: no control output may be unknown after reset
`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD = 7.142;
  localparam realtime RING_PERIOD = 40.0;
  localparam int START_CYCLES = 4;
  localparam int RESET_RING_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int SAMPLES = 8;
  localparam int SAMPLE_GAP = 32;
  localparam int DRAIN_CYCLES = 80;
  localparam logic [5:0] NODE_ID = 6'h2D;

  // Outputs must be known from this many rising edges after their domain's
  // reset is released.
  localparam int KNOWN_AFTER = 1;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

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
  wire  [63:0] bist_dout;
  wire  [8:0]  scan_out;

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
    .ring_node_id   (NODE_ID),
    .bist_en        (1'b0),
    .bist_sel       (3'd0),
    .bist_men       (1'b0),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (6'd0),
    .bist_din       (64'd0),
    .bist_bm        (64'd0),
    .bist_dout      (bist_dout),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'h000),
    .scan_out       (scan_out)
  );

  // Checks
  int errors = 0;
  int core_cycle = -1;
  int ring_cycle = -1;
  int out_beats = 0;
  int ring_bytes = 0;

  function automatic void unknown(input string what, input logic [63:0] value, input int cycle);
    errors++;
    if (errors <= 10)
      $error("%s is %h, %0d cycles after its reset", what, value, cycle);
  endfunction

  always @(negedge clk) begin
    if (core_cycle >= 0)
      core_cycle++;
    if (core_cycle >= KNOWN_AFTER) begin
      if ($isunknown(out_tvalid))
        unknown("out_tvalid", 64'(out_tvalid), core_cycle);
      else if (out_tvalid) begin
        out_beats++;
        if ($isunknown(out_tuser))
          unknown("out_tuser", 64'(out_tuser), core_cycle);
        if ($isunknown(out_tdata))
          unknown("out_tdata", 64'(out_tdata), core_cycle);
      end
      if ($isunknown(bist_dout))
        unknown("bist_dout", bist_dout, core_cycle);
      if ($isunknown(scan_out))
        unknown("scan_out", 64'(scan_out), core_cycle);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= 0)
      ring_cycle++;
    if (ring_cycle >= KNOWN_AFTER) begin
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid", 64'(ring_out_valid), ring_cycle);
      else if (ring_out_valid) begin
        ring_bytes++;
        if ($isunknown(ring_out_data))
          unknown("ring_out_data", 64'(ring_out_data), ring_cycle);
      end
    end
  end

  // Stimulus
  initial begin
    logic [47:0] sample;
    logic [31:0] frame;

    // Clocks run a few cycles with every register unknown, then both resets
    // are held for a few ring cycles.
    repeat (START_CYCLES) @(negedge ring_clk);
    if (!$isunknown(out_tvalid))
      $fatal(1, "out_tvalid is known before reset, so the registers did not start unknown");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_cycle <= 0;
    @(negedge clk);
    rst_n <= 1'b1;
    core_cycle <= 0;

    repeat (IDLE_CYCLES) @(negedge clk);

    // Samples, reference and received together, one carrier after another
    for (int i = 0; i < SAMPLES; i++) begin
      sample = {$urandom, $urandom};
      ref_tvalid = 1'b1;
      ref_tdata = sample[23:0];
      ref_tuser = 2'(i);
      rx_tvalid = 1'b1;
      rx_tdata = sample[47:24];
      rx_tuser = 2'(i);
      @(negedge clk);
      ref_tvalid = 1'b0;
      rx_tvalid = 1'b0;
      repeat (SAMPLE_GAP - 1) @(negedge clk);
    end

    // One read frame of the FLAGS register
    @(negedge ring_clk);
    frame = {8'h00, 8'h00, 8'h03, 2'b00, NODE_ID};
    for (int i = 0; i < 4; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[8*i +: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;

    repeat (DRAIN_CYCLES) @(negedge clk);

    // Without traffic through both outputs the run proves little.
    if (out_beats != SAMPLES)
      $error("%0d cancelled beats came out of %0d samples", out_beats, SAMPLES);
    if (ring_bytes != 4)
      $error("%0d ring bytes were forwarded of 4", ring_bytes);
    $display("%0d clk cycles checked, %0d beats, %0d ring bytes, %0d unknown outputs",
             core_cycle, out_beats, ring_bytes, errors);
    if (errors != 0 || out_beats != SAMPLES || ring_bytes != 4) begin
      $display("XCHECK FAIL");
      $fatal(1, "unknown or missing outputs");
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
