// ----------------------------------------------------------------------------
// seed_calculator.sv : delay, frequency and amplitude seed of one user
// ----------------------------------------------------------------------------

module seed_calculator
  import conger_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       abort,

  // held stable from start to done
  input  logic                       start,
  input  logic [6:0]                 start_position,
  input  logic [35:0]                first,
  input  logic [35:0]                second,

  output logic                       done,
  output logic [PARAMETER_WIDTH-1:0] parameters
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_PRODUCTS,
    STATE_MAGNITUDE,
    STATE_SCALE,
    STATE_SHIFT,
    STATE_ROTATE,
    STATE_ANGLE,
    STATE_PHASE,
    STATE_DONE
  } state_t;

  // Products in order: a.re^2, a.im^2, then C1.re*C2.re, C1.im*C2.im (real part
  // of C2 * conj(C1)), then C1.re*C2.im, -C1.im*C2.re (imaginary part)
  localparam logic [2:0] LAST_PRODUCT = 3'd5;

  // A product takes a load cycle, nine radix-4 digits and the last sum
  localparam logic [3:0] LAST_DIGIT = 4'd10;

  function automatic logic [5:0] bit_length(input logic [36:0] value);
    logic [5:0] length;
    length = '0;
    for (int i = 0; i < $bits(value); i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  // bitlen(|value|) without a negation. A negative value is folded to
  // |value| - 1, which is one bit shorter exactly when it is all ones.
  function automatic logic [5:0] absolute_length(input logic [36:0] value);
    logic [36:0] folded;
    logic        all_ones;
    folded   = value[36] ? ~value : value;
    all_ones = 1'b1;
    for (int i = 0; i < 36; i++) begin
      if (folded[i+1] && !folded[i]) begin
        all_ones = 1'b0;
      end
    end
    return bit_length(folded) + 6'(value[36] & all_ones);
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  state_t      state;
  logic [2:0]  product;
  logic [3:0]  digit;
  logic [4:0]  scale;
  logic        angle_done;
  logic [15:0] angle;
  logic        product_done;

  assign product_done = digit == LAST_DIGIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= STATE_IDLE;
      product <= '0;
      digit   <= '0;
    end else if (abort) begin
      state <= STATE_IDLE;
    end else if (start) begin
      state   <= STATE_PRODUCTS;
      product <= '0;
      digit   <= '0;
    end else begin
      case (state)
        STATE_PRODUCTS: begin
          digit <= product_done ? 4'd0 : digit + 4'd1;
          if (product_done) begin
            product <= product + 3'd1;
            if (product == LAST_PRODUCT) begin
              state <= STATE_MAGNITUDE;
            end
          end
        end
        STATE_MAGNITUDE: begin
          state <= STATE_SCALE;
        end
        STATE_SCALE: begin
          state <= STATE_SHIFT;
        end
        STATE_SHIFT: begin
          if (scale == 5'd0) begin
            state <= STATE_ROTATE;
          end
        end
        STATE_ROTATE: begin
          state <= STATE_ANGLE;
        end
        STATE_ANGLE: begin
          if (angle_done) begin
            state <= STATE_PHASE;
          end
        end
        STATE_PHASE: begin
          digit <= product_done ? 4'd0 : digit + 4'd1;
          if (product_done) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Amplitude
  // --------------------------------------------------------------------------

  logic signed [17:0] first_re;
  logic signed [17:0] first_im;
  logic signed [17:0] second_re;
  logic signed [17:0] second_im;
  logic signed [13:0] rounded_re;
  logic signed [13:0] rounded_im;

  // a = sat(rshift_round(C1 + C2, 6), 12), where only the upper limit can be reached
  assign first_re   = first[17:0];
  assign first_im   = first[35:18];
  assign second_re  = second[17:0];
  assign second_im  = second[35:18];
  assign rounded_re = 14'((20'(first_re) + 20'(second_re) + 20'sd32) >>> 6);
  assign rounded_im = 14'((20'(first_im) + 20'(second_im) + 20'sd32) >>> 6);

  logic signed [11:0] amplitude_re;
  logic signed [11:0] amplitude_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_re <= '0;
      amplitude_im <= '0;
    end else if (start) begin
      amplitude_re <= (rounded_re > 14'sd2047) ? 12'sd2047 : 12'(rounded_re);
      amplitude_im <= (rounded_im > 14'sd2047) ? 12'sd2047 : 12'(rounded_im);
    end
  end

  // --------------------------------------------------------------------------
  // Multiply-accumulate
  // --------------------------------------------------------------------------

  // Radix-4 Booth, one digit per cycle: the multiplicand moves up two bits and
  // the multiplier down two bits at every digit. The selected multiple is
  // registered and summed in the next cycle, from digit 2 to the last.
  logic signed [11:0] frequency;
  logic        [6:0]  reference_sample;

  assign reference_sample = {start_position[6:1], 1'b0} + 7'd32;

  logic signed [17:0] select_a;
  logic signed [17:0] select_b;
  logic               select_clear;
  logic               select_negate;

  always_comb begin
    select_a      = '0;
    select_b      = '0;
    select_clear  = 1'b0;
    select_negate = 1'b0;
    if (state == STATE_PHASE) begin
      select_a      = 18'(frequency);
      select_b      = 18'(reference_sample);
      select_clear  = 1'b1;
      select_negate = 1'b1;
    end else begin
      case (product)
        3'd0: begin
          select_a     = 18'(amplitude_re);
          select_b     = 18'(amplitude_re);
          select_clear = 1'b1;
        end
        3'd1: begin
          select_a = 18'(amplitude_im);
          select_b = 18'(amplitude_im);
        end
        3'd2: begin
          select_a     = first_re;
          select_b     = second_re;
          select_clear = 1'b1;
        end
        3'd3: begin
          select_a = first_im;
          select_b = second_im;
        end
        3'd4: begin
          select_a     = first_re;
          select_b     = second_im;
          select_clear = 1'b1;
        end
        default: begin
          select_a      = first_im;
          select_b      = second_re;
          select_negate = 1'b1;
        end
      endcase
    end
  end

  logic               multiplying;
  logic               loading;
  logic               shifting;
  logic signed [36:0] multiplicand;
  logic        [17:0] multiplier;
  logic               multiplier_previous;
  logic               negate;
  logic        [36:0] addend;
  logic               addend_carry;
  logic signed [36:0] accumulator;

  assign multiplying = (state == STATE_PRODUCTS) | (state == STATE_PHASE);
  assign loading     = multiplying & (digit == 4'd0);
  assign shifting    = (state == STATE_SHIFT) & (scale != 5'd0);

  logic               digit_one;
  logic               digit_two;
  logic               digit_negative;
  logic signed [36:0] partial;

  assign digit_one      = multiplier[0] ^ multiplier_previous;
  assign digit_two      = (multiplier[1] & ~multiplier[0] & ~multiplier_previous)
                        | (~multiplier[1] & multiplier[0] & multiplier_previous);
  assign digit_negative = multiplier[1] ^ negate;
  assign partial        = digit_one ? multiplicand : (digit_two ? multiplicand <<< 1 : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand        <= '0;
      multiplier          <= '0;
      multiplier_previous <= 1'b0;
      negate              <= 1'b0;
      addend              <= '0;
      addend_carry        <= 1'b0;
      accumulator         <= '0;
    end else if (loading) begin
      multiplicand        <= 37'(select_a);
      multiplier          <= select_b;
      multiplier_previous <= 1'b0;
      negate              <= select_negate;
      if (select_clear) begin
        accumulator <= '0;
      end
    end else if (multiplying) begin
      multiplicand        <= multiplicand <<< 2;
      multiplier          <= {2'b00, multiplier[17:2]};
      multiplier_previous <= multiplier[1];
      addend              <= partial ^ {37{digit_negative}};
      addend_carry        <= digit_negative;
      if (digit != 4'd1) begin
        accumulator <= accumulator + addend + 37'(addend_carry);
      end
    end else if (shifting) begin
      accumulator <= accumulator >>> 1;
    end
  end

  // --------------------------------------------------------------------------
  // Cross product and its scale
  // --------------------------------------------------------------------------

  // The power leaves the accumulator when the cross product starts, and the
  // real part of C2 * conj(C1) leaves it when the imaginary part starts. Both
  // parts are then shifted down one bit a cycle, scale times.
  logic [4:0]         soft_shift;
  logic signed [36:0] cross_re;
  logic [5:0]         real_length;
  logic [5:0]         imaginary_length;

  logic [5:0]         power_length;
  logic [5:0]         magnitude_length;

  assign power_length     = bit_length(37'(accumulator[23:0]));
  assign magnitude_length = (real_length > imaginary_length) ? real_length : imaginary_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_shift       <= '0;
      cross_re         <= '0;
      real_length      <= '0;
      imaginary_length <= '0;
      scale            <= '0;
    end else begin
      if (loading & (state == STATE_PRODUCTS) & (product == 3'd2)) begin
        soft_shift <= (power_length > 6'd8) ? 5'(power_length - 6'd8) : 5'd0;
      end
      if (loading & (state == STATE_PRODUCTS) & (product == 3'd4)) begin
        cross_re <= accumulator;
      end else if (shifting) begin
        cross_re <= cross_re >>> 1;
      end
      if (state == STATE_MAGNITUDE) begin
        real_length      <= absolute_length(cross_re);
        imaginary_length <= absolute_length(accumulator);
      end
      if (state == STATE_SCALE) begin
        scale <= (magnitude_length > 6'd14) ? 5'(magnitude_length - 6'd14) : 5'd0;
      end else if (shifting) begin
        scale <= scale - 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Angle and frequency
  // --------------------------------------------------------------------------

  logic signed [16:0] rounded_angle;

  cordic_angle u_cordic_angle (
    .clk      (clk),
    .rst_n    (rst_n),
    .abort    (abort),
    .start    (state == STATE_ROTATE),
    .vector_x (cross_re[14:0]),
    .vector_y (accumulator[14:0]),
    .done     (angle_done),
    .angle    (angle)
  );

  assign rounded_angle = 17'(signed'(angle)) + 17'sd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else if ((state == STATE_ANGLE) & angle_done) begin
      frequency <= 12'(rounded_angle >>> 5);
    end
  end

  // --------------------------------------------------------------------------
  // Parameter word
  // --------------------------------------------------------------------------

  assign done       = state == STATE_DONE;
  assign parameters = {1'b1,
                       3'd0, start_position[6:1],
                       3'd0, start_position[0], 4'd0,
                       16'(frequency),
                       accumulator[15:0],
                       amplitude_im,
                       amplitude_re,
                       soft_shift};

endmodule
