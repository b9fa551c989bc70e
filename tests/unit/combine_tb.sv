// Unit test of the combine stage's output and SAT_COUNT, driven to 0xFFFF
`timescale 1ns/1ps

module combine_tb;

  localparam LANES = 2;
  localparam SLOT = 28;
  localparam EXTRA_CLAMPS = 300;

  reg clk = 1'b0;

  always #3.571 clk = ~clk;

  reg                 rst_n = 1'b0;
  reg                 datapath_clear = 1'b0;
  reg                 slot_start = 1'b0;
  reg  [1:0]          slot_carrier = 2'd0;
  reg  [23:0]         slot_d = 24'd0;
  reg  [64*LANES-1:0] y_partials = '0;
  wire                hb_valid;
  wire [1:0]          hb_carrier;
  wire [31:0]         hb_s;
  wire [31:0]         hb_w0;
  wire                out_tvalid;
  wire [23:0]         out_tdata;
  wire [1:0]          out_tuser;
  wire [15:0]         sat_count;

  kirriemuir_ec_combine #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .datapath_clear (datapath_clear),
    .slot_start     (slot_start),
    .slot_carrier   (slot_carrier),
    .slot_d         (slot_d),
    .y_partials     (y_partials),
    .s_partials     ('0),
    .w0_hi          (32'd0),
    .hb_valid       (hb_valid),
    .hb_carrier     (hb_carrier),
    .hb_s           (hb_s),
    .hb_w0          (hb_w0),
    .out_tvalid     (out_tvalid),
    .out_tdata      (out_tdata),
    .out_tuser      (out_tuser),
    .sat_count      (sat_count)
  );

  // The specification's output: sat(rne(v, 15), 12) with v = (d << 15) - Y
  function automatic logic [11:0] output_part(input logic [11:0] d, input longint y, output logic clamped);
    longint v;
    longint q;
    longint r;
    v = (longint'($signed(d)) <<< 15) - y;
    q = v >>> 15;
    r = v - (q <<< 15);
    if (r > 16384 || (r == 16384 && q[0]))
      q = q + 1;
    clamped = q > 2047 || q < -2048;
    if (q > 2047)
      q = 2047;
    if (q < -2048)
      q = -2048;
    return q[11:0];
  endfunction

  // Lane sums near the clamp, far past it and small, so that some outputs
  // clamp one part, some both and some none
  function automatic longint draw_sum(input logic [11:0] d);
    longint near;
    near = (longint'($signed(d)) <<< 15) - (longint'($urandom_range(0, 1) ? 2047 : -2048) <<< 15);
    case ($urandom_range(0, 3))
      0: return longint'($signed($urandom_range(0, 65535) - 32768)) * 1024;
      1: return near + longint'($urandom_range(0, 65535)) - 32768;
      default: return longint'($signed($urandom())) / 2;
    endcase
  endfunction

  // Expected outputs in order, with the clamp flag in bit 24
  logic [24:0] expected [$];
  int outputs = 0;
  int clamps = 0;
  int errors = 0;

  // One slot: the lanes' sums are held until the output leaves

  task automatic slot();
    logic [11:0] d_i;
    logic [11:0] d_q;
    longint y_i;
    longint y_q;
    longint lane_i;
    longint lane_q;
    logic clamped_i;
    logic clamped_q;
    logic [11:0] out_i;
    logic [11:0] out_q;
    d_i = 12'($urandom());
    d_q = 12'($urandom());
    y_i = draw_sum(d_i);
    y_q = draw_sum(d_q);
    lane_i = y_i / 2;
    lane_q = y_q / 2;
    out_i = output_part(d_i, y_i, clamped_i);
    out_q = output_part(d_q, y_q, clamped_q);
    expected.push_back({clamped_i | clamped_q, out_i, out_q});
    @(negedge clk);
    slot_start <= 1'b1;
    slot_carrier <= 2'($urandom());
    slot_d <= {d_i, d_q};
    y_partials <= {32'(lane_i), 32'(lane_q), 32'(y_i - lane_i), 32'(y_q - lane_q)};
    @(negedge clk);
    slot_start <= 1'b0;
    repeat (SLOT - 1) @(negedge clk);
  endtask

  task automatic expect_count(input int count, input string when);
    if (sat_count !== 16'(count)) begin
      errors++;
      if (errors <= 10)
        $display("FAIL SAT_COUNT %04h %s, expected %04h", sat_count, when, count);
    end
  endtask

  // Each output and the count that it leaves, checked as it leaves
  always @(negedge clk) begin
    if (out_tvalid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL output %0d with none expected", outputs);
      end else begin
        if (out_tdata !== expected[0][23:0]) begin
          errors++;
          if (errors <= 10)
            $display("FAIL output %0d: %06h, expected %06h", outputs, out_tdata, expected[0][23:0]);
        end
        if (expected[0][24])
          clamps++;
        void'(expected.pop_front());
      end
      outputs++;
      expect_count(clamps > 65535 ? 65535 : clamps, $sformatf("after output %0d", outputs));
    end
  end

  initial begin
    void'($urandom(7));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Up to the top and on past it
    while (clamps < 65535 + EXTRA_CLAMPS)
      slot();
    repeat (SLOT) @(negedge clk);
    expect_count(65535, "past the top");

    // The datapath clear after BIST keeps the count, core reset clears it
    @(negedge clk);
    datapath_clear <= 1'b1;
    @(negedge clk);
    datapath_clear <= 1'b0;
    @(negedge clk);
    expect_count(65535, "after the datapath clear");
    rst_n = 1'b0;
    @(negedge clk);
    expect_count(0, "in reset");
    rst_n = 1'b1;

    if (expected.size() != 0) begin
      errors++;
      $display("FAIL %0d outputs missing", expected.size());
    end
    if (errors == 0)
      $display("TEST PASS, %0d outputs, %0d clamped", outputs, clamps);
    else
      $display("TEST FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("TEST FAIL, watchdog");
    $finish;
  end

endmodule
