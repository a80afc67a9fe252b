// ----------------------------------------------------------------------------
// saturation.sv : signed saturation to a narrower width
// ----------------------------------------------------------------------------

module saturation #(
  parameter int INPUT_WIDTH  = 18,
  parameter int OUTPUT_WIDTH = 16
) (
  input  logic signed [INPUT_WIDTH-1:0]  value,
  output logic signed [OUTPUT_WIDTH-1:0] result
);

  if (INPUT_WIDTH > OUTPUT_WIDTH) begin : gen_limit
    localparam logic signed [OUTPUT_WIDTH-1:0] MAXIMUM = {1'b0, {(OUTPUT_WIDTH-1){1'b1}}};
    localparam logic signed [OUTPUT_WIDTH-1:0] MINIMUM = {1'b1, {(OUTPUT_WIDTH-1){1'b0}}};

    logic upper_ones;
    logic upper_zeros;

    assign upper_ones  = &value[INPUT_WIDTH-1:OUTPUT_WIDTH-1];
    assign upper_zeros = ~|value[INPUT_WIDTH-1:OUTPUT_WIDTH-1];

    always_comb begin
      if (upper_ones || upper_zeros) begin
        result = value[OUTPUT_WIDTH-1:0];
      end else if (value[INPUT_WIDTH-1]) begin
        result = MINIMUM;
      end else begin
        result = MAXIMUM;
      end
    end
  end else begin : gen_extend
    assign result = OUTPUT_WIDTH'(value);
  end

endmodule
