// Unit test of the reciprocal: p = 0, 1 and 32767 first, then every power
`timescale 1ns/1ps

module recip_tb;

  reg clk = 1'b0;

  always #5 clk = ~clk;

  reg         rst_n = 1'b0;
  reg         start = 1'b0;
  reg  [14:0] power = 15'd0;
  wire [14:0] y;
  wire [3:0]  z;

  kirriemuir_ec_recip dut (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .power (power),
    .y     (y),
    .z     (z)
  );

  // The specification's formula, in 64-bit integers
  function automatic [18:0] expected;
    input integer p;
    longint m;
    longint y0;
    longint t;
    longint y1;
    integer zeros;
    begin
      if (p == 0) begin
        expected = {15'd32767, 4'd15};
      end else begin
        zeros = 0;
        while (((p << zeros) & 32'h8000) == 0) begin
          zeros = zeros + 1;
        end
        m = (p << zeros) & 32'hFFFF;
        y0 = (64'd1 << 30) / (32768 + 512 * ((m >> 9) & 63) + 256);
        t = m * y0;
        y1 = (y0 * ((64'd1 << 31) - t)) >> 30;
        if (y1 > 32767) begin
          y1 = 32767;
        end
        expected = {y1[14:0], zeros[3:0]};
      end
    end
  endfunction

  // Powers in order of issue. The result of an issue is registered at the
  // fifth edge after it, so it is read at the sixth.
  integer order [0:32770];
  integer issue_edge [0:32770];
  integer edges = 0;
  integer issued = 0;
  integer checked = 0;
  integer errors = 0;
  reg [18:0] want;
  integer index;

  always @(posedge clk) begin
    edges = edges + 1;
    if (checked < issued && edges > issue_edge[checked] + 5) begin
      want = expected(order[checked]);
      if ({y, z} !== want) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("FAIL p %0d: y %0d z %0d, expected y %0d z %0d", order[checked], y, z,
                   want[18:4], want[3:0]);
        end
      end
      checked = checked + 1;
    end
  end

  task issue;
    input integer p;
    begin
      @(negedge clk);
      start = 1'b1;
      power = p[14:0];
      order[issued] = p;
      issue_edge[issued] = edges;
      issued = issued + 1;
    end
  endtask

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    issue(0);
    issue(1);
    issue(32767);
    for (index = 0; index < 32768; index = index + 1) begin
      issue(index);
    end
    @(negedge clk);
    start = 1'b0;
    repeat (8) @(negedge clk);
    if (checked != issued) begin
      errors = errors + 1;
      $display("FAIL %0d results for %0d powers", checked, issued);
    end
    if (errors == 0) begin
      $display("TEST PASS, %0d powers", checked);
    end else begin
      $display("TEST FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("TEST FAIL, watchdog");
    $finish;
  end

endmodule
