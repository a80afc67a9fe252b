// ----------------------------------------------------------------------------
// output_formatter.sv : lane deskew and soft-symbol stream to the FEC
// ----------------------------------------------------------------------------

module output_formatter
  import conger_pkg::*;
#(
  parameter int ENGINE_COUNT = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [ENGINE_COUNT*LANE_WIDTH-1:0] lanes,
  input  logic [ENGINE_COUNT-1:0]            active_mask,
  input  logic                               final_pass,
  output logic                               sym_tvalid,
  input  logic                               sym_tready,
  output logic [16*ENGINE_COUNT-1:0]         sym_tdata,
  output logic [ENGINE_COUNT-1:0]            sym_tuser,
  output logic                               sym_tlast,
  output logic                               symbol_drop,
  output logic                               symbols_pending
);

  localparam int BEAT_WIDTH   = 16 * ENGINE_COUNT + ENGINE_COUNT + 1;
  localparam int BODY_DEPTH   = FIFO_DEPTH - 1;
  localparam int DESKEW_BITS  = $clog2(DESKEW_DEPTH);
  localparam int BODY_BITS    = $clog2(BODY_DEPTH);
  localparam int COUNT_BITS   = $clog2(FIFO_DEPTH + 1);

  // ==========================================================================
  // Slot control
  // ==========================================================================

  logic                    final_pass_input;
  logic [ENGINE_COUNT-1:0] active_input;
  logic                    final_pass_delayed;
  logic                    slot_start;
  logic                    slot_open;
  logic [ENGINE_COUNT-1:0] slot_mask;
  logic [8:0]              beat_index;
  logic                    beat_form;
  logic                    beat_last;

  assign slot_start = final_pass_input & ~final_pass_delayed;
  assign beat_last  = (beat_index == 9'd511);

  // Both inputs come from the west end and are registered on arrival. The
  // mask is taken when the final pass starts, so a following slot's seed load
  // cannot change the lanes that the last beats wait for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_pass_input <= 1'b0;
      active_input     <= '0;
    end else begin
      final_pass_input <= final_pass;
      active_input     <= active_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_pass_delayed <= 1'b0;
      slot_open          <= 1'b0;
      slot_mask          <= '0;
      beat_index         <= '0;
    end else begin
      final_pass_delayed <= final_pass_input;
      if (slot_start) begin
        slot_open  <= (active_input != '0);
        slot_mask  <= active_input;
        beat_index <= '0;
      end else if (beat_form) begin
        slot_open  <= ~beat_last;
        beat_index <= beat_index + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Lane deskew
  // ==========================================================================

  logic [15:0]             lane_head [ENGINE_COUNT];
  logic [ENGINE_COUNT-1:0] lane_ready;

  for (genvar k = 0; k < ENGINE_COUNT; k++) begin : gen_lane

    logic                   lane_valid;
    logic [15:0]            lane_data;
    logic [15:0]            entries [DESKEW_DEPTH];
    logic [DESKEW_BITS-1:0] write_pointer;
    logic [DESKEW_BITS-1:0] read_pointer;
    logic [DESKEW_BITS:0]   count;
    logic                   push;
    logic                   pop;

    // Address implied by the order of arrival
    assign lane_valid = lanes[k*LANE_WIDTH + 25];
    assign lane_data  = lanes[k*LANE_WIDTH +: 16];
    assign push       = lane_valid & slot_mask[k] & (count != (DESKEW_BITS+1)'(DESKEW_DEPTH));
    assign pop        = beat_form & slot_mask[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else if (slot_start) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count <= count + (DESKEW_BITS+1)'(push) - (DESKEW_BITS+1)'(pop);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < DESKEW_DEPTH; i++) begin
          entries[i] <= '0;
        end
      end else if (push) begin
        entries[write_pointer] <= lane_data;
      end
    end

    assign lane_head[k]  = slot_mask[k] ? entries[read_pointer] : 16'd0;
    assign lane_ready[k] = ~slot_mask[k] | (count != '0);

  end

  // ==========================================================================
  // Beat formation and write rule
  // ==========================================================================

  // Occupancy counts the output register and the body, before this cycle's
  // write and after this cycle's read. Beat 511 waits while the FIFO is full
  // by the registered count, which keeps the port's ready out of the lane
  // pops.
  logic [COUNT_BITS-1:0]      occupancy;
  logic                       occupancy_low;
  logic                       occupancy_free;
  logic [COUNT_BITS-1:0]      occupancy_next;
  logic                       beat_read;
  logic                       space_normal;
  logic                       beat_write;
  logic                       beat_drop;
  logic [BEAT_WIDTH-1:0]      beat;
  logic [16*ENGINE_COUNT-1:0] beat_data;

  assign beat_read    = sym_tvalid & sym_tready;
  assign space_normal = occupancy_low | (beat_read & occupancy_free);
  assign beat_form    = slot_open & (&lane_ready) & (~beat_last | occupancy_free);
  assign beat_write   = beat_form & (beat_last | space_normal);
  assign beat_drop    = beat_form & ~beat_last & ~space_normal;

  always_comb begin
    for (int k = 0; k < ENGINE_COUNT; k++) begin
      beat_data[16*k +: 16] = lane_head[k];
    end
  end

  assign beat = {beat_last, slot_mask, beat_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_drop <= 1'b0;
    end else begin
      symbol_drop <= beat_drop;
    end
  end

  // ==========================================================================
  // Beat FIFO
  // ==========================================================================

  // Output register and body of FIFO_DEPTH - 1 entries
  logic [BEAT_WIDTH-1:0] body [BODY_DEPTH];
  logic [BODY_BITS-1:0]  body_head;
  logic [BODY_BITS-1:0]  body_tail;
  logic [BODY_BITS:0]    body_count;
  logic                  output_free;
  logic                  body_filled;
  logic                  body_pop;
  logic                  body_push;
  logic                  output_bypass;
  logic                  output_load;
  logic [BEAT_WIDTH-1:0] body_beat;
  logic [BEAT_WIDTH-1:0] output_beat;

  // The next beat is chosen without the port's ready, which only enables
  // the output register.
  assign output_free   = ~sym_tvalid | sym_tready;
  assign body_filled   = (body_count != '0);
  assign body_pop      = output_free & body_filled;
  assign output_bypass = output_free & ~body_filled & beat_write;
  assign body_push     = beat_write & ~output_bypass;
  assign output_load   = output_free & (body_filled | beat_write);
  assign output_beat   = body_filled ? body_beat : beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_tvalid <= 1'b0;
    end else if (output_free) begin
      sym_tvalid <= body_filled | beat_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_tdata <= '0;
      sym_tuser <= '0;
      sym_tlast <= 1'b0;
    end else if (output_load) begin
      {sym_tlast, sym_tuser, sym_tdata} <= output_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_head  <= '0;
      body_tail  <= '0;
      body_count <= '0;
    end else begin
      if (body_pop) begin
        body_head <= (body_head == BODY_BITS'(BODY_DEPTH - 1)) ? '0 : body_head + 1'b1;
      end
      if (body_push) begin
        body_tail <= (body_tail == BODY_BITS'(BODY_DEPTH - 1)) ? '0 : body_tail + 1'b1;
      end
      body_count <= body_count + (BODY_BITS+1)'(body_push) - (BODY_BITS+1)'(body_pop);
    end
  end

  for (genvar i = 0; i < BODY_DEPTH; i++) begin : gen_body
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        body[i] <= '0;
      end else if (body_push && body_tail == BODY_BITS'(i)) begin
        body[i] <= beat;
      end
    end
  end

  always_comb begin
    body_beat = '0;
    for (int i = 0; i < BODY_DEPTH; i++) begin
      if (body_head == BODY_BITS'(i)) begin
        body_beat = body[i];
      end
    end
  end

  assign occupancy_next = occupancy + COUNT_BITS'(beat_write) - COUNT_BITS'(beat_read);

  // The pending flag leaves from a register of its own, as it crosses to the
  // register file at the west end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy       <= '0;
      occupancy_low   <= 1'b1;
      occupancy_free  <= 1'b1;
      symbols_pending <= 1'b0;
    end else begin
      occupancy       <= occupancy_next;
      occupancy_low   <= (occupancy_next <= COUNT_BITS'(FIFO_DEPTH - 2));
      occupancy_free  <= (occupancy_next <= COUNT_BITS'(FIFO_DEPTH - 1));
      symbols_pending <= (occupancy_next != '0);
    end
  end

endmodule
