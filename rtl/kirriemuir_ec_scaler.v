// Coefficient-update scaler: a complex value times an unsigned 15-bit real,
// one operation a cycle, with Q negated on the way in for a conjugate.
// The product is kept shifted right by 15 (gradient), or shifted by a signed
// amount and saturated to 16 bits (step), or shifted and added to k with
// saturation to 24 bits one cycle later (update). Every shift is a right
// shift of the product taken 8 bits up, so one shifter serves both signs.
module kirriemuir_ec_scaler (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] complex_in,
  input  wire [14:0] real_in,
  input  wire [1:0]  mode_in,
  input  wire [5:0]  shift_in,
  input  wire [47:0] k_in,
  output reg  [31:0] gradient_term,
  output reg  [31:0] step,
  output wire [47:0] k_new
);

  localparam [1:0] MODE_GRADIENT = 2'd1;
  localparam [1:0] MODE_UPDATE = 2'd2;
  localparam [1:0] MODE_STEP = 2'd3;

  reg  signed [15:0] complex_i;
  reg  signed [16:0] complex_q;
  reg  [14:0] real_reg;
  reg  [1:0]  mode_reg;
  reg  [5:0]  shift_reg;
  reg  signed [30:0] product_i;
  reg  signed [30:0] product_q;
  reg  [1:0]  mode_stage;
  reg  [5:0]  shift_stage;
  reg  signed [38:0] delta_i;
  reg  signed [38:0] delta_q;

  wire signed [16:0] input_q = $signed(complex_in[15:0]);

  // Operand registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complex_i <= 16'sd0;
      complex_q <= 17'sd0;
      real_reg <= 15'd0;
      mode_reg <= 2'd0;
      shift_reg <= 6'd0;
    end else begin
      complex_i <= complex_in[31:16];
      complex_q <= (mode_in == MODE_STEP) ? input_q : -input_q;
      real_reg <= real_in;
      mode_reg <= mode_in;
      shift_reg <= shift_in;
    end
  end

  // Products
  wire signed [15:0] real_value = {1'b0, real_reg};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= 31'sd0;
      product_q <= 31'sd0;
      mode_stage <= 2'd0;
      shift_stage <= 6'd0;
    end else begin
      product_i <= complex_i * real_value;
      product_q <= complex_q * real_value;
      mode_stage <= mode_reg;
      shift_stage <= shift_reg;
    end
  end

  // Shift
  wire signed [38:0] raised_i = {product_i, 8'd0};
  wire signed [38:0] raised_q = {product_q, 8'd0};
  wire signed [38:0] shifted_i = raised_i >>> shift_stage;
  wire signed [38:0] shifted_q = raised_q >>> shift_stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_term <= 32'd0;
    end else if (mode_stage == MODE_GRADIENT) begin
      gradient_term <= {product_i[30:15], product_q[30:15]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 32'd0;
    end else if (mode_stage == MODE_STEP) begin
      step <= {saturate16(shifted_i), saturate16(shifted_q)};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_i <= 39'sd0;
      delta_q <= 39'sd0;
    end else if (mode_stage == MODE_UPDATE) begin
      delta_i <= shifted_i;
      delta_q <= shifted_q;
    end
  end

  // Reflection update
  wire signed [23:0] k_i = k_in[47:24];
  wire signed [23:0] k_q = k_in[23:0];
  wire signed [39:0] sum_i = k_i + delta_i;
  wire signed [39:0] sum_q = k_q + delta_q;

  assign k_new = {saturate24(sum_i), saturate24(sum_q)};

  function [15:0] saturate16;
    input signed [38:0] value;
    begin
      if (value > 39'sd32767) begin
        saturate16 = 16'h7FFF;
      end else if (value < -39'sd32768) begin
        saturate16 = 16'h8000;
      end else begin
        saturate16 = value[15:0];
      end
    end
  endfunction

  function [23:0] saturate24;
    input signed [39:0] value;
    begin
      if (value > 40'sd8388607) begin
        saturate24 = 24'h7FFFFF;
      end else if (value < -40'sd8388608) begin
        saturate24 = 24'h800000;
      end else begin
        saturate24 = value[23:0];
      end
    end
  endfunction

endmodule
