// Pipelined 16x16 complex multiplier with a saturating post-add.
// Operands are captured in the issue cycle, the product parts are registered
// one cycle later, and in the next cycle each part is shifted and subtracted
// from the addend (in cross mode, the addend from it) and saturated to 16
// bits. A conjugate of a is taken as conj(a) * b = swap(a * swap(b)), where
// swap exchanges I and Q, so the product keeps fixed signs.
module kirriemuir_ec_cmul (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] operand_a,
  input  wire [31:0] operand_b,
  input  wire        conj_a,
  input  wire        cross_mode,
  input  wire [33:0] addend,
  output wire [31:0] operand_b_reg,
  output reg  [31:0] result
);

  reg  [31:0] a_reg;
  reg  [31:0] b_reg;
  reg         conj_reg;
  reg         cross_reg;
  reg         conj_stage;
  reg         cross_stage;
  reg  signed [32:0] real_part;
  reg  signed [32:0] imag_part;

  // Operand registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_reg <= 32'd0;
      b_reg <= 32'd0;
      conj_reg <= 1'b0;
      cross_reg <= 1'b0;
    end else begin
      a_reg <= operand_a;
      b_reg <= conj_a ? {operand_b[15:0], operand_b[31:16]} : operand_b;
      conj_reg <= conj_a;
      cross_reg <= cross_mode;
    end
  end

  assign operand_b_reg = conj_reg ? {b_reg[15:0], b_reg[31:16]} : b_reg;

  // Product
  wire signed [15:0] a_i = a_reg[31:16];
  wire signed [15:0] a_q = a_reg[15:0];
  wire signed [15:0] b_i = b_reg[31:16];
  wire signed [15:0] b_q = b_reg[15:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_part <= 33'sd0;
      imag_part <= 33'sd0;
      conj_stage <= 1'b0;
      cross_stage <= 1'b0;
    end else begin
      real_part <= a_i * b_i - a_q * b_q;
      imag_part <= a_i * b_q + a_q * b_i;
      conj_stage <= conj_reg;
      cross_stage <= cross_reg;
    end
  end

  // Addend parts that meet the product parts
  wire signed [16:0] addend_i = addend[33:17];
  wire signed [16:0] addend_q = addend[16:0];
  wire signed [16:0] addend_real = conj_stage ? addend_q : addend_i;
  wire signed [16:0] addend_imag = conj_stage ? addend_i : addend_q;

  // Post-add. A - floor(p / 2^15) is taken as floor((A 2^15 + 2^15 - 1 - p) / 2^15).
  wire signed [33:0] normal_real = $signed({addend_real, 15'h7FFF}) - real_part;
  wire signed [33:0] normal_imag = $signed({addend_imag, 15'h7FFF}) - imag_part;
  wire signed [33:0] cross_real = real_part - $signed({addend_real, 12'd0});
  wire signed [33:0] cross_imag = imag_part - $signed({addend_imag, 12'd0});
  wire signed [21:0] total_real = cross_stage ? cross_real[33:12] : {{3{normal_real[33]}}, normal_real[33:15]};
  wire signed [21:0] total_imag = cross_stage ? cross_imag[33:12] : {{3{normal_imag[33]}}, normal_imag[33:15]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 32'd0;
    end else if (conj_stage) begin
      result <= {saturate(total_imag), saturate(total_real)};
    end else begin
      result <= {saturate(total_real), saturate(total_imag)};
    end
  end

  function [15:0] saturate;
    input signed [21:0] value;
    begin
      if (value > 22'sd32767) begin
        saturate = 16'h7FFF;
      end else if (value < -22'sd32768) begin
        saturate = 16'h8000;
      end else begin
        saturate = value[15:0];
      end
    end
  endfunction

endmodule
