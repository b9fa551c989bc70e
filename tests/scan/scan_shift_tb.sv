// Scan shift bench, filled in by scripts/scan_shift.py from the traced chains
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {{chains}};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  // Each chain gets a 0011 flush as long as the longest chain, then as many
  // random bits, then enough idle bits to bring both out.
  localparam int FLUSH = {{longest}};
  localparam int CYCLES = 3 * FLUSH;
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam realtime CLK_PERIOD = 7.142;
  localparam int SCAN_EN_CYCLES = 5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  {{top}} dut (
    {{ports}}
  );

  // scan_en timing
  // The flow gives scan_en a multicycle path of five clk periods, which holds
  // only if no clock edge comes sooner than that after scan_en changes.
  realtime scan_en_changed = 0.0;
  realtime scan_en_settle = SHIFT_PERIOD;

  always @(posedge scan_en or negedge scan_en)
    scan_en_changed = $realtime;

  always @(posedge clk or posedge ring_clk)
    assert ($realtime - scan_en_changed >= SCAN_EN_CYCLES * CLK_PERIOD)
    else $error("clock edge %0.3f ns after scan_en changed", $realtime - scan_en_changed);

  task automatic pulse();
    #(SHIFT_PERIOD / 2.0);
    clk = 1'b1;
    ring_clk = 1'b1;
    #(SHIFT_PERIOD / 2.0);
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  task automatic set_scan_en(input logic value);
    scan_en = value;
    #(scan_en_settle);
  endtask

  // Patterns
  bit pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  int failed = 0;

  initial begin
    real settle_ns;
    if ($value$plusargs("scan_en_settle_ns=%f", settle_ns))
      scan_en_settle = settle_ns;

    for (int i = 0; i < CHAINS; i++) begin
      checked[i] = 0;
      errors[i] = 0;
      for (int k = 0; k < CYCLES; k++)
        pattern[i][k] = k < FLUSH ? bit'((k / 2) % 2) : bit'($urandom % 2);
    end

    #(SHIFT_PERIOD);
    set_scan_en(1'b1);

    // Bit k enters before edge k, and the last flop shows it before edge
    // k + LENGTH. Outputs before that hold the flops' random start.
    for (int k = 0; k < CYCLES; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (k >= LENGTH[i]) begin
          checked[i]++;
          if (scan_out[i] !== (pattern[i][k - LENGTH[i]] ^ INVERTED[i])) begin
            errors[i]++;
            if (errors[i] <= 3)
              $display("chain %0d: bit %0d came out as %b", i, k - LENGTH[i], scan_out[i]);
          end
        end
        scan_in[i] = pattern[i][k];
      end
      pulse();
    end

    // One capture, to exercise the scan_en check on the way down
    set_scan_en(1'b0);
    pulse();

    $display("chain  length  checked  errors");
    for (int i = 0; i < CHAINS; i++) begin
      $display("%5d  %6d  %7d  %6d", i, LENGTH[i], checked[i], errors[i]);
      if (errors[i] != 0 || checked[i] < 2 * FLUSH)
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d chains failed", failed);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
