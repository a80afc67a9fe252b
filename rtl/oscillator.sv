// ----------------------------------------------------------------------------
// oscillator.sv : phase accumulator and rotation lookup
// ----------------------------------------------------------------------------

module oscillator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [15:0]        phase,
  input  logic [15:0]        frequency,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  logic [15:0] phase_register;
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [8:0]  offset_mirrored;
  logic [8:0]  sine_index;
  logic [8:0]  cosine_index;
  logic        sine_negative;
  logic        cosine_negative;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic [10:0] sine_held;
  logic [10:0] cosine_held;
  logic        sine_held_negative;
  logic        cosine_held_negative;
  logic signed [11:0] sine_value;
  logic signed [11:0] cosine_value;

  // Phase accumulator, wraps modulo 2^16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_register <= '0;
    end else if (load) begin
      phase_register <= phase;
    end else begin
      phase_register <= phase_register + frequency;
    end
  end

  // Quadrant folding, cosine taken one quadrant ahead of sine
  assign quadrant        = phase_register[15:14];
  assign offset          = phase_register[13:6];
  assign offset_mirrored = 9'd256 - {1'b0, offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_index      <= '0;
      cosine_index    <= '0;
      sine_negative   <= 1'b0;
      cosine_negative <= 1'b0;
    end else begin
      sine_index      <= quadrant[0] ? offset_mirrored : {1'b0, offset};
      cosine_index    <= quadrant[0] ? {1'b0, offset} : offset_mirrored;
      sine_negative   <= quadrant[1];
      cosine_negative <= quadrant[1] ^ quadrant[0];
    end
  end

  // Table lookup, then the sign in a stage of its own
  sine_table u_sine_table (
    .index     (sine_index),
    .magnitude (sine_magnitude)
  );

  sine_table u_cosine_table (
    .index     (cosine_index),
    .magnitude (cosine_magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_held            <= '0;
      cosine_held          <= '0;
      sine_held_negative   <= 1'b0;
      cosine_held_negative <= 1'b0;
    end else begin
      sine_held            <= sine_magnitude;
      cosine_held          <= cosine_magnitude;
      sine_held_negative   <= sine_negative;
      cosine_held_negative <= cosine_negative;
    end
  end

  assign sine_value   = {1'b0, sine_held};
  assign cosine_value = {1'b0, cosine_held};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine   <= '0;
      cosine <= '0;
    end else begin
      sine   <= sine_held_negative ? -sine_value : sine_value;
      cosine <= cosine_held_negative ? -cosine_value : cosine_value;
    end
  end

endmodule
