// ----------------------------------------------------------------------------
// capture.sv : slot framing and sample buffer writes
// ----------------------------------------------------------------------------

module capture
  import conger_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_tvalid,
  output logic        smp_tready,
  input  logic [23:0] smp_tdata,
  input  logic        smp_tlast,

  input  logic        control_enable,
  input  logic [1:0]  buffer_free,

  output logic        buffer_write,
  output logic        buffer_select,
  output logic [8:0]  buffer_address,
  output logic [63:0] buffer_write_data,

  output logic        sample_valid,
  output logic [9:0]  sample_position,
  output logic [23:0] sample_data,

  output logic        slot_start,
  output logic        slot_complete,
  output logic        slot_buffer,
  output logic        slot_discard,
  output logic        frame_error
);

  localparam logic [9:0] LAST_POSITION = 10'(SLOT_SAMPLES - 1);

  // --------------------------------------------------------------------------
  // Framing state
  // --------------------------------------------------------------------------

  logic [9:0]  position;
  logic        recovering;
  logic        capturing;
  logic        fill_buffer;
  logic [1:0]  handed;
  logic [23:0] even_sample;

  logic        transfer;
  logic        framed;
  logic        first;
  logic        last;
  logic        captured;
  logic        framing_error;
  logic        keep;
  logic        complete;
  logic        chosen_buffer;
  logic        boundary_next;
  logic [1:0]  handed_next;

  assign transfer      = smp_tvalid & smp_tready;
  assign framed        = transfer & ~recovering;
  assign first         = position == 10'd0;
  assign last          = position == LAST_POSITION;
  assign captured      = first ? control_enable : capturing;
  assign framing_error = smp_tlast ^ last;
  assign keep          = captured & ~framing_error;
  assign complete      = framed & captured & smp_tlast & last;
  assign chosen_buffer = ~(buffer_free[0] & ~handed[0]);

  // The next sample opens a slot after any smp_tlast, also one that ends a recovery
  assign boundary_next = transfer ? smp_tlast : first & ~recovering;

  // A completed buffer stays taken until the controller has cleared its free bit
  always_comb begin
    handed_next = handed & buffer_free;
    if (complete) begin
      handed_next[fill_buffer] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position    <= '0;
      recovering  <= 1'b0;
      capturing   <= 1'b0;
      fill_buffer <= 1'b0;
      handed      <= '0;
      even_sample <= '0;
      smp_tready  <= 1'b0;
    end else begin
      handed     <= handed_next;
      smp_tready <= ~boundary_next | (|(buffer_free & ~handed_next));

      if (transfer & ~position[0]) begin
        even_sample <= smp_tdata;
      end

      if (transfer) begin
        recovering <= ~smp_tlast & (recovering | last);
        if (smp_tlast | recovering | last) begin
          position <= '0;
        end else begin
          position <= position + 10'd1;
        end
      end

      if (framed & first) begin
        capturing <= control_enable;
        if (control_enable) begin
          fill_buffer <= chosen_buffer;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer writes and sample stream
  // --------------------------------------------------------------------------

  // The fill buffer changes only with position 0, after the last write of a slot.
  // A framing error is counted in a disabled slot too, which is dropped anyway.
  assign buffer_select     = fill_buffer;
  assign buffer_address    = sample_position[9:1];
  assign buffer_write_data = {16'd0, sample_data, even_sample};
  assign slot_buffer       = fill_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write      <= 1'b0;
      sample_valid      <= 1'b0;
      sample_position   <= '0;
      sample_data       <= '0;
      slot_start        <= 1'b0;
      slot_complete     <= 1'b0;
      slot_discard      <= 1'b0;
      frame_error       <= 1'b0;
    end else begin
      buffer_write      <= framed & keep & position[0];
      sample_valid      <= framed & keep;
      sample_position   <= position;
      sample_data       <= smp_tdata;
      slot_start        <= framed & first & keep;
      slot_complete     <= complete;
      slot_discard      <= framed & captured & framing_error;
      frame_error       <= framed & framing_error;
    end
  end

endmodule
