// ----------------------------------------------------------------------------
// engine.sv : estimator engine of one user
// ----------------------------------------------------------------------------

module engine
  import conger_pkg::*;
#(
  parameter int INDEX        = 0,
  parameter int ENGINE_COUNT = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       load_valid,
  input  logic [2:0]                 load_engine,
  input  logic [PARAMETER_WIDTH-1:0] load_parameters,
  input  logic [1:0]                 pass_index,
  input  logic                       forward_valid,
  input  logic                       forward_token,
  input  logic [9:0]                 forward_index,
  output logic [31:0]                regenerated,
  input  logic                       return_valid,
  input  logic [9:0]                 return_index,
  input  logic [31:0]                return_residual,
  output logic                       lane_valid,
  output logic [8:0]                 lane_address,
  output logic [15:0]                lane_data,
  input  logic                       read_valid,
  input  logic [2:0]                 read_engine,
  input  logic [2:0]                 read_word,
  output logic [31:0]                read_data,
  output logic                       pass_done
);

  // Cycles from g[n] on the forward stage to r[n] on the return stage: one
  // forward register in each stage from this one to the east end, one for r
  // in the last stage, and one return register in each stage on the way back.
  localparam int RETURN_DELAY = 2 * (ENGINE_COUNT - INDEX);
  localparam int LANE_DELAY   = 2 * INDEX;

  // Cycles from the token to sample 0 at this stage, forward and return
  localparam int FORWARD_FIRST  = TOKEN_LEAD;
  localparam int RESIDUAL_FIRST = FORWARD_FIRST + RETURN_DELAY;

  logic [PARAMETER_WIDTH-1:0]          parameters;
  logic                                active;
  logic [8:0]                          start;
  logic signed [7:0]                   delay;
  logic signed [2:0]                   whole_delay;
  logic [3:0]                          fraction;
  logic [15:0]                         frequency;
  logic [15:0]                         phase;
  logic signed [11:0]                  amplitude_i;
  logic signed [11:0]                  amplitude_q;
  logic [4:0]                          soft_shift;

  logic                                datapath_clk;
  logic [79:0]                         coefficient_table;
  logic [79:0]                         coefficients;

  logic [10:0]                         pass_cycle;
  logic                                odd_cycle;
  logic                                memory_enable;
  logic                                memory_write;
  logic [8:0]                          memory_address;
  logic [15:0]                         memory_read_data;
  logic                                symbol_valid;
  logic                                regeneration_load;
  logic                                regeneration_window;
  logic                                derotation_load;
  logic                                residual_window;
  logic                                timing_enable;
  logic                                symbol_keep;
  logic                                frequency_enable;
  logic                                lane_strobe;
  logic                                done;

  logic signed [12:0]                  pulse_i;
  logic signed [12:0]                  pulse_q;
  logic signed [11:0]                  regeneration_cosine;
  logic signed [11:0]                  regeneration_sine;
  logic signed [11:0]                  weight_i;
  logic signed [11:0]                  weight_q;
  logic signed [15:0]                  regenerated_i;
  logic signed [15:0]                  regenerated_q;
  logic [31:0]                         regenerated_delay_register [0:RETURN_DELAY-1];
  logic signed [15:0]                  delayed_i;
  logic signed [15:0]                  delayed_q;
  logic signed [15:0]                  residual_i;
  logic signed [15:0]                  residual_q;
  logic signed [15:0]                  own_sum_i;
  logic signed [15:0]                  own_sum_q;
  logic signed [15:0]                  own_signal_i;
  logic signed [15:0]                  own_signal_q;
  logic signed [11:0]                  derotation_cosine;
  logic signed [11:0]                  derotation_sine;
  logic signed [15:0]                  derotated_i;
  logic signed [15:0]                  derotated_q;
  logic signed [15:0]                  matched_i;
  logic signed [15:0]                  matched_q;
  logic signed [15:0]                  symbol_i;
  logic signed [15:0]                  symbol_q;
  logic [15:0]                         soft_symbol;
  logic signed [16:0]                  term_i;
  logic signed [16:0]                  term_q;
  logic signed [16:0]                  previous_term_i;
  logic signed [16:0]                  previous_term_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] amplitude_sum_i;
  logic signed [ACCUMULATOR_WIDTH-1:0] amplitude_sum_q;
  logic signed [ACCUMULATOR_WIDTH-1:0] timing_sum;
  logic signed [ACCUMULATOR_WIDTH-1:0] frequency_sum;

  logic                                lane_valid_delayed;
  logic [15:0]                         lane_data_delayed;

  logic                                read_selected;
  logic [2:0]                          read_word_register;
  logic [31:0]                         read_word_data;

  // ==========================================================================
  // Parameters, on the ungated clock
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parameters <= '0;
    end else if (load_valid && load_engine == 3'(INDEX)) begin
      parameters <= load_parameters;
    end
  end

  assign active      = parameters[78];
  assign start       = parameters[77:69];
  assign delay       = parameters[68:61];
  assign frequency   = parameters[60:45];
  assign phase       = parameters[44:29];
  assign amplitude_q = parameters[28:17];
  assign amplitude_i = parameters[16:5];
  assign soft_shift  = parameters[4:0];

  // D = R >> 4 lies in -2 to 2 because R is kept in -32 to 47
  assign whole_delay = 3'(delay >>> 4);
  assign fraction    = delay[3:0];

  // ==========================================================================
  // Datapath clock, running only while the engine holds a user
  // ==========================================================================
  // The clock also runs during reset, so that the datapath's synchronous
  // state leaves reset known whatever the power-up state of the gate.
  logic datapath_enable;

  assign datapath_enable = active | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  pulse_coefficients u_pulse_coefficients (
    .fraction     (fraction),
    .coefficients (coefficient_table)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficients <= '0;
    end else begin
      coefficients <= coefficient_table;
    end
  end

  // ==========================================================================
  // Pass schedule and symbol memory
  // ==========================================================================
  engine_sequencer #(
    .RETURN_DELAY (RETURN_DELAY),
    .LANE_DELAY   (LANE_DELAY)
  ) u_sequencer (
    .clk                 (datapath_clk),
    .rst_n               (rst_n),
    .token               (forward_token),
    .regenerate          (pass_index != 2'd0),
    .final_pass          (pass_index == 2'd3),
    .start               (start),
    .whole_delay         (whole_delay),
    .pass_cycle          (pass_cycle),
    .odd_cycle           (odd_cycle),
    .memory_enable       (memory_enable),
    .memory_write        (memory_write),
    .memory_address      (memory_address),
    .symbol_valid        (symbol_valid),
    .regeneration_load   (regeneration_load),
    .regeneration_window (regeneration_window),
    .derotation_load     (derotation_load),
    .residual_window     (residual_window),
    .timing_enable       (timing_enable),
    .symbol_keep         (symbol_keep),
    .frequency_enable    (frequency_enable),
    .lane_strobe         (lane_strobe),
    .done                (done)
  );

  sram_512x16 u_symbol_memory (
    .clk        (datapath_clk),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (soft_symbol),
    .read_data  (memory_read_data)
  );

  // ==========================================================================
  // Regeneration
  // ==========================================================================
  // Sample n = 2m + s takes the symbols of pair m from window entry 1 when s
  // is 0 and D is even, else from entry 0, and the odd taps when s + D is even.
  regeneration_filter u_regeneration_filter (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .shift        (odd_cycle),
    .symbol_valid (symbol_valid),
    .symbol       (memory_read_data),
    .select       (!odd_cycle && !whole_delay[0]),
    .odd_taps     (odd_cycle == whole_delay[0]),
    .coefficients (coefficients),
    .pulse_i      (pulse_i),
    .pulse_q      (pulse_q)
  );

  oscillator u_regeneration_oscillator (
    .clk       (datapath_clk),
    .rst_n     (rst_n),
    .load      (regeneration_load),
    .phase     (phase),
    .frequency (frequency),
    .cosine    (regeneration_cosine),
    .sine      (regeneration_sine)
  );

  complex_multiplier #(
    .LEFT_WIDTH   (12),
    .RIGHT_WIDTH  (12),
    .SHIFT        (11),
    .OUTPUT_WIDTH (12),
    .CONJUGATE    (1'b0)
  ) u_weight (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .left_i        (amplitude_i),
    .left_q        (amplitude_q),
    .right_i       (regeneration_cosine),
    .right_q       (regeneration_sine),
    .output_enable (1'b1),
    .product_i     (weight_i),
    .product_q     (weight_q)
  );

  complex_multiplier #(
    .LEFT_WIDTH   (13),
    .RIGHT_WIDTH  (12),
    .SHIFT        (10),
    .OUTPUT_WIDTH (16),
    .CONJUGATE    (1'b0)
  ) u_regeneration (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .left_i        (pulse_i),
    .left_q        (pulse_q),
    .right_i       (weight_i),
    .right_q       (weight_q),
    .output_enable (regeneration_window),
    .product_i     (regenerated_i),
    .product_q     (regenerated_q)
  );

  // The gated registers keep their last value while the clock is off, so the
  // sample is masked into a register on the ungated clock. The combiner's
  // forward sum then starts from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regenerated <= '0;
    end else if (active) begin
      regenerated <= {regenerated_q, regenerated_i};
    end else begin
      regenerated <= '0;
    end
  end

  // ==========================================================================
  // Own signal plus residual
  // ==========================================================================
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < RETURN_DELAY; stage++) begin
        regenerated_delay_register[stage] <= '0;
      end
    end else begin
      regenerated_delay_register[0] <= regenerated;
      for (int stage = 1; stage < RETURN_DELAY; stage++) begin
        regenerated_delay_register[stage] <= regenerated_delay_register[stage-1];
      end
    end
  end

  assign delayed_i  = regenerated_delay_register[RETURN_DELAY-1][15:0];
  assign delayed_q  = regenerated_delay_register[RETURN_DELAY-1][31:16];
  assign residual_i = return_residual[15:0];
  assign residual_q = return_residual[31:16];

  saturation #(
    .INPUT_WIDTH  (17),
    .OUTPUT_WIDTH (16)
  ) u_own_saturation_i (
    .value  (17'(delayed_i) + 17'(residual_i)),
    .result (own_sum_i)
  );

  saturation #(
    .INPUT_WIDTH  (17),
    .OUTPUT_WIDTH (16)
  ) u_own_saturation_q (
    .value  (17'(delayed_q) + 17'(residual_q)),
    .result (own_sum_q)
  );

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      own_signal_i <= '0;
      own_signal_q <= '0;
    end else if (residual_window) begin
      own_signal_i <= own_sum_i;
      own_signal_q <= own_sum_q;
    end else begin
      own_signal_i <= '0;
      own_signal_q <= '0;
    end
  end

  // ==========================================================================
  // Derotation and matched filter
  // ==========================================================================
  oscillator u_derotation_oscillator (
    .clk       (datapath_clk),
    .rst_n     (rst_n),
    .load      (derotation_load),
    .phase     (phase),
    .frequency (frequency),
    .cosine    (derotation_cosine),
    .sine      (derotation_sine)
  );

  complex_multiplier #(
    .LEFT_WIDTH   (16),
    .RIGHT_WIDTH  (12),
    .SHIFT        (11),
    .OUTPUT_WIDTH (16),
    .CONJUGATE    (1'b1)
  ) u_derotation (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .left_i        (own_signal_i),
    .left_q        (own_signal_q),
    .right_i       (derotation_cosine),
    .right_q       (derotation_sine),
    .output_enable (1'b1),
    .product_i     (derotated_i),
    .product_q     (derotated_q)
  );

  matched_filter u_matched_filter (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .sample_i     (derotated_i),
    .sample_q     (derotated_q),
    .whole_delay  (whole_delay),
    .coefficients (coefficients),
    .matched_i    (matched_i),
    .matched_q    (matched_q)
  );

  // ==========================================================================
  // Soft demapping and error sums
  // ==========================================================================
  soft_demapper u_soft_demapper (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .odd_cycle       (odd_cycle),
    .matched_i       (matched_i),
    .matched_q       (matched_q),
    .amplitude_i     (amplitude_i),
    .amplitude_q     (amplitude_q),
    .soft_shift      (soft_shift),
    .keep            (symbol_keep),
    .symbol_i        (symbol_i),
    .symbol_q        (symbol_q),
    .soft_symbol     (soft_symbol),
    .term_i          (term_i),
    .term_q          (term_q),
    .previous_term_i (previous_term_i),
    .previous_term_q (previous_term_q)
  );

  error_accumulator u_error_accumulator (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .clear            (forward_token),
    .odd_cycle        (odd_cycle),
    .matched_i        (matched_i),
    .matched_q        (matched_q),
    .symbol_i         (symbol_i),
    .symbol_q         (symbol_q),
    .term_i           (term_i),
    .term_q           (term_q),
    .previous_term_i  (previous_term_i),
    .previous_term_q  (previous_term_q),
    .timing_enable    (timing_enable),
    .amplitude_enable (symbol_keep),
    .frequency_enable (frequency_enable),
    .amplitude_sum_i  (amplitude_sum_i),
    .amplitude_sum_q  (amplitude_sum_q),
    .timing_sum       (timing_sum),
    .frequency_sum    (frequency_sum)
  );

  // ==========================================================================
  // Soft-symbol lane, delayed by two cycles for each stage to the west
  // ==========================================================================
  if (INDEX == 0) begin : gen_lane_direct
    assign lane_valid_delayed = lane_strobe;
    assign lane_data_delayed  = soft_symbol;
  end else begin : gen_lane_delay
    logic        lane_valid_register [0:LANE_DELAY-1];
    logic [15:0] lane_data_register [0:INDEX-1];

    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int stage = 0; stage < LANE_DELAY; stage++) begin
          lane_valid_register[stage] <= 1'b0;
        end
      end else begin
        lane_valid_register[0] <= lane_strobe;
        for (int stage = 1; stage < LANE_DELAY; stage++) begin
          lane_valid_register[stage] <= lane_valid_register[stage-1];
        end
      end
    end

    // The symbol changes only in even cycles, so its data moves every second cycle
    always_ff @(posedge datapath_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int stage = 0; stage < INDEX; stage++) begin
          lane_data_register[stage] <= '0;
        end
      end else if (!odd_cycle) begin
        lane_data_register[0] <= soft_symbol;
        for (int stage = 1; stage < INDEX; stage++) begin
          lane_data_register[stage] <= lane_data_register[stage-1];
        end
      end
    end

    assign lane_valid_delayed = lane_valid_register[LANE_DELAY-1];
    assign lane_data_delayed  = lane_data_register[INDEX-1];
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_address <= '0;
    end else if (forward_token) begin
      lane_address <= '0;
    end else if (lane_valid_delayed) begin
      lane_address <= lane_address + 9'd1;
    end
  end

  assign lane_valid = lane_valid_delayed && active;
  assign lane_data  = lane_data_delayed;

  // ==========================================================================
  // Pass done and accumulator read, on the ungated clock
  // ==========================================================================
  assign pass_done = done || !active;

  always_comb begin
    case (read_word_register)
      3'd0:    read_word_data = amplitude_sum_i[31:0];
      3'd1:    read_word_data = 32'(amplitude_sum_i >>> 32);
      3'd2:    read_word_data = amplitude_sum_q[31:0];
      3'd3:    read_word_data = 32'(amplitude_sum_q >>> 32);
      3'd4:    read_word_data = timing_sum[31:0];
      3'd5:    read_word_data = 32'(timing_sum >>> 32);
      3'd6:    read_word_data = frequency_sum[31:0];
      default: read_word_data = 32'(frequency_sum >>> 32);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_selected      <= 1'b0;
      read_word_register <= '0;
      read_data          <= '0;
    end else begin
      read_selected      <= read_valid && read_engine == 3'(INDEX) && active;
      read_word_register <= read_word;
      read_data          <= read_selected ? read_word_data : 32'd0;
    end
  end

  // ==========================================================================
  // Alignment checks
  // ==========================================================================
  always @(posedge clk) begin
    if (rst_n && active && pass_cycle >= 11'(FORWARD_FIRST) && pass_cycle < 11'(FORWARD_FIRST + SLOT_SAMPLES)) begin
      forward_alignment : assert (forward_valid && forward_index == 10'(pass_cycle - 11'(FORWARD_FIRST)))
        else $error("engine %0d: sample %0d on the forward bus where g[%0d] is", INDEX, forward_index, pass_cycle - 11'(FORWARD_FIRST));
    end
    if (rst_n && active && residual_window) begin
      residual_alignment : assert (return_valid && return_index == 10'(pass_cycle - 11'(RESIDUAL_FIRST)))
        else $error("engine %0d: residual %0d on the return bus where g[%0d] is", INDEX, return_index, pass_cycle - 11'(RESIDUAL_FIRST));
    end
  end

endmodule
