// ----------------------------------------------------------------------------
// peak_filter.sv : threshold, ghost rule and neighbour rule
// ----------------------------------------------------------------------------

module peak_filter
  import conger_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [18:0] threshold,

  input  logic        result_valid,
  input  logic [6:0]  result_start,
  input  logic [37:0] result_correlation,
  input  logic [35:0] result_second,
  input  logic [18:0] result_metric,

  output logic        peak_valid,
  output logic [6:0]  peak_start,
  output logic [35:0] peak_first,
  output logic [35:0] peak_second,
  output logic [18:0] peak_metric,
  output logic        search_done
);

  localparam logic [6:0] LAST_CANDIDATE = 7'(START_POSITIONS - 1);
  localparam logic [6:0] CLOSING_START  = 7'(START_POSITIONS);

  // --------------------------------------------------------------------------
  // Result window
  // --------------------------------------------------------------------------

  // The arrival of start k completes the window of start k - 1
  logic [37:0]        previous_correlation;
  logic [35:0]        previous_second;
  logic [18:0]        previous_metric;
  logic [6:0]         previous_start;
  logic               previous_above;
  logic               previous_rising;
  logic               previous_falling;
  logic signed [23:0] older_weighted_re;
  logic signed [23:0] older_weighted_im;

  logic               first_result;

  assign first_result = result_start == 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_correlation <= '0;
      previous_second      <= '0;
      previous_metric      <= '0;
      previous_start       <= '0;
      previous_above       <= 1'b0;
      previous_rising      <= 1'b0;
      previous_falling     <= 1'b0;
      older_weighted_re    <= '0;
      older_weighted_im    <= '0;
    end else if (result_valid) begin
      previous_correlation <= result_correlation;
      previous_second      <= result_second;
      previous_metric      <= result_metric;
      previous_start       <= result_start;
      previous_above       <= result_metric >= threshold;
      previous_rising      <= result_metric > previous_metric;
      previous_falling     <= result_metric < previous_metric;
      older_weighted_re    <= first_result ? 24'sd8 : 24'(signed'(previous_correlation[18:0])) * 24'sd9 + 24'sd8;
      older_weighted_im    <= first_result ? 24'sd8 : 24'(signed'(previous_correlation[37:19])) * 24'sd9 + 24'sd8;
    end
  end

  // --------------------------------------------------------------------------
  // Ghost estimate
  // --------------------------------------------------------------------------

  // G = rshift_round(9 * (C[m-1] + C[m+1]), 4). The older term, with the
  // rounding constant, is weighted when it is registered, so only the newest
  // correlation is weighted here.
  logic signed [18:0] inner_re;
  logic signed [18:0] inner_im;
  logic signed [23:0] scaled_re;
  logic signed [23:0] scaled_im;

  assign inner_re  = result_correlation[18:0];
  assign inner_im  = result_correlation[37:19];
  assign scaled_re = older_weighted_re + (24'(inner_re) <<< 3) + 24'(inner_re);
  assign scaled_im = older_weighted_im + (24'(inner_im) <<< 3) + 24'(inner_im);

  logic               estimate_valid;
  logic [6:0]         estimate_start;
  logic signed [18:0] estimate_re;
  logic signed [18:0] estimate_im;
  logic [37:0]        estimate_correlation;
  logic [35:0]        estimate_second;
  logic [18:0]        estimate_metric;
  logic               estimate_above;
  logic               estimate_rising;
  logic               estimate_falling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid       <= 1'b0;
      estimate_start       <= '0;
      estimate_re          <= '0;
      estimate_im          <= '0;
      estimate_correlation <= '0;
      estimate_second      <= '0;
      estimate_metric      <= '0;
      estimate_above       <= 1'b0;
      estimate_rising      <= 1'b0;
      estimate_falling     <= 1'b0;
    end else begin
      estimate_valid       <= result_valid & ~first_result & ~clear;
      estimate_start       <= previous_start;
      estimate_re          <= 19'(scaled_re >>> 4);
      estimate_im          <= 19'(scaled_im >>> 4);
      estimate_correlation <= previous_correlation;
      estimate_second      <= previous_second;
      estimate_metric      <= previous_metric;
      estimate_above       <= previous_above;
      estimate_rising      <= previous_rising;
      estimate_falling     <= previous_falling;
    end
  end

  // --------------------------------------------------------------------------
  // Deviation from the estimate
  // --------------------------------------------------------------------------

  // |e| is taken as the ones' complement plus the sign bit, and both sign
  // bits enter the sum as carries, so that no negation precedes the adder.
  logic signed [19:0] error_re;
  logic signed [19:0] error_im;
  logic        [19:0] error_folded_re;
  logic        [19:0] error_folded_im;

  assign error_re        = 20'(signed'(estimate_correlation[18:0])) - 20'(estimate_re);
  assign error_im        = 20'(signed'(estimate_correlation[37:19])) - 20'(estimate_im);
  assign error_folded_re = error_re ^ {20{error_re[19]}};
  assign error_folded_im = error_im ^ {20{error_im[19]}};

  // C1 = C - C2 from here on, for the seeds
  logic [17:0] first_re;
  logic [17:0] first_im;

  assign first_re = estimate_correlation[17:0] - estimate_second[17:0];
  assign first_im = estimate_correlation[36:19] - estimate_second[35:18];

  logic               deviation_valid;
  logic [6:0]         deviation_start;
  logic [19:0]        deviation;
  logic [35:0]        deviation_first;
  logic [35:0]        deviation_second;
  logic [18:0]        deviation_metric;
  logic               deviation_above;
  logic               deviation_rising;
  logic               deviation_falling;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deviation_valid       <= 1'b0;
      deviation_start       <= '0;
      deviation             <= '0;
      deviation_first       <= '0;
      deviation_second      <= '0;
      deviation_metric      <= '0;
      deviation_above       <= 1'b0;
      deviation_rising      <= 1'b0;
      deviation_falling     <= 1'b0;
    end else begin
      deviation_valid       <= estimate_valid & ~clear;
      deviation_start       <= estimate_start;
      deviation             <= error_folded_re + error_folded_im + 20'(error_re[19]) + 20'(error_im[19]);
      deviation_first       <= {first_im, first_re};
      deviation_second      <= estimate_second;
      deviation_metric      <= estimate_metric;
      deviation_above       <= estimate_above;
      deviation_rising      <= estimate_rising;
      deviation_falling     <= estimate_falling;
    end
  end

  // --------------------------------------------------------------------------
  // Ghost test
  // --------------------------------------------------------------------------

  logic        test_valid;
  logic [6:0]  test_start;
  logic        test;
  logic        test_above;
  logic        test_rising;
  logic        test_falling;
  logic [35:0] test_first;
  logic [35:0] test_second;
  logic [18:0] test_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid   <= 1'b0;
      test_start   <= '0;
      test         <= 1'b0;
      test_above   <= 1'b0;
      test_rising  <= 1'b0;
      test_falling <= 1'b0;
      test_first   <= '0;
      test_second  <= '0;
      test_metric  <= '0;
    end else begin
      test_valid   <= deviation_valid & ~clear;
      test_start   <= deviation_start;
      test         <= ({deviation, 2'b00} < 22'(deviation_metric))
                      & (deviation_start <= LAST_CANDIDATE);
      test_above   <= deviation_above & (deviation_start <= LAST_CANDIDATE);
      test_rising  <= deviation_rising;
      test_falling <= deviation_falling;
      test_first   <= deviation_first;
      test_second  <= deviation_second;
      test_metric  <= deviation_metric;
    end
  end

  // --------------------------------------------------------------------------
  // Ghosts
  // --------------------------------------------------------------------------

  // The arrival of test m + 1 decides whether start m, held here, is a ghost:
  // only the strongest start of a run that passes the test is one
  logic        middle_test;
  logic        middle_above;
  logic        middle_rising;
  logic        middle_falling;
  logic [6:0]  middle_start;
  logic [35:0] middle_first;
  logic [35:0] middle_second;
  logic [18:0] middle_metric;
  logic        earlier_test;
  logic        first_test;

  assign first_test = test_start == 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_test    <= 1'b0;
      middle_above   <= 1'b0;
      middle_rising  <= 1'b0;
      middle_falling <= 1'b0;
      middle_start   <= '0;
      middle_first   <= '0;
      middle_second  <= '0;
      middle_metric  <= '0;
      earlier_test   <= 1'b0;
    end else if (test_valid) begin
      middle_test    <= test;
      middle_above   <= test_above;
      middle_rising  <= test_rising;
      middle_falling <= test_falling;
      middle_start   <= test_start;
      middle_first   <= test_first;
      middle_second  <= test_second;
      middle_metric  <= test_metric;
      earlier_test   <= ~first_test & middle_test;
    end
  end

  logic candidate_valid;
  logic ghost;
  logic candidate;

  assign candidate_valid = test_valid & ~first_test;
  assign ghost           = middle_test
                         & ~(earlier_test & middle_falling)
                         & ~(test & test_rising);
  assign candidate       = middle_above & ~ghost;

  // --------------------------------------------------------------------------
  // Neighbour rule
  // --------------------------------------------------------------------------

  // The arrival of candidate m + 1 decides whether start m, held here, is kept
  logic held_candidate;
  logic held_rising;
  logic held_previous_candidate;
  logic first_candidate;

  assign first_candidate = middle_start == 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_candidate          <= 1'b0;
      held_rising             <= 1'b0;
      held_previous_candidate <= 1'b0;
      peak_start              <= '0;
      peak_first              <= '0;
      peak_second             <= '0;
      peak_metric             <= '0;
    end else if (candidate_valid) begin
      held_candidate          <= candidate;
      held_rising             <= middle_rising;
      held_previous_candidate <= ~first_candidate & held_candidate;
      peak_start              <= middle_start;
      peak_first              <= middle_first;
      peak_second             <= middle_second;
      peak_metric             <= middle_metric;
    end
  end

  // Equal neighbours keep the earlier start
  assign peak_valid  = candidate_valid & ~first_candidate & held_candidate
                     & ~(held_previous_candidate & ~held_rising)
                     & ~(candidate & middle_rising)
                     & ~clear;
  assign search_done = candidate_valid & (middle_start == CLOSING_START) & ~clear;

endmodule
