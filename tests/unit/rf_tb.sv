// Unit test of the lattice register file
`timescale 1ns/1ps

module rf_tb;

  reg clk = 1'b0;

  always #5 clk = ~clk;

  reg          rst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg          datapath_clear = 1'b0;
  reg  [23:0]  read_addr = 24'd0;
  wire [191:0] read_data;
  reg  [2:0]   write_enable = 3'd0;
  reg  [11:0]  write_addr = 12'd0;
  reg  [95:0]  write_data = 96'd0;

  kirriemuir_ec_rf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .datapath_clear (datapath_clear),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .write_enable   (write_enable),
    .write_addr     (write_addr),
    .write_data     (write_data)
  );

  integer errors = 0;
  integer gated_edges = 0;
  integer entry;
  integer port;

  always @(posedge dut.gen_entry[4].gated_clk) begin
    gated_edges = gated_edges + 1;
  end

  function [31:0] pattern;
    input integer index;
    begin
      pattern = 32'hA5000000 + index * 32'h00010203;
    end
  endfunction

  // Inputs change just after a rising edge, reads are checked just before one
  task next_cycle;
    begin
      @(posedge clk);
      #1;
    end
  endtask

  task check;
    input integer read_port;
    input [31:0] expected;
    input [8*24-1:0] what;
    begin
      if (read_data[32 * read_port +: 32] !== expected) begin
        errors = errors + 1;
        $display("FAIL %0s: port %0d read %h, expected %h", what, read_port,
                 read_data[32 * read_port +: 32], expected);
      end
    end
  endtask

  task write;
    input integer write_port;
    input [3:0] target;
    input [31:0] value;
    begin
      write_enable[write_port] = 1'b1;
      write_addr[4 * write_port +: 4] = target;
      write_data[32 * write_port +: 32] = value;
    end
  endtask

  task read_all;
    input [3:0] target;
    begin
      read_addr = {6{target}};
    end
  endtask

  initial begin
    next_cycle;
    rst_n = 1'b1;
    next_cycle;

    // Fill every entry, three a cycle
    for (entry = 0; entry < 16; entry = entry + 3) begin
      write_enable = 3'd0;
      for (port = 0; port < 3; port = port + 1) begin
        if (entry + port < 16) begin
          write(port, entry + port, pattern(entry + port));
        end
      end
      next_cycle;
    end
    write_enable = 3'd0;

    // Six different reads in one cycle
    read_addr = {4'd15, 4'd2, 4'd9, 4'd0, 4'd7, 4'd12};
    next_cycle;
    #3;
    check(0, pattern(12), "six reads");
    check(1, pattern(7), "six reads");
    check(2, pattern(0), "six reads");
    check(3, pattern(9), "six reads");
    check(4, pattern(2), "six reads");
    check(5, pattern(15), "six reads");

    // A write is returned by a read in the same cycle
    read_all(4'd6);
    read_addr[23:20] = 4'd5;
    next_cycle;
    write(1, 4'd6, 32'h1234ABCD);
    #3;
    for (port = 0; port < 5; port = port + 1) begin
      check(port, 32'h1234ABCD, "write-through");
    end
    check(5, pattern(5), "neighbour of a write");
    next_cycle;
    write_enable = 3'd0;
    #3;
    check(0, 32'h1234ABCD, "written entry");

    // Two or three ports on one entry: the highest port wins
    $assertoff(0, dut);
    read_all(4'd9);
    next_cycle;
    write(0, 4'd9, 32'h00000000);
    write(1, 4'd9, 32'h11111111);
    write(2, 4'd9, 32'h22222222);
    #3;
    check(0, 32'h22222222, "three writes, bypass");
    next_cycle;
    write_enable = 3'd0;
    #3;
    check(1, 32'h22222222, "three writes, array");
    next_cycle;
    write(0, 4'd9, 32'h33333333);
    write(1, 4'd9, 32'h44444444);
    #3;
    check(2, 32'h44444444, "two writes, bypass");
    next_cycle;
    write_enable = 3'd0;
    #3;
    check(3, 32'h44444444, "two writes, array");
    $asserton(0, dut);

    // The clock of an entry runs only when it is written or scanned
    read_all(4'd4);
    gated_edges = 0;
    for (entry = 0; entry < 10; entry = entry + 1) begin
      write_enable = 3'd0;
      write(entry % 3, 4'd3, pattern(entry));
      next_cycle;
    end
    write_enable = 3'd0;
    next_cycle;
    if (gated_edges != 0) begin
      errors = errors + 1;
      $display("FAIL clock gating: %0d edges on an entry with no writes", gated_edges);
    end
    for (entry = 0; entry < 3; entry = entry + 1) begin
      write(entry, 4'd4, pattern(40 + entry));
      next_cycle;
      write_enable = 3'd0;
      next_cycle;
    end
    if (gated_edges != 3) begin
      errors = errors + 1;
      $display("FAIL clock gating: %0d edges for 3 writes", gated_edges);
    end
    check(0, pattern(42), "gated entry");
    scan_en = 1'b1;
    repeat (5) next_cycle;
    scan_en = 1'b0;
    next_cycle;
    if (gated_edges != 8) begin
      errors = errors + 1;
      $display("FAIL clock gating: %0d edges after 5 shift cycles", gated_edges - 3);
    end
    #3;
    check(1, pattern(42), "entry after shift cycles");

    // Clear
    datapath_clear = 1'b1;
    next_cycle;
    datapath_clear = 1'b0;
    for (entry = 0; entry < 16; entry = entry + 1) begin
      read_all(entry);
      next_cycle;
      #3;
      check(entry % 6, 32'd0, "cleared entry");
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("TEST FAIL, watchdog");
    $finish;
  end

endmodule
