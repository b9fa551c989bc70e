// Timed bench model of the kit's 64x64 single-port SRAM with BIST port
`timescale 1ns / 1ps

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output reg  [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  // Read data leaves the macro this long after the rising edge, and A_DOUT
  // keeps the previous word until then. We take the smallest clock-to-output
  // of the fast-corner Liberty (1.85 to 1.94 ns), because a macro clocked on
  // the wrong edge shows first there: the next access then overtakes a read
  // before the register at the pins has taken it.
  localparam real CLOCK_TO_OUTPUT_NS = 1.85;

  reg [63:0] memory [0:63];

  // The access rules below are judged from the first edge at which the
  // macro is idle in functional mode, as it is under reset. Before that a
  // netlist started from random or all-ones registers shows values that
  // reset has not yet cleared.
  logic armed = 1'b0;

  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b0 && A_MEN === 1'b0)
      armed <= 1'b1;
  end

  task automatic access(input logic enable, input logic write, input logic read,
                        input logic [5:0] address, input logic [63:0] data, input logic [63:0] mask);
    logic [63:0] word;
    if (enable && write) begin
      word = (memory[address] & ~mask) | (data & mask);
      memory[address] = word;
      if (read)
        A_DOUT <= #(CLOCK_TO_OUTPUT_NS) word;
    end else if (enable && read) begin
      A_DOUT <= #(CLOCK_TO_OUTPUT_NS) memory[address];
    end
  endtask

  // Functional port
  always @(posedge A_CLK) begin
    if (A_BIST_EN === 1'b0) begin
      access(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);

      // The block reads or writes an SRAM in a cycle, never both (the
      // specification's SRAM schedules), so a write-through here is an error.
      if (armed && A_MEN && A_WEN && A_REN)
        $error("%m: write-through at word %0d in functional mode", A_ADDR);
    end
  end

  // BIST port
  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN === 1'b1)
      access(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
  end

  // Mode change
  // The datasheet allows no read or write at the edge before and the edge
  // after A_BIST_EN changes.
  logic last_mode = 1'bx;
  logic last_operation = 1'b0;
  logic operation;

  always @(posedge A_CLK) begin
    operation = A_BIST_EN ? (A_BIST_MEN & (A_BIST_WEN | A_BIST_REN)) : (A_MEN & (A_WEN | A_REN));
    if (armed && (last_mode === 1'b0 || last_mode === 1'b1) && (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1)
        && last_mode != A_BIST_EN && (operation === 1'b1 || last_operation === 1'b1))
      $error("%m: access next to the A_BIST_EN change to %b at word %0d", A_BIST_EN,
             A_BIST_EN ? A_BIST_ADDR : A_ADDR);
    last_mode = A_BIST_EN;
    last_operation = operation;
  end

endmodule
