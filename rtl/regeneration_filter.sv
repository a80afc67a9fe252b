// ----------------------------------------------------------------------------
// regeneration_filter.sv : polyphase pulse shaping of soft symbols
// ----------------------------------------------------------------------------

module regeneration_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               shift,
  input  logic               symbol_valid,
  input  logic [15:0]        symbol,
  input  logic               select,
  input  logic               odd_taps,
  input  logic [79:0]        coefficients,
  output logic signed [12:0] pulse_i,
  output logic signed [12:0] pulse_q
);

  logic signed [7:0]  window_i [0:4];
  logic signed [7:0]  window_q [0:4];
  logic signed [7:0]  limited_i;
  logic signed [7:0]  limited_q;
  logic signed [7:0]  tap_symbol_i [0:3];
  logic signed [7:0]  tap_symbol_q [0:3];
  logic signed [15:0] product_i [0:3];
  logic signed [15:0] product_q [0:3];
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic signed [13:0] rounded_i;
  logic signed [13:0] rounded_q;
  logic signed [12:0] saturated_i;
  logic signed [12:0] saturated_q;

  function automatic logic signed [7:0] limit(input logic signed [7:0] value);
    if (value > 8'sd64) begin
      return 8'sd64;
    end else if (value < -8'sd64) begin
      return -8'sd64;
    end else begin
      return value;
    end
  endfunction

  // Symbol window, newest symbol in entry 0
  assign limited_i = symbol_valid ? limit(symbol[7:0]) : 8'sd0;
  assign limited_q = symbol_valid ? limit(symbol[15:8]) : 8'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 5; entry++) begin
        window_i[entry] <= '0;
        window_q[entry] <= '0;
      end
    end else if (shift) begin
      window_i[0] <= limited_i;
      window_q[0] <= limited_q;
      for (int entry = 1; entry < 5; entry++) begin
        window_i[entry] <= window_i[entry-1];
        window_q[entry] <= window_q[entry-1];
      end
    end
  end

  // Four taps of one polyphase branch. Columns 2t and 2t + 1 of the table
  // fit a narrower signed width, which keeps the multipliers small.
  localparam int WEIGHT_WIDTH [0:3] = '{7, 10, 9, 7};

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      tap_symbol_i[tap] = select ? window_i[tap+1] : window_i[tap];
      tap_symbol_q[tap] = select ? window_q[tap+1] : window_q[tap];
    end
  end

  for (genvar tap = 0; tap < 4; tap++) begin : gen_product
    localparam int WIDTH = WEIGHT_WIDTH[tap];

    logic signed [WIDTH-1:0] weight;

    assign weight = odd_taps ? WIDTH'(coefficients[20*tap+10 +: 10]) : WIDTH'(coefficients[20*tap +: 10]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_i[tap] <= '0;
        product_q[tap] <= '0;
      end else begin
        product_i[tap] <= weight * tap_symbol_i[tap];
        product_q[tap] <= weight * tap_symbol_q[tap];
      end
    end
  end

  // Sum with the rounding constant, then round by 4 and saturate to 13 bits
  // in a stage of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= 18'(product_i[0]) + 18'(product_i[1]) + 18'(product_i[2]) + 18'(product_i[3]) + 18'sd8;
      sum_q <= 18'(product_q[0]) + 18'(product_q[1]) + 18'(product_q[2]) + 18'(product_q[3]) + 18'sd8;
    end
  end

  assign rounded_i = 14'(sum_i >>> 4);
  assign rounded_q = 14'(sum_q >>> 4);

  saturation #(
    .INPUT_WIDTH  (14),
    .OUTPUT_WIDTH (13)
  ) u_saturation_i (
    .value  (rounded_i),
    .result (saturated_i)
  );

  saturation #(
    .INPUT_WIDTH  (14),
    .OUTPUT_WIDTH (13)
  ) u_saturation_q (
    .value  (rounded_q),
    .result (saturated_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_i <= '0;
      pulse_q <= '0;
    end else begin
      pulse_i <= saturated_i;
      pulse_q <= saturated_q;
    end
  end

endmodule
