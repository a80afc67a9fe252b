// ----------------------------------------------------------------------------
// error_accumulator.sv : amplitude, timing and frequency error sums
// ----------------------------------------------------------------------------

module error_accumulator
  import conger_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                clear,
  input  logic                                odd_cycle,
  input  logic signed [15:0]                  matched_i,
  input  logic signed [15:0]                  matched_q,
  input  logic signed [15:0]                  symbol_i,
  input  logic signed [15:0]                  symbol_q,
  input  logic signed [16:0]                  term_i,
  input  logic signed [16:0]                  term_q,
  input  logic signed [16:0]                  previous_term_i,
  input  logic signed [16:0]                  previous_term_q,
  input  logic                                timing_enable,
  input  logic                                amplitude_enable,
  input  logic                                frequency_enable,
  output logic signed [ACCUMULATOR_WIDTH-1:0] amplitude_sum_i,
  output logic signed [ACCUMULATOR_WIDTH-1:0] amplitude_sum_q,
  output logic signed [ACCUMULATOR_WIDTH-1:0] timing_sum,
  output logic signed [ACCUMULATOR_WIDTH-1:0] frequency_sum
);

  logic signed [15:0] midpoint_i;
  logic signed [15:0] midpoint_q;
  logic signed [15:0] midpoint_hold_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [32:0] timing_product;
  logic signed [33:0] frequency_product;

  // M[2j] is on the input in an odd cycle b, as in the soft demapper. Each
  // sum takes its I and Q products in turn, so one multiplier serves it.

  // Midpoint M[2j-1] in b and b+1, its Q part held to b+3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      midpoint_i      <= '0;
      midpoint_q      <= '0;
      midpoint_hold_q <= '0;
    end else if (!odd_cycle) begin
      midpoint_i      <= matched_i;
      midpoint_q      <= matched_q;
      midpoint_hold_q <= midpoint_q;
    end
  end

  // m_j - m_{j-1} in b+1 and b+2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_i <= '0;
      difference_q <= '0;
    end else if (odd_cycle) begin
      difference_i <= 17'(matched_i) - 17'(symbol_i);
      difference_q <= 17'(matched_q) - 17'(symbol_q);
    end
  end

  // Timing product, I part in b+2 and Q part in b+3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_product <= '0;
    end else if (odd_cycle) begin
      timing_product <= midpoint_hold_q * difference_q;
    end else begin
      timing_product <= midpoint_i * difference_i;
    end
  end

  // Frequency product, q_j.Q * q_{j-1}.I in b+6 and q_j.I * q_{j-1}.Q in b+7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_product <= '0;
    end else if (odd_cycle) begin
      frequency_product <= term_i * previous_term_q;
    end else begin
      frequency_product <= term_q * previous_term_i;
    end
  end

  // Sums, cleared by the pass-start token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_sum_i <= '0;
      amplitude_sum_q <= '0;
    end else if (clear) begin
      amplitude_sum_i <= '0;
      amplitude_sum_q <= '0;
    end else if (amplitude_enable && !odd_cycle) begin
      amplitude_sum_i <= amplitude_sum_i + ACCUMULATOR_WIDTH'(term_i);
      amplitude_sum_q <= amplitude_sum_q + ACCUMULATOR_WIDTH'(term_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_sum <= '0;
    end else if (clear) begin
      timing_sum <= '0;
    end else if (timing_enable) begin
      timing_sum <= timing_sum + ACCUMULATOR_WIDTH'(timing_product);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_sum <= '0;
    end else if (clear) begin
      frequency_sum <= '0;
    end else if (frequency_enable && odd_cycle) begin
      frequency_sum <= frequency_sum + ACCUMULATOR_WIDTH'(frequency_product);
    end else if (frequency_enable) begin
      frequency_sum <= frequency_sum - ACCUMULATOR_WIDTH'(frequency_product);
    end
  end

endmodule
