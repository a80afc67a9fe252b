// ----------------------------------------------------------------------------
// iteration_controller.sv : slot and pass schedule, parameter updates
// ----------------------------------------------------------------------------

module iteration_controller
  import conger_pkg::*;
#(
  parameter int ENGINE_COUNT = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [4:0]                 timing_shift,
  input  logic [4:0]                 frequency_shift,
  input  logic [15:0]                amplitude_gain,
  // capture
  input  logic                       capture_write,
  input  logic                       capture_select,
  input  logic [8:0]                 capture_address,
  input  logic [63:0]                capture_write_data,
  input  logic                       slot_complete,
  input  logic                       slot_buffer,
  output logic [1:0]                 buffer_free,
  // sample buffers
  output logic [1:0]                 sample_enable,
  output logic [1:0]                 sample_write,
  output logic [8:0]                 sample_address_0,
  output logic [8:0]                 sample_address_1,
  output logic [63:0]                sample_write_data,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 63:48 of a sample word are always zero.
  input  logic [63:0]                sample_read_data_0,
  input  logic [63:0]                sample_read_data_1,
  // verilator lint_on UNUSEDSIGNAL
  // acquisition and parameter table
  input  logic                       seeds_valid,
  output logic                       table_seed_write,
  output logic                       table_update_write,
  output logic [2:0]                 table_update_engine,
  output logic [PARAMETER_WIDTH-1:0] table_update_parameters,
  output logic [2:0]                 table_read_engine,
  input  logic [PARAMETER_WIDTH-1:0] table_read_parameters,
  input  logic [ENGINE_COUNT-1:0]    active_mask,
  output logic                       table_publish,
  // engines
  output logic                       load_valid,
  output logic [2:0]                 load_engine,
  output logic [PARAMETER_WIDTH-1:0] load_parameters,
  output logic [1:0]                 pass_index,
  output logic                       forward_valid,
  output logic                       forward_token,
  output logic [9:0]                 forward_index,
  output logic [37:0]                forward_sum,
  input  logic                       return_valid,
  input  logic [9:0]                 return_index,
  output logic                       read_valid,
  output logic [2:0]                 read_engine,
  output logic [2:0]                 read_word,
  input  logic [31:0]                read_data,
  input  logic [ENGINE_COUNT-1:0]    pass_done,
  // final pass and status
  output logic                       final_pass,
  output logic                       final_pass_start,
  output logic                       status_busy,
  output logic [2:0]                 status_pass,
  output logic                       event_slot_done
);

  // First sample buffer read of a pass, counted from the cycle that sends
  // the token. The read latency of two and the forward register place
  // sample 0 on the forward bus TOKEN_LEAD cycles after the token.
  localparam int FIRST_READ = TOKEN_LEAD - 2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_PASS,
    STATE_UPDATE,
    STATE_FINISH
  } state_t;

  state_t     state;
  logic       slot_begin;
  logic       pass_end;
  logic       update_end;
  logic       final_read;
  logic [9:0] sample_read_count;

  // ==========================================================================
  // Slot queue
  // ==========================================================================

  // A complete slot holds its buffer until the final pass has read the
  // buffer's last word. Only one slot can wait: the one after it needs that
  // buffer back and then 1,024 samples, while the final pass ends within its
  // pass latency of that last read.
  logic [1:0] buffer_held;
  logic       pending_valid;
  logic       pending_buffer;
  logic       seeds_ready;
  logic       slot_sample_buffer;

  assign slot_begin = (state == STATE_IDLE) & pending_valid & seeds_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_held        <= '0;
      pending_valid      <= 1'b0;
      pending_buffer     <= 1'b0;
      seeds_ready        <= 1'b0;
      slot_sample_buffer <= 1'b0;
    end else begin
      if (slot_complete) begin
        buffer_held[slot_buffer] <= 1'b1;
        pending_valid            <= 1'b1;
        pending_buffer           <= slot_buffer;
      end else if (slot_begin) begin
        pending_valid <= 1'b0;
      end
      if (final_read) begin
        buffer_held[slot_sample_buffer] <= 1'b0;
      end
      if (seeds_valid) begin
        seeds_ready <= 1'b1;
      end else if (slot_begin) begin
        seeds_ready <= 1'b0;
      end
      if (slot_begin) begin
        slot_sample_buffer <= pending_buffer;
      end
    end
  end

  assign buffer_free = ~buffer_held;

  // ==========================================================================
  // Settings of the slot
  // ==========================================================================

  logic [4:0]  slot_timing_shift;
  logic [4:0]  slot_frequency_shift;
  logic [15:0] slot_amplitude_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_timing_shift    <= TIMING_SHIFT_RESET;
      slot_frequency_shift <= FREQUENCY_SHIFT_RESET;
      slot_amplitude_gain  <= AMPLITUDE_GAIN_RESET;
    end else if (slot_begin) begin
      slot_timing_shift    <= timing_shift;
      slot_frequency_shift <= frequency_shift;
      slot_amplitude_gain  <= amplitude_gain;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [2:0]  load_count;
  logic        load_last;
  logic [10:0] pass_cycle;
  logic        final_index;

  assign load_last   = (load_count == 3'(ENGINE_COUNT - 1));
  assign final_index = (pass_index == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      load_count <= '0;
      pass_index <= '0;
      pass_cycle <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (slot_begin) begin
            state      <= STATE_LOAD;
            load_count <= '0;
            pass_index <= 2'd0;
          end
        end
        STATE_LOAD: begin
          load_count <= load_count + 3'd1;
          if (load_last) begin
            state      <= STATE_PASS;
            pass_cycle <= '0;
          end
        end
        STATE_PASS: begin
          if (!sample_read_count[9]) begin
            pass_cycle <= pass_cycle + 11'd1;
          end
          if (pass_end) begin
            state <= final_index ? STATE_FINISH : STATE_UPDATE;
          end
        end
        STATE_UPDATE: begin
          if (update_end) begin
            state      <= STATE_PASS;
            pass_index <= pass_index + 2'd1;
            pass_cycle <= '0;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign table_seed_write = slot_begin;
  assign table_publish    = (state == STATE_FINISH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_pass       <= 1'b0;
      final_pass_start <= 1'b0;
      event_slot_done  <= 1'b0;
      status_busy      <= 1'b0;
      status_pass      <= '0;
    end else begin
      final_pass       <= (state == STATE_PASS) & final_index;
      final_pass_start <= (state == STATE_PASS) & final_index & (pass_cycle == '0);
      event_slot_done  <= (state == STATE_FINISH);
      status_busy      <= (state != STATE_IDLE);
      status_pass      <= (state != STATE_IDLE) ? 3'(pass_index) + 3'd1 : 3'd0;
    end
  end

  // ==========================================================================
  // Sample reads
  // ==========================================================================

  // One word every other cycle, from registers straight to the buffer ports
  logic       read_request;
  logic       read_phase;
  logic       sample_read;
  logic [8:0] sample_read_address;
  logic       sample_read_delayed;
  logic       sample_word_ready;

  assign read_phase   = (pass_cycle[0] != 1'(FIRST_READ % 2));
  assign read_request = (state == STATE_PASS) & (pass_cycle >= 11'(FIRST_READ - 1)) & read_phase & ~sample_read_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_read         <= 1'b0;
      sample_read_address <= '0;
      sample_read_count   <= '0;
      sample_read_delayed <= 1'b0;
      sample_word_ready   <= 1'b0;
    end else begin
      sample_read         <= read_request;
      sample_read_delayed <= sample_read;
      sample_word_ready   <= sample_read_delayed;
      if (read_request) begin
        sample_read_address <= sample_read_count[8:0];
      end
      if (state != STATE_PASS) begin
        sample_read_count <= '0;
      end else if (read_request) begin
        sample_read_count <= sample_read_count + 10'd1;
      end
    end
  end

  assign final_read = sample_read & final_index & (sample_read_address == 9'd511);

  for (genvar b = 0; b < 2; b++) begin : gen_sample_port
    logic capture_here;
    logic read_here;

    assign capture_here     = capture_write & (capture_select == 1'(b));
    assign read_here        = sample_read & (slot_sample_buffer == 1'(b));
    assign sample_enable[b] = capture_here | read_here;
    assign sample_write[b]  = capture_here;
  end

  assign sample_address_0  = (capture_write & ~capture_select) ? capture_address : sample_read_address;
  assign sample_address_1  = (capture_write & capture_select) ? capture_address : sample_read_address;
  assign sample_write_data = capture_write_data;

  // ==========================================================================
  // Forward bus
  // ==========================================================================

  // Placed beside the sample buffers. The odd sample waits in the hold.
  logic [47:0] sample_word;
  logic [23:0] sample_hold;
  logic        sample_second;
  logic [23:0] sample_next;
  logic [9:0]  sample_count;
  logic        samples_done;

  assign sample_word = slot_sample_buffer ? sample_read_data_1[47:0] : sample_read_data_0[47:0];
  assign sample_next = sample_word_ready ? sample_word[23:0] : sample_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      forward_token <= 1'b0;
      forward_index <= '0;
      forward_sum   <= '0;
      sample_hold   <= '0;
      sample_second <= 1'b0;
      sample_count  <= '0;
      samples_done  <= 1'b0;
    end else begin
      forward_token <= (state == STATE_PASS) & (pass_cycle == '0);
      forward_valid <= sample_word_ready | sample_second;
      sample_second <= sample_word_ready;
      if (sample_word_ready) begin
        sample_hold <= sample_word[47:24];
      end
      if (sample_word_ready || sample_second) begin
        forward_index <= sample_count;
        forward_sum   <= {{7{sample_next[23]}}, sample_next[23:12], {7{sample_next[11]}}, sample_next[11:0]};
      end
      if (state != STATE_PASS || pass_cycle == '0) begin
        sample_count <= '0;
      end else if (sample_word_ready || sample_second) begin
        sample_count <= sample_count + 10'd1;
      end
      if (state != STATE_PASS || pass_cycle == '0) begin
        samples_done <= 1'b0;
      end else if ((sample_word_ready || sample_second) && sample_count == 10'd1023) begin
        samples_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // End of pass
  // ==========================================================================

  // Inactive engines are gated off, so only active ones report the end.
  logic                    return_last;
  logic                    return_seen;
  logic [ENGINE_COUNT-1:0] pass_done_delayed;
  logic                    engines_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_last       <= 1'b0;
      return_seen       <= 1'b0;
      pass_done_delayed <= '0;
    end else begin
      return_last       <= return_valid & (return_index == 10'd1023);
      pass_done_delayed <= pass_done;
      if (state != STATE_PASS || pass_cycle == '0) begin
        return_seen <= 1'b0;
      end else if (return_last) begin
        return_seen <= 1'b1;
      end
    end
  end

  assign engines_done = &(pass_done_delayed | ~active_mask);
  assign pass_end     = (state == STATE_PASS) & samples_done & return_seen & engines_done;

  // ==========================================================================
  // Accumulator reads
  // ==========================================================================

  // Each active engine gets eight reads on consecutive cycles, which is the
  // spacing the update datapath shares its units by. Inactive engines are
  // skipped and keep their cleared parameters.
  logic [2:0]  sequence_engine;
  logic [2:0]  sequence_word;
  logic        sequence_done;
  logic        sequence_active;
  logic [2:0]  tag_valid;
  logic [2:0]  tag_engine [3];
  logic [2:0]  tag_word   [3];
  logic [31:0] read_data_delayed;
  logic        update_busy;

  assign sequence_done = (sequence_engine == 3'(ENGINE_COUNT));

  always_comb begin
    sequence_active = 1'b0;
    for (int k = 0; k < ENGINE_COUNT; k++) begin
      if (sequence_engine == 3'(k)) begin
        sequence_active = active_mask[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_engine <= '0;
      sequence_word   <= '0;
      read_valid      <= 1'b0;
      read_engine     <= '0;
      read_word       <= '0;
    end else begin
      read_valid <= 1'b0;
      if (state != STATE_UPDATE) begin
        sequence_engine <= '0;
        sequence_word   <= '0;
      end else if (!sequence_done) begin
        if (sequence_active) begin
          read_valid    <= 1'b1;
          read_engine   <= sequence_engine;
          read_word     <= sequence_word;
          sequence_word <= sequence_word + 3'd1;
          if (sequence_word == 3'd7) begin
            sequence_engine <= sequence_engine + 3'd1;
          end
        end else begin
          sequence_engine <= sequence_engine + 3'd1;
        end
      end
    end
  end

  // Read data registered again after the long return path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid         <= '0;
      read_data_delayed <= '0;
      for (int i = 0; i < 3; i++) begin
        tag_engine[i] <= '0;
        tag_word[i]   <= '0;
      end
    end else begin
      tag_valid         <= {tag_valid[1:0], read_valid};
      read_data_delayed <= read_data;
      tag_engine[0]     <= read_engine;
      tag_word[0]       <= read_word;
      for (int i = 1; i < 3; i++) begin
        tag_engine[i] <= tag_engine[i-1];
        tag_word[i]   <= tag_word[i-1];
      end
    end
  end

  // ==========================================================================
  // Parameter update
  // ==========================================================================

  logic                       result_valid;
  logic [2:0]                 result_engine;
  logic [PARAMETER_WIDTH-1:0] result_parameters;

  parameter_update u_parameter_update (
    .clk                (clk),
    .rst_n              (rst_n),
    .timing_shift       (slot_timing_shift),
    .frequency_shift    (slot_frequency_shift),
    .amplitude_gain     (slot_amplitude_gain),
    .word_valid         (tag_valid[2]),
    .word_index         (tag_word[2]),
    .word_engine        (tag_engine[2]),
    .word_data          (read_data_delayed),
    .current_parameters (table_read_parameters),
    .result_valid       (result_valid),
    .result_engine      (result_engine),
    .result_parameters  (result_parameters),
    .busy               (update_busy)
  );

  assign update_end = (state == STATE_UPDATE) & sequence_done & ~read_valid & ~(|tag_valid) & ~update_busy;

  assign table_read_engine       = (state == STATE_LOAD) ? load_count : tag_engine[2];
  assign table_update_write      = result_valid;
  assign table_update_engine     = result_engine;
  assign table_update_parameters = result_parameters;

  // ==========================================================================
  // Engine loads
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid      <= 1'b0;
      load_engine     <= '0;
      load_parameters <= '0;
    end else if (state == STATE_LOAD) begin
      load_valid      <= 1'b1;
      load_engine     <= load_count;
      load_parameters <= table_read_parameters;
    end else if (result_valid) begin
      load_valid      <= 1'b1;
      load_engine     <= result_engine;
      load_parameters <= result_parameters;
    end else begin
      load_valid <= 1'b0;
    end
  end

endmodule
