// ----------------------------------------------------------------------------
// soft_demapper.sv : QPSK soft symbols and hard decisions
// ----------------------------------------------------------------------------

module soft_demapper
  import conger_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               odd_cycle,
  input  logic signed [15:0] matched_i,
  input  logic signed [15:0] matched_q,
  input  logic signed [11:0] amplitude_i,
  input  logic signed [11:0] amplitude_q,
  input  logic [4:0]         soft_shift,
  input  logic               keep,
  output logic signed [15:0] symbol_i,
  output logic signed [15:0] symbol_q,
  output logic [15:0]        soft_symbol,
  output logic signed [16:0] term_i,
  output logic signed [16:0] term_q,
  output logic signed [16:0] previous_term_i,
  output logic signed [16:0] previous_term_q
);

  logic signed [15:0] delayed_symbol_i;
  logic signed [15:0] delayed_symbol_q;
  logic signed [15:0] operand_first;
  logic signed [15:0] operand_second;
  logic signed [27:0] product_first;
  logic signed [27:0] product_second;
  logic signed [28:0] correlation;
  logic signed [31:0] half;
  logic signed [31:0] biased;
  logic signed [31:0] shifted;
  logic signed [SOFT_WIDTH-1:0] saturated;
  logic signed [SOFT_WIDTH-1:0] soft_i;
  logic               decision_i;
  logic               decision_q;
  logic signed [16:0] symbol_sum;
  logic signed [16:0] symbol_difference;
  logic signed [16:0] negated_sum;
  logic signed [16:0] negated_difference;
  logic signed [16:0] term_i_next;
  logic signed [16:0] term_q_next;

  // M[2j] is on the input in an odd cycle b. The I and Q parts of each step
  // take turns on one pair of multipliers, I in even cycles and Q in odd ones.

  // Symbol sample, held for both demap cycles (b+1, b+2) and then two more
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_i         <= '0;
      symbol_q         <= '0;
      delayed_symbol_i <= '0;
      delayed_symbol_q <= '0;
    end else if (odd_cycle) begin
      symbol_i         <= matched_i;
      symbol_q         <= matched_q;
      delayed_symbol_i <= symbol_i;
      delayed_symbol_q <= symbol_q;
    end
  end

  // v = m_j * conj(a), I part in b+1, Q part in b+2
  assign operand_first  = odd_cycle ? symbol_q : symbol_i;
  assign operand_second = odd_cycle ? symbol_i : symbol_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first  <= '0;
      product_second <= '0;
    end else begin
      product_first  <= operand_first * amplitude_i;
      product_second <= operand_second * amplitude_q;
    end
  end

  // v.I in b+3, v.Q in b+4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation <= '0;
    end else if (odd_cycle) begin
      correlation <= 29'(product_first) + 29'(product_second);
    end else begin
      correlation <= 29'(product_first) - 29'(product_second);
    end
  end

  // Round half up by the soft shift S
  assign half = 32'((33'd1 << soft_shift) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      biased <= '0;
    end else begin
      biased <= 32'(correlation) + half;
    end
  end

  assign shifted = biased >>> soft_shift;

  saturation #(
    .INPUT_WIDTH  (32),
    .OUTPUT_WIDTH (SOFT_WIDTH)
  ) u_saturation (
    .value  (shifted),
    .result (saturated)
  );

  // Soft symbol, zero outside the burst, valid in b+6 and b+7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_i      <= '0;
      soft_symbol <= '0;
    end else if (odd_cycle) begin
      soft_i <= saturated;
    end else if (keep) begin
      soft_symbol <= {saturated, soft_i};
    end else begin
      soft_symbol <= '0;
    end
  end

  // Hard decisions: hat.I registered in b+3, hat.Q read from v.Q in b+4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_i <= 1'b0;
    end else if (!odd_cycle) begin
      decision_i <= ~correlation[28];
    end
  end

  assign decision_q = ~correlation[28];

  // q_j = m_j * conj(hat), valid in b+5 and b+6. Each part is one of the
  // four signed sums of m_j.I and m_j.Q, formed ahead of the late decisions.
  assign symbol_sum         = 17'(delayed_symbol_i) + 17'(delayed_symbol_q);
  assign symbol_difference  = 17'(delayed_symbol_i) - 17'(delayed_symbol_q);
  assign negated_sum        = -17'(delayed_symbol_i) - 17'(delayed_symbol_q);
  assign negated_difference = 17'(delayed_symbol_q) - 17'(delayed_symbol_i);

  always_comb begin
    case ({decision_i, decision_q})
      2'b11: begin
        term_i_next = symbol_sum;
        term_q_next = negated_difference;
      end
      2'b10: begin
        term_i_next = symbol_difference;
        term_q_next = symbol_sum;
      end
      2'b01: begin
        term_i_next = negated_difference;
        term_q_next = negated_sum;
      end
      default: begin
        term_i_next = negated_sum;
        term_q_next = symbol_difference;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_i          <= '0;
      term_q          <= '0;
      previous_term_i <= '0;
      previous_term_q <= '0;
    end else if (odd_cycle) begin
      term_i          <= term_i_next;
      term_q          <= term_q_next;
      previous_term_i <= term_i;
      previous_term_q <= term_q;
    end
  end

endmodule
