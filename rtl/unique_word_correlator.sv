// ----------------------------------------------------------------------------
// unique_word_correlator.sv : parallel UW correlator over the start window
// ----------------------------------------------------------------------------

module unique_word_correlator
  import conger_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        enable,

  input  logic        sample_valid,
  input  logic [9:0]  sample_position,
  input  logic [23:0] sample_data,

  output logic        result_valid,
  output logic [6:0]  result_start,
  output logic [37:0] result_correlation,
  output logic [35:0] result_second,
  output logic [18:0] result_metric
);

  localparam int TAPS          = 2 * UW_SYMBOLS - 1;
  localparam int HALF_SYMBOLS  = UW_SYMBOLS / 2;

  // Two starts beyond the last candidate close the ghost and neighbour rules of start 79
  localparam int LAST_START    = START_POSITIONS + 2;
  localparam int LAST_POSITION = LAST_START + TAPS - 1;

  localparam logic [9:0] FIRST_RESULT_POSITION = 10'(TAPS - 1);
  localparam logic [9:0] LAST_SAMPLE_POSITION  = 10'(LAST_POSITION);

  // Negated terms enter the sums inverted, and their count is added once per half
  function automatic int inverted_terms(input int half, input int bit_offset);
    int count;
    count = 0;
    for (int k = half * HALF_SYMBOLS; k < (half + 1) * HALF_SYMBOLS; k++) begin
      count += int'(UNIQUE_WORD[2 * k + bit_offset]);
    end
    return count;
  endfunction

  localparam logic signed [17:0] FIRST_RE_OFFSET  = 18'(inverted_terms(0, 1));
  localparam logic signed [17:0] FIRST_IM_OFFSET  = 18'(inverted_terms(0, 0));
  localparam logic signed [17:0] SECOND_RE_OFFSET = 18'(inverted_terms(1, 1));
  localparam logic signed [17:0] SECOND_IM_OFFSET = 18'(inverted_terms(1, 0));

  // --------------------------------------------------------------------------
  // Sample delay line
  // --------------------------------------------------------------------------

  // Each tap holds x.re + x.im and x.im - x.re, so conj(u) * x is a pick and a sign.
  // Both have the same lowest bit, which is stored once.
  logic signed [12:0] line_sum        [TAPS];
  logic signed [12:1] line_difference [TAPS];
  logic               line_valid;
  logic [6:0]         line_start;

  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;
  logic               in_window;

  assign sample_re = sample_data[11:0];
  assign sample_im = sample_data[23:12];
  assign in_window = sample_position <= LAST_SAMPLE_POSITION;

  logic line_clk;

  clock_gate u_line_clock_gate (
    .clk         (clk),
    .enable      (sample_valid & in_window),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS; i++) begin
        line_sum[i]        <= '0;
        line_difference[i] <= '0;
      end
    end else begin
      line_sum[0]        <= 13'(sample_re) + 13'(sample_im);
      line_difference[0] <= 12'((13'(sample_im) - 13'(sample_re)) >>> 1);
      for (int i = 1; i < TAPS; i++) begin
        line_sum[i]        <= line_sum[i - 1];
        line_difference[i] <= line_difference[i - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_start <= '0;
    end else begin
      line_valid <= sample_valid & in_window & enable & ~clear
                    & (sample_position >= FIRST_RESULT_POSITION);
      line_start <= 7'(sample_position - FIRST_RESULT_POSITION);
    end
  end

  // --------------------------------------------------------------------------
  // Tap terms
  // --------------------------------------------------------------------------

  // Symbol k meets sample m + 2k, which sits 62 - 2k taps behind the newest.
  // With s = x.re + x.im and d = x.im - x.re, conj(u_k) * x is (s, d), (-d, s),
  // (d, -s) or (-s, -d) for UW bits {2k+1, 2k} of 00, 10, 01 or 11.
  logic signed [12:0] term_re [UW_SYMBOLS];
  logic signed [12:0] term_im [UW_SYMBOLS];

  for (genvar k = 0; k < UW_SYMBOLS; k++) begin : gen_term
    localparam bit EVEN_BIT = UNIQUE_WORD[2 * k];
    localparam bit ODD_BIT  = UNIQUE_WORD[2 * k + 1];
    localparam int TAP      = TAPS - 1 - 2 * k;

    logic [12:0] difference;

    assign difference = {line_difference[TAP], line_sum[TAP][0]};

    if (EVEN_BIT == ODD_BIT) begin : gen_straight
      assign term_re[k] = line_sum[TAP] ^ {13{ODD_BIT}};
      assign term_im[k] = difference ^ {13{EVEN_BIT}};
    end else begin : gen_crossed
      assign term_re[k] = difference ^ {13{ODD_BIT}};
      assign term_im[k] = line_sum[TAP] ^ {13{EVEN_BIT}};
    end
  end

  // --------------------------------------------------------------------------
  // Adder tree
  // --------------------------------------------------------------------------

  // Groups of four terms, groups 0 to 3 for C1 and 4 to 7 for C2
  logic signed [14:0] group_re [8];
  logic signed [14:0] group_im [8];
  logic               group_valid;
  logic [6:0]         group_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 8; g++) begin
        group_re[g] <= '0;
        group_im[g] <= '0;
      end
      group_valid <= 1'b0;
      group_start <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        group_re[g] <= 15'(term_re[4 * g]) + 15'(term_re[4 * g + 1])
                     + 15'(term_re[4 * g + 2]) + 15'(term_re[4 * g + 3]);
        group_im[g] <= 15'(term_im[4 * g]) + 15'(term_im[4 * g + 1])
                     + 15'(term_im[4 * g + 2]) + 15'(term_im[4 * g + 3]);
      end
      group_valid <= line_valid & ~clear;
      group_start <= line_start;
    end
  end

  // Half sums C1 and C2
  logic signed [17:0] first_re;
  logic signed [17:0] first_im;
  logic signed [17:0] second_re;
  logic signed [17:0] second_im;
  logic               half_valid;
  logic [6:0]         half_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_re   <= '0;
      first_im   <= '0;
      second_re  <= '0;
      second_im  <= '0;
      half_valid <= 1'b0;
      half_start <= '0;
    end else begin
      first_re   <= 18'(group_re[0]) + 18'(group_re[1]) + 18'(group_re[2]) + 18'(group_re[3])
                  + FIRST_RE_OFFSET;
      first_im   <= 18'(group_im[0]) + 18'(group_im[1]) + 18'(group_im[2]) + 18'(group_im[3])
                  + FIRST_IM_OFFSET;
      second_re  <= 18'(group_re[4]) + 18'(group_re[5]) + 18'(group_re[6]) + 18'(group_re[7])
                  + SECOND_RE_OFFSET;
      second_im  <= 18'(group_im[4]) + 18'(group_im[5]) + 18'(group_im[6]) + 18'(group_im[7])
                  + SECOND_IM_OFFSET;
      half_valid <= group_valid & ~clear;
      half_start <= group_start;
    end
  end

  // --------------------------------------------------------------------------
  // Correlation and metric
  // --------------------------------------------------------------------------

  logic signed [18:0] correlation_re;
  logic signed [18:0] correlation_im;
  logic        [18:0] folded_re;
  logic        [18:0] folded_im;

  // |v| = (v ^ sign) + sign, with both signs added in one sum
  assign correlation_re = 19'(first_re) + 19'(second_re);
  assign correlation_im = 19'(first_im) + 19'(second_im);
  assign folded_re      = correlation_re ^ {19{correlation_re[18]}};
  assign folded_im      = correlation_im ^ {19{correlation_im[18]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid       <= 1'b0;
      result_start       <= '0;
      result_correlation <= '0;
      result_second      <= '0;
      result_metric      <= '0;
    end else begin
      result_valid       <= half_valid & ~clear;
      result_start       <= half_start;
      result_correlation <= {correlation_im, correlation_re};
      result_second      <= {second_im, second_re};
      result_metric      <= folded_re + folded_im
                          + 19'(correlation_re[18]) + 19'(correlation_im[18]);
    end
  end

endmodule
