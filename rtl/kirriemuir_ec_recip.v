// Reciprocal of an unsigned 15-bit power, 1/p close to y * 2^(z-30), with
// the power taken in a cycle with start high and y and z held from the fifth
// cycle after it. The leading-zero count normalizes p to m and a table gives
// y0. The Newton step (y0 * (2^31 - m*y0)) >> 30 is computed in the equal form
// 2*y0 - ceil(m * y0^2 / 2^30), with y0^2 from a second table, so that it
// needs one multiply instead of two in series. A power of zero needs no
// special case: it counts 15 leading zeros, m is 0 and 2*y0 saturates.
module kirriemuir_ec_recip (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [14:0] power,
  output reg  [14:0] y,
  output reg  [3:0]  z
);

  // First estimates and their squares
  wire [14:0] estimate [0:63];
  wire [29:0] estimate_square [0:63];

  genvar index;
  generate
    for (index = 0; index < 64; index = index + 1) begin : gen_table
      localparam integer ESTIMATE = (1 << 30) / (32768 + 512 * index + 256);
      assign estimate[index] = ESTIMATE;
      assign estimate_square[index] = ESTIMATE * ESTIMATE;
    end
  endgenerate

  reg  [14:0] power_reg;
  reg  [3:0]  started;

  // Leading zeros and normalization
  reg  [3:0]  zeros;
  integer bit_index;

  always @(*) begin
    zeros = 4'd15;
    for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1) begin
      if (power_reg[bit_index]) begin
        zeros = 4'd15 - bit_index[3:0];
      end
    end
  end

  wire [15:0] mantissa = {1'b0, power_reg} << zeros;

  // Table outputs
  reg  [15:0] mantissa_reg;
  reg  [14:0] estimate_reg;
  reg  [29:0] square_reg;
  reg  [3:0]  zeros_reg;

  // m * y0^2
  reg  [45:0] product;
  reg  [14:0] estimate_stage;
  reg  [3:0]  zeros_stage;

  // ceil(m * y0^2 / 2^30)
  wire [45:0] scaled = product + 46'h3FFFFFFF;
  reg  [15:0] correction;
  reg  [14:0] estimate_last;
  reg  [3:0]  zeros_last;

  wire [15:0] refined = {estimate_last, 1'b0} - correction;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_reg <= 15'd0;
      started <= 4'd0;
      mantissa_reg <= 16'd0;
      estimate_reg <= 15'd0;
      square_reg <= 30'd0;
      zeros_reg <= 4'd0;
      product <= 46'd0;
      estimate_stage <= 15'd0;
      zeros_stage <= 4'd0;
      correction <= 16'd0;
      estimate_last <= 15'd0;
      zeros_last <= 4'd0;
      y <= 15'd0;
      z <= 4'd0;
    end else begin
      power_reg <= power;
      started <= {started[2:0], start};
      mantissa_reg <= mantissa;
      estimate_reg <= estimate[mantissa[14:9]];
      square_reg <= estimate_square[mantissa[14:9]];
      zeros_reg <= zeros;
      product <= mantissa_reg * square_reg;
      estimate_stage <= estimate_reg;
      zeros_stage <= zeros_reg;
      correction <= scaled[45:30];
      estimate_last <= estimate_stage;
      zeros_last <= zeros_stage;
      if (started[3]) begin
        y <= refined[15] ? 15'h7FFF : refined[14:0];
        z <= zeros_last;
      end
    end
  end

endmodule
