// ----------------------------------------------------------------------------
// residual_output.sv : residual buffers and residual stream
// ----------------------------------------------------------------------------

module residual_output
  import conger_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        final_pass_start,
  input  logic        return_valid,
  input  logic [9:0]  return_index,
  input  logic [31:0] return_residual,
  output logic [1:0]  buffer_enable,
  output logic [1:0]  buffer_write,
  output logic [8:0]  buffer_address_0,
  output logic [8:0]  buffer_address_1,
  output logic [63:0] buffer_write_data,
  input  logic [63:0] buffer_read_data_0,
  input  logic [63:0] buffer_read_data_1,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [31:0] res_tdata,
  output logic        res_tlast,
  output logic        residual_drop,
  output logic        residual_pending
);

  localparam int PREFETCH_DEPTH = 3;

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_WRITING,
    BUFFER_FULL
  } buffer_state_t;

  buffer_state_t state [2];
  logic          write_active;
  logic          write_buffer;
  logic          write_done;
  logic          drain_active;
  logic          drain_buffer;
  logic          drain_done;

  // ==========================================================================
  // Return bus capture
  // ==========================================================================

  // Placed in the channel between the residual buffers
  logic        return_valid_delayed;
  logic [9:0]  return_index_delayed;
  logic [31:0] return_residual_delayed;
  logic [31:0] even_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_delayed    <= 1'b0;
      return_index_delayed    <= '0;
      return_residual_delayed <= '0;
    end else begin
      return_valid_delayed    <= return_valid & write_active;
      return_index_delayed    <= return_index;
      return_residual_delayed <= return_residual;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sample <= '0;
    end else if (return_valid_delayed && !return_index_delayed[0]) begin
      even_sample <= return_residual_delayed;
    end
  end

  // ==========================================================================
  // Buffer allocation
  // ==========================================================================

  logic allocate;
  logic allocate_buffer;

  assign allocate        = final_pass_start & ((state[0] == BUFFER_FREE) | (state[1] == BUFFER_FREE));
  assign allocate_buffer = (state[0] == BUFFER_FREE) ? 1'b0 : 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active  <= 1'b0;
      write_buffer  <= 1'b0;
      residual_drop <= 1'b0;
    end else begin
      residual_drop <= final_pass_start & ~allocate;
      if (allocate) begin
        write_active <= 1'b1;
        write_buffer <= allocate_buffer;
      end else if (write_done) begin
        write_active <= 1'b0;
      end
    end
  end

  // Free, written by a final pass, full until its last beat is sent
  for (genvar b = 0; b < 2; b++) begin : gen_state

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[b] <= BUFFER_FREE;
      end else begin
        case (state[b])
          BUFFER_FREE: begin
            if (allocate && allocate_buffer == 1'(b)) begin
              state[b] <= BUFFER_WRITING;
            end
          end
          BUFFER_WRITING: begin
            if (write_done && write_buffer == 1'(b)) begin
              state[b] <= BUFFER_FULL;
            end
          end
          default: begin
            if (drain_done && drain_buffer == 1'(b)) begin
              state[b] <= BUFFER_FREE;
            end
          end
        endcase
      end
    end

  end

  assign residual_pending = (state[0] != BUFFER_FREE) | (state[1] != BUFFER_FREE);

  // ==========================================================================
  // Buffer writes
  // ==========================================================================

  logic       word_write;
  logic [8:0] word_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write        <= 1'b0;
      word_address      <= '0;
      buffer_write_data <= '0;
      write_done        <= 1'b0;
    end else begin
      word_write        <= return_valid_delayed & return_index_delayed[0];
      word_address      <= return_index_delayed[9:1];
      buffer_write_data <= {return_residual_delayed, even_sample};
      write_done        <= return_valid_delayed & (return_index_delayed == 10'd1023);
    end
  end

  // ==========================================================================
  // Drain order
  // ==========================================================================

  // Buffers fill one at a time and a drain starts as soon as one is full, so
  // at most one full buffer waits and the written order needs no record.
  logic drain_start;
  logic drain_start_buffer;

  assign drain_start        = ~drain_active & ((state[0] == BUFFER_FULL) | (state[1] == BUFFER_FULL));
  assign drain_start_buffer = (state[0] == BUFFER_FULL) ? 1'b0 : 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_buffer <= 1'b0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
      drain_buffer <= drain_start_buffer;
    end else if (drain_done) begin
      drain_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Drain reads
  // ==========================================================================

  // A read is issued only when the queue has room for it and for every read
  // still in flight.
  logic [63:0]                     queue      [PREFETCH_DEPTH];
  logic [1:0]                      queue_head;
  logic [1:0]                      queue_tail;
  logic [1:0]                      queue_count;
  logic [1:0]                      flight_count;
  logic [1:0]                      read_pending;
  logic                            read_issue;
  logic [9:0]                      read_words;
  logic [8:0]                      read_address;
  logic                            queue_push;
  logic                            queue_pop;
  logic [63:0]                     read_word;
  logic [63:0]                     queue_word;

  assign read_issue = drain_active & ~read_words[9] & (3'(queue_count) + 3'(flight_count) < 3'(PREFETCH_DEPTH));
  assign queue_push = read_pending[1];
  assign read_word  = drain_buffer ? buffer_read_data_1 : buffer_read_data_0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_words   <= '0;
      read_pending <= '0;
      flight_count <= '0;
    end else begin
      if (drain_start) begin
        read_words <= '0;
      end else if (read_issue) begin
        read_words <= read_words + 10'd1;
      end
      read_pending <= {read_pending[0], read_issue};
      flight_count <= flight_count + 2'(read_issue) - 2'(queue_push);
    end
  end

  assign read_address = read_words[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= (queue_tail == 2'(PREFETCH_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 2'(PREFETCH_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : gen_queue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue[i] <= '0;
      end else if (queue_push && queue_tail == 2'(i)) begin
        queue[i] <= read_word;
      end
    end
  end

  always_comb begin
    queue_word = '0;
    for (int i = 0; i < PREFETCH_DEPTH; i++) begin
      if (queue_head == 2'(i)) begin
        queue_word = queue[i];
      end
    end
  end

  // ==========================================================================
  // Buffer ports
  // ==========================================================================

  // Write or drain, never both
  assign buffer_enable[0]  = (word_write & ~write_buffer) | (read_issue & ~drain_buffer);
  assign buffer_enable[1]  = (word_write & write_buffer) | (read_issue & drain_buffer);
  assign buffer_write[0]   = word_write & ~write_buffer;
  assign buffer_write[1]   = word_write & write_buffer;
  assign buffer_address_0  = (word_write & ~write_buffer) ? word_address : read_address;
  assign buffer_address_1  = (word_write & write_buffer) ? word_address : read_address;

  // ==========================================================================
  // Stream
  // ==========================================================================

  logic       sample_high;
  logic [9:0] sample_count;
  logic       stream_load;

  assign stream_load = (~res_tvalid | res_tready) & (queue_count != '0);
  assign queue_pop   = stream_load & sample_high;
  assign drain_done  = res_tvalid & res_tready & res_tlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tvalid   <= 1'b0;
      res_tdata    <= '0;
      res_tlast    <= 1'b0;
      sample_high  <= 1'b0;
      sample_count <= '0;
    end else begin
      if (stream_load) begin
        res_tvalid   <= 1'b1;
        res_tdata    <= sample_high ? queue_word[63:32] : queue_word[31:0];
        res_tlast    <= (sample_count == 10'd1023);
        sample_high  <= ~sample_high;
        sample_count <= sample_count + 10'd1;
      end else if (res_tready) begin
        res_tvalid <= 1'b0;
      end
    end
  end

endmodule
