// ----------------------------------------------------------------------------
// parameter_update.sv : shared parameter update datapath
// ----------------------------------------------------------------------------

module parameter_update
  import conger_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [4:0]                 timing_shift,
  input  logic [4:0]                 frequency_shift,
  input  logic [15:0]                amplitude_gain,
  input  logic                       word_valid,
  input  logic [2:0]                 word_index,
  input  logic [2:0]                 word_engine,
  input  logic [31:0]                word_data,
  // verilator lint_off UNUSEDSIGNAL
  // Phase and soft shift are derived again from the new values.
  input  logic [PARAMETER_WIDTH-1:0] current_parameters,
  // verilator lint_on UNUSEDSIGNAL
  output logic                       result_valid,
  output logic [2:0]                 result_engine,
  output logic [PARAMETER_WIDTH-1:0] result_parameters,
  output logic                       busy
);

  localparam int DELAY_MIN  = -32;
  localparam int DELAY_MAX  = 47;
  localparam int STEP_WIDTH = 18;
  localparam int STAGES     = 10;

  // Frequency shift reduction
  localparam logic [1:0] FREQUENCY_REDUCTION = 2'd3;

  // bitlen of a power value (at most 2^23)
  function automatic logic [4:0] bit_length(input logic [23:0] value);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 24; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

  // Right shift amount max(0, b + shift - reduction), limited to 48 where the
  // rounded result is 0
  function automatic logic [5:0] shift_amount(input logic [4:0] power_bits, input logic [4:0] shift, input logic [1:0] reduction);
    logic [5:0] total;
    total = 6'(power_bits) + 6'(shift);
    if (total <= 6'(reduction)) begin
      return 6'd0;
    end
    total = total - 6'(reduction);
    return (total > 6'd48) ? 6'd48 : total;
  endfunction

  // ==========================================================================
  // Word collection
  // ==========================================================================

  // An accumulator arrives as a low word and a high word. Each value is kept
  // until the compute stage that reads it has passed, which the eight-cycle
  // spacing of the engines guarantees.
  logic [31:0]        low_word;
  logic [47:0]        full_value;
  logic               full_fits;
  logic signed [28:0] amplitude_sum_re;
  logic signed [28:0] amplitude_sum_im;
  logic               amplitude_over_re;
  logic               amplitude_over_im;
  logic               amplitude_negative_re;
  logic               amplitude_negative_im;
  logic signed [47:0] timing_sum;
  logic signed [47:0] frequency_sum;

  assign full_value = {word_data[15:0], low_word};
  assign full_fits  = (full_value[47:28] == {20{full_value[47]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_word              <= '0;
      amplitude_sum_re      <= '0;
      amplitude_sum_im      <= '0;
      amplitude_over_re     <= 1'b0;
      amplitude_over_im     <= 1'b0;
      amplitude_negative_re <= 1'b0;
      amplitude_negative_im <= 1'b0;
      timing_sum            <= '0;
      frequency_sum         <= '0;
    end else if (word_valid) begin
      if (!word_index[0]) begin
        low_word <= word_data;
      end
      case (word_index)
        3'd1: begin
          amplitude_sum_re      <= full_value[28:0];
          amplitude_over_re     <= ~full_fits;
          amplitude_negative_re <= full_value[47];
        end
        3'd3: begin
          amplitude_sum_im      <= full_value[28:0];
          amplitude_over_im     <= ~full_fits;
          amplitude_negative_im <= full_value[47];
        end
        3'd5: begin
          timing_sum <= full_value;
        end
        3'd7: begin
          frequency_sum <= full_value;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Stage control and parameters of the pass
  // ==========================================================================

  logic [STAGES-1:0]  stage;
  logic               last_word;
  logic [2:0]         current_engine;
  logic               current_active;
  logic [8:0]         current_start;
  logic signed [7:0]  current_delay;
  logic signed [15:0] current_frequency;
  logic [9:0]         reference_half;
  logic               result_active;
  logic [8:0]         result_start;

  assign last_word = word_valid & (word_index == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], last_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_engine    <= '0;
      current_active    <= 1'b0;
      current_start     <= '0;
      current_delay     <= '0;
      current_frequency <= '0;
      reference_half    <= '0;
    end else if (last_word) begin
      current_engine    <= word_engine;
      current_active    <= current_parameters[78];
      current_start     <= current_parameters[77:69];
      current_delay     <= current_parameters[68:61];
      current_frequency <= current_parameters[60:45];
      reference_half    <= 10'(current_parameters[77:69]) + 10'd16;
    end
  end

  // The next engine's parameters arrive in stage 7, so the fields that the
  // result needs move on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_engine <= '0;
      result_active <= 1'b0;
      result_start  <= '0;
    end else if (stage[7]) begin
      result_engine <= current_engine;
      result_active <= current_active;
      result_start  <= current_start;
    end
  end

  // ==========================================================================
  // Power (old amplitude from word 4 to stage 0, new amplitude in stages 3 to 6)
  // ==========================================================================

  // The old amplitude is squared while the error words still arrive, so that
  // the shift distances are registered before the shifter needs them. The
  // previous engine's new amplitude has left the squarer by then. Each square
  // is formed from 6-bit halves, x = 64 * high + low, and the partial products
  // are summed with the power.
  logic               old_square_load;
  logic [2:0]         old_square_delay;
  logic signed [11:0] square_input_re;
  logic signed [11:0] square_input_im;
  logic signed [5:0]  square_high_re;
  logic signed [5:0]  square_high_im;
  logic [5:0]         square_low_re;
  logic [5:0]         square_low_im;
  logic [10:0]        high_square_re;
  logic [10:0]        high_square_im;
  logic signed [11:0] cross_square_re;
  logic signed [11:0] cross_square_im;
  logic [11:0]        low_square_re;
  logic [11:0]        low_square_im;
  logic [23:0]        power;
  logic [4:0]         power_bits;
  logic [4:0]         new_power_bits;
  logic signed [11:0] amplitude_new_re;
  logic signed [11:0] amplitude_new_im;
  logic signed [11:0] amplitude_result;
  logic [4:0]         soft_shift_new;

  assign old_square_load = word_valid & (word_index == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_square_delay <= '0;
    end else begin
      old_square_delay <= {old_square_delay[1:0], old_square_load};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_input_re <= '0;
      square_input_im <= '0;
    end else if (old_square_load) begin
      square_input_re <= current_parameters[16:5];
      square_input_im <= current_parameters[28:17];
    end else if (stage[3]) begin
      square_input_re <= amplitude_new_re;
      square_input_im <= amplitude_result;
    end
  end

  assign square_high_re = square_input_re[11:6];
  assign square_high_im = square_input_im[11:6];
  assign square_low_re  = square_input_re[5:0];
  assign square_low_im  = square_input_im[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_square_re  <= '0;
      high_square_im  <= '0;
      cross_square_re <= '0;
      cross_square_im <= '0;
      low_square_re   <= '0;
      low_square_im   <= '0;
    end else begin
      high_square_re  <= 11'(square_high_re * square_high_re);
      high_square_im  <= 11'(square_high_im * square_high_im);
      cross_square_re <= 12'(square_high_re * $signed({1'b0, square_low_re}));
      cross_square_im <= 12'(square_high_im * $signed({1'b0, square_low_im}));
      low_square_re   <= square_low_re * square_low_re;
      low_square_im   <= square_low_im * square_low_im;
    end
  end

  // x^2 = 4096 * high^2 + 128 * high * low + low^2, for both parts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= (24'(high_square_re) <<< 12) + (24'(cross_square_re) <<< 7) + 24'(low_square_re)
             + (24'(high_square_im) <<< 12) + (24'(cross_square_im) <<< 7) + 24'(low_square_im);
    end
  end

  assign new_power_bits = bit_length(power);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_bits     <= '0;
      soft_shift_new <= '0;
    end else begin
      if (old_square_delay[2]) begin
        power_bits <= new_power_bits;
      end
      if (stage[6]) begin
        soft_shift_new <= (new_power_bits > 5'd8) ? new_power_bits - 5'd8 : 5'd0;
      end
    end
  end

  // ==========================================================================
  // Amplitude (products in stages 0 and 1, sums in 1 and 2, limits in 2 and 3)
  // ==========================================================================

  // A value outside 29 bits saturates a' for any non-zero gain, so only the
  // low 29 bits enter the multipliers. The gain is taken a nibble at a time
  // to keep each product short enough for one stage.
  logic signed [28:0] product_input;
  logic               product_over_input;
  logic               product_negative_input;
  logic signed [33:0] product_value [4];
  logic signed [33:0] product       [4];
  logic               product_over;
  logic               product_negative;
  logic signed [45:0] product_sum;
  logic signed [29:0] product_rounded;
  logic               rounded_over;
  logic               rounded_negative;
  logic               gain_zero;

  assign gain_zero = (amplitude_gain == 16'd0);

  // Operand register: A.re with the last word, A.im in stage 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_input          <= '0;
      product_over_input     <= 1'b0;
      product_negative_input <= 1'b0;
    end else if (last_word) begin
      product_input          <= amplitude_sum_re;
      product_over_input     <= amplitude_over_re;
      product_negative_input <= amplitude_negative_re;
    end else if (stage[0]) begin
      product_input          <= amplitude_sum_im;
      product_over_input     <= amplitude_over_im;
      product_negative_input <= amplitude_negative_im;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_product
    assign product_value[i] = product_input * $signed({1'b0, amplitude_gain[4*i +: 4]});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product[i] <= '0;
      end else if (stage[0] || stage[1]) begin
        product[i] <= product_value[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_over     <= 1'b0;
      product_negative <= 1'b0;
    end else if (stage[0] || stage[1]) begin
      product_over     <= product_over_input & ~gain_zero;
      product_negative <= product_negative_input;
    end
  end

  assign product_sum = 46'(product[0])
                     + (46'(product[1]) <<< 4)
                     + (46'(product[2]) <<< 8)
                     + (46'(product[3]) <<< 12)
                     + 46'sd32768;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_rounded  <= '0;
      rounded_over     <= 1'b0;
      rounded_negative <= 1'b0;
    end else if (stage[1] || stage[2]) begin
      product_rounded  <= 30'(product_sum >>> 16);
      rounded_over     <= product_over;
      rounded_negative <= product_negative;
    end
  end

  always_comb begin
    if (rounded_over) begin
      amplitude_result = rounded_negative ? -12'sd2048 : 12'sd2047;
    end else if (product_rounded > 30'sd2047) begin
      amplitude_result = 12'sd2047;
    end else if (product_rounded < -30'sd2048) begin
      amplitude_result = -12'sd2048;
    end else begin
      amplitude_result = product_rounded[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_new_re <= '0;
      amplitude_new_im <= '0;
    end else begin
      if (stage[2]) begin
        amplitude_new_re <= amplitude_result;
      end
      if (stage[3]) begin
        amplitude_new_im <= amplitude_result;
      end
    end
  end

  // ==========================================================================
  // Error steps (shift in stages 2 and 3, rounding in 3 and 4, limit in 4 and 5)
  // ==========================================================================

  // rshift_round(E, s) is (E >>> (s-1)) halved plus its own low bit, so the
  // shifter moves by s-1 and the next stage adds the rounding bit. Both
  // distances are set in stage 0, once the old power has its length.
  logic [5:0]                   timing_total;
  logic [5:0]                   frequency_total_shift;
  logic [5:0]                   timing_distance;
  logic [5:0]                   frequency_distance;
  logic                         timing_none;
  logic                         frequency_none;
  logic signed [47:0]           shift_input;
  logic [5:0]                   shift_distance;
  logic                         shift_none;
  logic signed [47:0]           shifted_value;
  logic signed [47:0]           halved_value;
  logic [19:0]                  halved_low;
  logic                         halved_negative;
  logic                         halved_fits;
  logic                         round_up;
  logic signed [20:0]           rounded;
  logic signed [STEP_WIDTH-1:0] step;

  assign timing_total          = shift_amount(power_bits, timing_shift, 2'd0);
  assign frequency_total_shift = shift_amount(power_bits, frequency_shift, FREQUENCY_REDUCTION);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_distance    <= '0;
      frequency_distance <= '0;
      timing_none        <= 1'b0;
      frequency_none     <= 1'b0;
    end else if (stage[0]) begin
      timing_distance    <= (timing_total == 6'd0) ? 6'd0 : timing_total - 6'd1;
      frequency_distance <= (frequency_total_shift == 6'd0) ? 6'd0 : frequency_total_shift - 6'd1;
      timing_none        <= (timing_total == 6'd0);
      frequency_none     <= (frequency_total_shift == 6'd0);
    end
  end

  assign shift_input    = stage[2] ? timing_sum : frequency_sum;
  assign shift_distance = stage[2] ? timing_distance : frequency_distance;
  assign shift_none     = stage[2] ? timing_none : frequency_none;
  assign shifted_value  = shift_input >>> shift_distance;
  assign halved_value   = shift_none ? shifted_value : (shifted_value >>> 1);

  // Only the low 20 bits are incremented. A value beyond them saturates the
  // step anyway, so it is replaced by a bound of the same sign.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halved_low      <= '0;
      halved_negative <= 1'b0;
      halved_fits     <= 1'b0;
      round_up        <= 1'b0;
    end else if (stage[2] || stage[3]) begin
      halved_low      <= halved_value[19:0];
      halved_negative <= halved_value[47];
      halved_fits     <= (halved_value[47:19] == {29{halved_value[47]}});
      round_up        <= ~shift_none & shifted_value[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
    end else if (stage[3] || stage[4]) begin
      if (halved_fits) begin
        rounded <= 21'($signed(halved_low)) + 21'(round_up);
      end else begin
        rounded <= halved_negative ? -21'sd524288 : 21'sd524288;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (stage[4] || stage[5]) begin
      if (rounded > 21'sd131071) begin
        step <= 18'sd131071;
      end else if (rounded < -21'sd131072) begin
        step <= -18'sd131072;
      end else begin
        step <= rounded[STEP_WIDTH-1:0];
      end
    end
  end

  // ==========================================================================
  // Delay, frequency and phase (stages 5 to 8)
  // ==========================================================================

  // R' = R - step is limited by comparing the step with bounds taken from R
  // in stage 0. Within the bounds R' fits the 8 bits of the field.
  logic signed [STEP_WIDTH-1:0] delay_step_low;
  logic signed [STEP_WIDTH-1:0] delay_step_high;
  logic signed [7:0]            delay_new;
  logic signed [18:0]           frequency_total;
  logic signed [15:0]           frequency_new;
  logic [14:0]                  phase_factor;
  logic [14:0]                  phase_low;
  logic [6:0]                   phase_high;
  logic [15:0]                  phase_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_step_low  <= '0;
      delay_step_high <= '0;
    end else if (stage[0]) begin
      delay_step_low  <= STEP_WIDTH'(current_delay) - STEP_WIDTH'(DELAY_MAX);
      delay_step_high <= STEP_WIDTH'(current_delay) - STEP_WIDTH'(DELAY_MIN);
    end
  end

  assign frequency_total = 19'(current_frequency) + 19'(step);

  // theta' = -f' * 2 * (j0 + 16) mod 2^16, with -f' * h taken as ~f' * h + h
  // so that no negation follows the frequency limit. The product is formed
  // from the high 7 and low 8 bits of ~f' in stage 7 and summed with h in
  // stage 8. By then the next engine's words may have replaced h, so stage 8
  // forms it again from the result's start.
  assign phase_factor = ~frequency_new[14:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_new     <= '0;
      frequency_new <= '0;
      phase_low     <= '0;
      phase_high    <= '0;
      phase_new     <= '0;
    end else begin
      if (stage[5]) begin
        if (step < delay_step_low) begin
          delay_new <= 8'(DELAY_MAX);
        end else if (step > delay_step_high) begin
          delay_new <= 8'(DELAY_MIN);
        end else begin
          delay_new <= current_delay - step[7:0];
        end
      end
      if (stage[6]) begin
        if (frequency_total > 19'sd32767) begin
          frequency_new <= 16'sd32767;
        end else if (frequency_total < -19'sd32768) begin
          frequency_new <= -16'sd32768;
        end else begin
          frequency_new <= frequency_total[15:0];
        end
      end
      if (stage[7]) begin
        phase_low  <= 15'(phase_factor[7:0]) * 15'(reference_half);
        phase_high <= phase_factor[14:8] * reference_half[6:0];
      end
      if (stage[8]) begin
        phase_new <= {phase_low + {phase_high, 8'd0} + 15'(result_start) + 15'd16, 1'b0};
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  assign result_valid      = stage[9] & result_active;
  assign result_parameters = {
    1'b1,
    result_start,
    delay_new,
    frequency_new,
    phase_new,
    amplitude_new_im,
    amplitude_new_re,
    soft_shift_new
  };

  assign busy = |stage;

endmodule
