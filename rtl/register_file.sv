// ----------------------------------------------------------------------------
// register_file.sv : configuration, status and user registers
// ----------------------------------------------------------------------------

module register_file
  import conger_pkg::*;
#(
  parameter int ENGINE_COUNT = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        access_valid,
  input  logic                        access_write,
  // verilator lint_off UNUSEDSIGNAL
  // Byte address bits and write data beyond the widest field are not read.
  input  logic [11:0]                 access_address,
  input  logic [31:0]                 access_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                 access_read_data,
  output logic                        control_enable,
  output logic [18:0]                 threshold,
  output logic [4:0]                  timing_shift,
  output logic [4:0]                  frequency_shift,
  output logic [15:0]                 amplitude_gain,
  input  logic                        status_busy,
  input  logic [2:0]                  status_pass,
  input  logic                        status_residual_pending,
  input  logic                        status_symbols_pending,
  input  logic                        event_slot_done,
  input  logic                        event_symbol_drop,
  input  logic                        event_residual_drop,
  input  logic                        event_frame_error,
  input  logic [ENGINE_COUNT-1:0]     users_active,
  // verilator lint_off UNUSEDSIGNAL
  // Bits outside the documented fields are not read.
  input  logic [ENGINE_COUNT*128-1:0] user_registers,
  // verilator lint_on UNUSEDSIGNAL
  output logic                        irq_request
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  ID_WORD                  = 10'h000;
  localparam logic [9:0]  CONTROL_WORD             = 10'h001;
  localparam logic [9:0]  STATUS_WORD              = 10'h002;
  localparam logic [9:0]  IRQ_STATUS_WORD          = 10'h003;
  localparam logic [9:0]  IRQ_ENABLE_WORD          = 10'h004;
  localparam logic [9:0]  THRESHOLD_WORD           = 10'h005;
  localparam logic [9:0]  LOOP_GAIN_WORD           = 10'h006;
  localparam logic [9:0]  AMPLITUDE_GAIN_WORD      = 10'h007;
  localparam logic [9:0]  SLOT_COUNT_WORD          = 10'h008;
  localparam logic [9:0]  SYMBOL_DROP_COUNT_WORD   = 10'h009;
  localparam logic [9:0]  RESIDUAL_DROP_COUNT_WORD = 10'h00A;
  localparam logic [9:0]  FRAME_ERROR_COUNT_WORD   = 10'h00B;
  localparam logic [9:0]  USERS_WORD               = 10'h00C;

  localparam logic [31:0] ID_VALUE                 = 32'h434D_5045;

  // Defined bits of the user words, METRIC down to POSITION
  localparam logic [127:0] USER_FIELD_MASK = {
    32'h8007_FFFF,
    32'h0FFF_0FFF,
    32'hFFFF_FFFF,
    32'h00FF_01FF
  };

  logic [9:0] word;
  logic       write_access;

  assign word         = access_address[11:2];
  assign write_access = access_valid & access_write;

  // ==========================================================================
  // Inputs from the east end
  // ==========================================================================

  // Registered on arrival, as both come across the block from the formatter
  logic symbol_drop_arrived;
  logic symbols_pending_arrived;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_drop_arrived     <= 1'b0;
      symbols_pending_arrived <= 1'b0;
    end else begin
      symbol_drop_arrived     <= event_symbol_drop;
      symbols_pending_arrived <= status_symbols_pending;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [3:0] irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_enable  <= 1'b1;
      irq_enable      <= '0;
      threshold       <= THRESHOLD_RESET;
      timing_shift    <= TIMING_SHIFT_RESET;
      frequency_shift <= FREQUENCY_SHIFT_RESET;
      amplitude_gain  <= AMPLITUDE_GAIN_RESET;
    end else if (write_access) begin
      case (word)
        CONTROL_WORD: begin
          control_enable <= access_write_data[0];
        end
        IRQ_ENABLE_WORD: begin
          irq_enable <= access_write_data[3:0];
        end
        THRESHOLD_WORD: begin
          threshold <= access_write_data[18:0];
        end
        LOOP_GAIN_WORD: begin
          timing_shift    <= access_write_data[4:0];
          frequency_shift <= access_write_data[12:8];
        end
        AMPLITUDE_GAIN_WORD: begin
          amplitude_gain <= access_write_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Interrupt status
  // ==========================================================================

  logic [3:0] irq_status;
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  assign irq_events = {event_frame_error, event_residual_drop, symbol_drop_arrived, event_slot_done};
  assign irq_clear  = (write_access && word == IRQ_STATUS_WORD) ? access_write_data[3:0] : 4'b0000;

  // An event in the cycle of a clearing write leaves its bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  // Registered so that the hclk synchronizer never samples a glitch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_request <= 1'b0;
    end else begin
      irq_request <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [31:0] slot_count;
  logic [31:0] symbol_drop_count;
  logic [31:0] residual_drop_count;
  logic [31:0] frame_error_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count          <= '0;
      symbol_drop_count   <= '0;
      residual_drop_count <= '0;
      frame_error_count   <= '0;
    end else begin
      slot_count          <= slot_count + 32'(event_slot_done);
      symbol_drop_count   <= symbol_drop_count + 32'(symbol_drop_arrived);
      residual_drop_count <= residual_drop_count + 32'(event_residual_drop);
      frame_error_count   <= frame_error_count + 32'(event_frame_error);
    end
  end

  // ==========================================================================
  // Users
  // ==========================================================================

  logic [2:0] user_count;

  always_comb begin
    user_count = '0;
    for (int k = 0; k < ENGINE_COUNT; k++) begin
      user_count = user_count + 3'(users_active[k]);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_word;
  logic [31:0] user_word;
  logic [3:0]  user_index;
  logic [1:0]  user_field;
  logic [4:0]  active_mask;

  assign user_index  = access_address[7:4];
  assign user_field  = access_address[3:2];
  assign active_mask = 5'(users_active);

  always_comb begin
    user_word = '0;
    for (int k = 0; k < ENGINE_COUNT; k++) begin
      for (int f = 0; f < 4; f++) begin
        if (user_index == 4'(k) && user_field == 2'(f)) begin
          user_word = user_registers[128*k+32*f +: 32] & USER_FIELD_MASK[32*f +: 32];
        end
      end
    end
  end

  always_comb begin
    read_word = '0;
    if (access_address[11:8] == 4'h1) begin
      read_word = user_word;
    end else begin
      case (word)
        ID_WORD:                  read_word = ID_VALUE;
        CONTROL_WORD:             read_word = {31'b0, control_enable};
        STATUS_WORD:              read_word = {26'b0, symbols_pending_arrived, status_residual_pending, status_pass, status_busy};
        IRQ_STATUS_WORD:          read_word = {28'b0, irq_status};
        IRQ_ENABLE_WORD:          read_word = {28'b0, irq_enable};
        THRESHOLD_WORD:           read_word = {13'b0, threshold};
        LOOP_GAIN_WORD:           read_word = {19'b0, frequency_shift, 3'b0, timing_shift};
        AMPLITUDE_GAIN_WORD:      read_word = {16'b0, amplitude_gain};
        SLOT_COUNT_WORD:          read_word = slot_count;
        SYMBOL_DROP_COUNT_WORD:   read_word = symbol_drop_count;
        RESIDUAL_DROP_COUNT_WORD: read_word = residual_drop_count;
        FRAME_ERROR_COUNT_WORD:   read_word = frame_error_count;
        USERS_WORD:               read_word = {19'b0, active_mask, 5'b0, user_count};
        default:                  read_word = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read_data <= '0;
    end else if (access_valid) begin
      access_read_data <= read_word;
    end
  end

endmodule
