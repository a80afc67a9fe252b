// ----------------------------------------------------------------------------
// engine_sequencer.sv : pass schedule of one estimator engine
// ----------------------------------------------------------------------------

module engine_sequencer
  import conger_pkg::*;
#(
  parameter int RETURN_DELAY = 8,
  parameter int LANE_DELAY   = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              token,
  input  logic              regenerate,
  input  logic              final_pass,
  input  logic [8:0]        start,
  input  logic signed [2:0] whole_delay,
  output logic [10:0]       pass_cycle,
  output logic              odd_cycle,
  output logic              memory_enable,
  output logic              memory_write,
  output logic [8:0]        memory_address,
  output logic              symbol_valid,
  output logic              regeneration_load,
  output logic              regeneration_window,
  output logic              derotation_load,
  output logic              residual_window,
  output logic              timing_enable,
  output logic              symbol_keep,
  output logic              frequency_enable,
  output logic              lane_strobe,
  output logic              done
);

  // ==========================================================================
  // Schedule, in cycles after the token reaches this engine's stage
  // ==========================================================================
  // Sample n is on the stage's forward input in cycle SAMPLE_FIRST + n and
  // its residual on the return output RETURN_DELAY cycles later.
  localparam int SAMPLE_FIRST       = TOKEN_LEAD;
  localparam int RESIDUAL_FIRST     = SAMPLE_FIRST + RETURN_DELAY;
  localparam int RESIDUAL_LAST      = RESIDUAL_FIRST + SLOT_SAMPLES - 1;

  // Regeneration: the oscillator loads theta 9 cycles ahead of g[0] on the
  // bus, and pair m reads its symbol in SAMPLE_FIRST - 9 + 2m, m = -4 to 511.
  // The product leaves the regeneration multiplier a cycle ahead of the bus,
  // for the engine's output register.
  localparam int REGENERATION_LOAD  = SAMPLE_FIRST - 9;
  localparam int REGENERATION_FIRST = SAMPLE_FIRST - 2;
  localparam int REGENERATION_LAST  = REGENERATION_FIRST + SLOT_SAMPLES - 1;
  localparam int READ_FIRST         = SAMPLE_FIRST - 17;
  localparam int READ_LAST          = READ_FIRST + 2 * (SLOT_SYMBOLS + 3);

  // Demodulation: M[2j] leaves the matched filter in SYMBOL_FIRST + 2j and
  // s[j] is written in WRITE_FIRST + 2j. The pass ends when the lane delay
  // has passed on the last symbol.
  localparam int DEROTATION_LOAD    = RESIDUAL_FIRST - 3;
  localparam int SYMBOL_FIRST       = RESIDUAL_FIRST + 13;
  localparam int WRITE_FIRST        = SYMBOL_FIRST + 7;
  localparam int WRITE_LAST         = WRITE_FIRST + 2 * (SLOT_SYMBOLS - 1);
  localparam int PASS_LAST          = WRITE_LAST + LANE_DELAY;

  // Offsets from the cycle of M[2 j0] to the first and last use of the burst
  localparam int TIMING_FIRST       = 2;
  localparam int TIMING_LAST        = TIMING_FIRST + 2 * BURST_SYMBOLS - 1;
  localparam int KEEP_FIRST         = 5;
  localparam int KEEP_LAST          = KEEP_FIRST + 2 * BURST_SYMBOLS - 1;
  localparam int FREQUENCY_FIRST    = 8;
  localparam int FREQUENCY_LAST     = FREQUENCY_FIRST + 2 * (BURST_SYMBOLS - 1) - 1;

  // Odd cycles are those an odd number of cycles after SAMPLE_FIRST
  localparam bit LEAD_ODD           = TOKEN_LEAD % 2 == 1;

  logic               running;
  logic signed [10:0] read_address;
  logic [8:0]         write_address;
  logic               read_next;
  logic               write_next;
  logic               read_in_range;
  logic               read_issued;
  logic               read_pending;
  logic [11:0]        burst_base;
  logic signed [12:0] burst_offset;
  logic signed [10:0] read_origin;

  // ==========================================================================
  // Pass counter
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycle <= '0;
      running    <= 1'b0;
      done       <= 1'b1;
    end else if (token) begin
      pass_cycle <= 11'd1;
      running    <= 1'b1;
      done       <= 1'b0;
    end else if (running) begin
      pass_cycle <= pass_cycle + 11'd1;
      if (pass_cycle == 11'(PASS_LAST)) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  assign odd_cycle = pass_cycle[0] ^ LEAD_ODD;

  // ==========================================================================
  // Symbol memory: reads in odd cycles, writes in even cycles
  // ==========================================================================
  // Pair m reads address m + floor((4 - D) / 2), from m = -4 on, so that the
  // window holds every symbol that sample 2m or 2m + 1 needs.
  assign read_origin   = 11'(4'sd4 - 4'(whole_delay)) >>> 1;
  assign read_next     = running && !odd_cycle && pass_cycle >= 11'(READ_FIRST - 1) && pass_cycle <= 11'(READ_LAST - 1);
  assign write_next    = running && odd_cycle && pass_cycle >= 11'(WRITE_FIRST - 1) && pass_cycle <= 11'(WRITE_LAST - 1);
  assign read_in_range = read_address[10:9] == 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address  <= '0;
      write_address <= '0;
    end else if (token) begin
      read_address  <= read_origin - 11'sd4;
      write_address <= '0;
    end else begin
      if (read_next) begin
        read_address <= read_address + 11'sd1;
      end
      if (write_next) begin
        write_address <= write_address + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
      memory_address <= '0;
      lane_strobe    <= 1'b0;
    end else begin
      memory_enable  <= write_next || (read_next && regenerate && read_in_range);
      memory_write   <= write_next;
      memory_address <= write_next ? write_address : read_address[8:0];
      lane_strobe    <= write_next && final_pass;
    end
  end

  // Read data reaches the wrapper output two cycles after the read
  assign read_issued = memory_enable && !memory_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      symbol_valid <= 1'b0;
    end else begin
      read_pending <= read_issued;
      symbol_valid <= read_pending;
    end
  end

  // ==========================================================================
  // Regeneration and residual windows
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regeneration_load   <= 1'b0;
      regeneration_window <= 1'b0;
      derotation_load     <= 1'b0;
      residual_window     <= 1'b0;
    end else begin
      regeneration_load   <= running && pass_cycle == 11'(REGENERATION_LOAD - 1);
      regeneration_window <= running && regenerate && pass_cycle >= 11'(REGENERATION_FIRST - 1) && pass_cycle <= 11'(REGENERATION_LAST - 1);
      derotation_load     <= running && pass_cycle == 11'(DEROTATION_LOAD - 1);
      residual_window     <= running && pass_cycle >= 11'(RESIDUAL_FIRST - 1) && pass_cycle <= 11'(RESIDUAL_LAST - 1);
    end
  end

  // ==========================================================================
  // Burst windows of the demapper and the error sums
  // ==========================================================================
  assign burst_base   = 12'(SYMBOL_FIRST) + {2'b00, start, 1'b0};
  assign burst_offset = 13'(pass_cycle) - 13'(burst_base);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_enable    <= 1'b0;
      symbol_keep      <= 1'b0;
      frequency_enable <= 1'b0;
    end else begin
      timing_enable    <= running && burst_offset >= 13'(TIMING_FIRST - 1) && burst_offset <= 13'(TIMING_LAST - 1);
      symbol_keep      <= running && burst_offset >= 13'(KEEP_FIRST - 1) && burst_offset <= 13'(KEEP_LAST - 1);
      frequency_enable <= running && burst_offset >= 13'(FREQUENCY_FIRST - 1) && burst_offset <= 13'(FREQUENCY_LAST - 1);
    end
  end

endmodule
