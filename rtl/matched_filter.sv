// ----------------------------------------------------------------------------
// matched_filter.sv : eight-tap matched filter with whole-sample alignment
// ----------------------------------------------------------------------------

module matched_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic signed [2:0]  whole_delay,
  input  logic [79:0]        coefficients,
  output logic signed [15:0] matched_i,
  output logic signed [15:0] matched_q
);

  logic signed [15:0] alignment_register_i [1:4];
  logic signed [15:0] alignment_register_q [1:4];
  logic signed [15:0] stage_i [0:7];
  logic signed [15:0] stage_q [0:7];
  logic signed [15:0] tap_register_i [0:7];
  logic signed [15:0] tap_register_q [0:7];
  logic signed [15:0] aligned_i;
  logic signed [15:0] aligned_q;
  logic [2:0]         alignment;
  logic signed [23:0] product_i [0:7];
  logic signed [23:0] product_q [0:7];
  logic signed [25:0] partial_i [0:1];
  logic signed [25:0] partial_q [0:1];
  logic signed [26:0] sum_i;
  logic signed [26:0] sum_q;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  // Whole-sample alignment: the tap line lags the input by 2 - D samples
  assign alignment = 3'd2 - whole_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 4; stage++) begin
        alignment_register_i[stage] <= '0;
        alignment_register_q[stage] <= '0;
      end
    end else begin
      alignment_register_i[1] <= sample_i;
      alignment_register_q[1] <= sample_q;
      for (int stage = 2; stage <= 4; stage++) begin
        alignment_register_i[stage] <= alignment_register_i[stage-1];
        alignment_register_q[stage] <= alignment_register_q[stage-1];
      end
    end
  end

  always_comb begin
    stage_i[0] = sample_i;
    stage_q[0] = sample_q;
    for (int stage = 1; stage <= 4; stage++) begin
      stage_i[stage] = alignment_register_i[stage];
      stage_q[stage] = alignment_register_q[stage];
    end

    // D is at least -2, so alignments above 4 do not occur
    for (int stage = 5; stage < 8; stage++) begin
      stage_i[stage] = alignment_register_i[4];
      stage_q[stage] = alignment_register_q[4];
    end
  end

  assign aligned_i = stage_i[alignment];
  assign aligned_q = stage_q[alignment];

  // Tap line, entry 0 holds d[q + D + 4]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 8; tap++) begin
        tap_register_i[tap] <= '0;
        tap_register_q[tap] <= '0;
      end
    end else begin
      tap_register_i[0] <= aligned_i;
      tap_register_q[0] <= aligned_q;
      for (int tap = 1; tap < 8; tap++) begin
        tap_register_i[tap] <= tap_register_i[tap-1];
        tap_register_q[tap] <= tap_register_q[tap-1];
      end
    end
  end

  // Products, entry k weighted by c[mu][7 - k]. Each column of the table
  // fits a narrower signed width, which keeps the multipliers small.
  localparam int WEIGHT_WIDTH [0:7] = '{6, 7, 9, 10, 9, 9, 7, 6};

  for (genvar tap = 0; tap < 8; tap++) begin : gen_product
    localparam int COLUMN = 7 - tap;
    localparam int WIDTH  = WEIGHT_WIDTH[COLUMN];

    logic signed [WIDTH-1:0] weight;

    assign weight = WIDTH'(coefficients[10*COLUMN +: 10]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_i[tap] <= '0;
        product_q[tap] <= '0;
      end else begin
        product_i[tap] <= tap_register_i[tap] * weight;
        product_q[tap] <= tap_register_q[tap] * weight;
      end
    end
  end

  // Adder tree in two stages, the rounding constant enters the first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int half = 0; half < 2; half++) begin
        partial_i[half] <= '0;
        partial_q[half] <= '0;
      end
    end else begin
      partial_i[0] <= 26'(product_i[0]) + 26'(product_i[1]) + 26'(product_i[2]) + 26'(product_i[3]) + 26'sd256;
      partial_q[0] <= 26'(product_q[0]) + 26'(product_q[1]) + 26'(product_q[2]) + 26'(product_q[3]) + 26'sd256;
      partial_i[1] <= 26'(product_i[4]) + 26'(product_i[5]) + 26'(product_i[6]) + 26'(product_i[7]);
      partial_q[1] <= 26'(product_q[4]) + 26'(product_q[5]) + 26'(product_q[6]) + 26'(product_q[7]);
    end
  end

  assign sum_i = 27'(partial_i[0]) + 27'(partial_i[1]);
  assign sum_q = 27'(partial_q[0]) + 27'(partial_q[1]);

  assign rounded_i = 18'(sum_i >>> 9);
  assign rounded_q = 18'(sum_q >>> 9);

  saturation #(
    .INPUT_WIDTH  (18),
    .OUTPUT_WIDTH (16)
  ) u_saturation_i (
    .value  (rounded_i),
    .result (saturated_i)
  );

  saturation #(
    .INPUT_WIDTH  (18),
    .OUTPUT_WIDTH (16)
  ) u_saturation_q (
    .value  (rounded_q),
    .result (saturated_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matched_i <= '0;
      matched_q <= '0;
    end else begin
      matched_i <= saturated_i;
      matched_q <= saturated_q;
    end
  end

endmodule
