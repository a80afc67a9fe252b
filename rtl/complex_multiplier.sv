// ----------------------------------------------------------------------------
// complex_multiplier.sv : pipelined complex product, rounded and saturated
// ----------------------------------------------------------------------------

module complex_multiplier #(
  parameter int LEFT_WIDTH   = 12,
  parameter int RIGHT_WIDTH  = 12,
  parameter int SHIFT        = 11,
  parameter int OUTPUT_WIDTH = 12,
  parameter bit CONJUGATE    = 1'b0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic signed [LEFT_WIDTH-1:0]   left_i,
  input  logic signed [LEFT_WIDTH-1:0]   left_q,
  input  logic signed [RIGHT_WIDTH-1:0]  right_i,
  input  logic signed [RIGHT_WIDTH-1:0]  right_q,
  input  logic                           output_enable,
  output logic signed [OUTPUT_WIDTH-1:0] product_i,
  output logic signed [OUTPUT_WIDTH-1:0] product_q
);

  localparam int PRODUCT_WIDTH = LEFT_WIDTH + RIGHT_WIDTH;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 1;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - SHIFT;

  // The rounding constant enters the one product of each sum that is added,
  // so that the second stage is a plain two-term sum
  localparam logic signed [PRODUCT_WIDTH-1:0] HALF    = PRODUCT_WIDTH'(1) << (SHIFT - 1);
  localparam logic signed [PRODUCT_WIDTH-1:0] HALF_IQ = CONJUGATE ? '0 : HALF;
  localparam logic signed [PRODUCT_WIDTH-1:0] HALF_QI = CONJUGATE ? HALF : '0;

  logic signed [PRODUCT_WIDTH-1:0] product_ii;
  logic signed [PRODUCT_WIDTH-1:0] product_qq;
  logic signed [PRODUCT_WIDTH-1:0] product_iq;
  logic signed [PRODUCT_WIDTH-1:0] product_qi;
  logic signed [SUM_WIDTH-1:0]     sum_i;
  logic signed [SUM_WIDTH-1:0]     sum_q;
  logic signed [ROUNDED_WIDTH-1:0] rounded_i;
  logic signed [ROUNDED_WIDTH-1:0] rounded_q;
  logic signed [OUTPUT_WIDTH-1:0]  saturated_i;
  logic signed [OUTPUT_WIDTH-1:0]  saturated_q;

  // Partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
    end else begin
      product_ii <= left_i * right_i + HALF;
      product_qq <= left_q * right_q;
      product_iq <= left_i * right_q + HALF_IQ;
      product_qi <= left_q * right_i + HALF_QI;
    end
  end

  // Sum, shift and saturate
  if (CONJUGATE) begin : gen_conjugate
    assign sum_i = SUM_WIDTH'(product_ii) + SUM_WIDTH'(product_qq);
    assign sum_q = SUM_WIDTH'(product_qi) - SUM_WIDTH'(product_iq);
  end else begin : gen_direct
    assign sum_i = SUM_WIDTH'(product_ii) - SUM_WIDTH'(product_qq);
    assign sum_q = SUM_WIDTH'(product_iq) + SUM_WIDTH'(product_qi);
  end

  assign rounded_i = ROUNDED_WIDTH'(sum_i >>> SHIFT);
  assign rounded_q = ROUNDED_WIDTH'(sum_q >>> SHIFT);

  saturation #(
    .INPUT_WIDTH  (ROUNDED_WIDTH),
    .OUTPUT_WIDTH (OUTPUT_WIDTH)
  ) u_saturation_i (
    .value  (rounded_i),
    .result (saturated_i)
  );

  saturation #(
    .INPUT_WIDTH  (ROUNDED_WIDTH),
    .OUTPUT_WIDTH (OUTPUT_WIDTH)
  ) u_saturation_q (
    .value  (rounded_q),
    .result (saturated_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else if (output_enable) begin
      product_i <= saturated_i;
      product_q <= saturated_q;
    end else begin
      product_i <= '0;
      product_q <= '0;
    end
  end

endmodule
