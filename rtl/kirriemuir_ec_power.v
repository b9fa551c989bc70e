// Power accumulator: Es = min((|a|^2 + |b|^2) >> 13, 32767) of two register
// file values, two cycles after they are read. Es is held until the next read
// that asks for it. The captured operands double as the multipliers' addends,
// and their difference a - b is registered for the whitened error.
module kirriemuir_ec_power (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] operand_a,
  input  wire [31:0] operand_b,
  input  wire        energy_load,
  output reg  [31:0] a_reg,
  output reg  [31:0] b_reg,
  output reg  [33:0] difference,
  output reg  [14:0] energy_scaled
);

  reg  [31:0] energy_a;
  reg  [31:0] energy_b;
  reg         load_reg;
  reg         load_stage;

  wire signed [15:0] a_i = a_reg[31:16];
  wire signed [15:0] a_q = a_reg[15:0];
  wire signed [15:0] b_i = b_reg[31:16];
  wire signed [15:0] b_q = b_reg[15:0];

  // Operand registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_reg <= 32'd0;
      b_reg <= 32'd0;
      load_reg <= 1'b0;
    end else begin
      a_reg <= operand_a;
      b_reg <= operand_b;
      load_reg <= energy_load;
    end
  end

  // Squares and difference
  wire signed [16:0] difference_i = a_i - b_i;
  wire signed [16:0] difference_q = a_q - b_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_a <= 32'd0;
      energy_b <= 32'd0;
      difference <= 34'd0;
      load_stage <= 1'b0;
    end else begin
      energy_a <= a_i * a_i + a_q * a_q;
      energy_b <= b_i * b_i + b_q * b_q;
      difference <= {difference_i, difference_q};
      load_stage <= load_reg;
    end
  end

  // Scaled energy
  wire [32:0] energy = energy_a + energy_b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_scaled <= 15'd0;
    end else if (load_stage) begin
      energy_scaled <= (energy[32:28] != 5'd0) ? 15'h7FFF : energy[27:13];
    end
  end

endmodule
