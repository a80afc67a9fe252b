// ----------------------------------------------------------------------------
// ahb_registers.sv : AHB-Lite slave and hclk half of the register bridge
// ----------------------------------------------------------------------------

module ahb_registers (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  // NONSEQ and SEQ are served alike, so only bit 1 is decoded.
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [11:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data,
  input  logic        core_reset_n,
  input  logic        irq_request
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic acknowledge_sync;
  logic core_running;

  // The acknowledge and core reset synchronizers have no reset and keep
  // running through ahb_hresetn, so that both read true values in the first
  // cycle after its release.
  synchronizer #(
    .WIDTH (1),
    .RESET (1'b0)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (ahb_hresetn),
    .data_in  (bridge_acknowledge),
    .data_out (acknowledge_sync)
  );

  synchronizer #(
    .WIDTH (1),
    .RESET (1'b0)
  ) u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (ahb_hresetn),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  synchronizer #(
    .WIDTH (1),
    .RESET (1'b1)
  ) u_irq_sync (
    .clk      (hclk),
    .rst_n    (ahb_hresetn),
    .data_in  (irq_request),
    .data_out (irq)
  );

  // ==========================================================================
  // Transfer decode
  // ==========================================================================

  typedef enum logic [2:0] {
    READY        = 3'd0,
    PENDING      = 3'd1,
    WAIT_ACK     = 3'd2,
    ERROR_FIRST  = 3'd3,
    ERROR_SECOND = 3'd4
  } slave_state_t;

  slave_state_t state;
  slave_state_t state_next;

  logic transfer;
  logic size_error;
  logic request_allowed;
  logic request_next;

  assign transfer   = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_error = ahb_hwrite & (ahb_hsize != 3'b010);

  // ==========================================================================
  // Slave state machine
  // ==========================================================================

  // A request rises only while the core runs and after the previous
  // acknowledge has fallen. A read raises it with the address. A write waits
  // in PENDING for its data phase, because the write data is captured as the
  // request rises.
  assign request_allowed = core_running & ~acknowledge_sync;

  always_comb begin
    state_next   = state;
    request_next = bridge_request;
    case (state)
      READY,
      ERROR_SECOND: begin
        state_next = READY;
        if (transfer) begin
          if (size_error || !core_running) begin
            state_next = ERROR_FIRST;
          end else if (!ahb_hwrite && request_allowed) begin
            state_next   = WAIT_ACK;
            request_next = 1'b1;
          end else begin
            state_next = PENDING;
          end
        end
      end
      PENDING: begin
        if (!core_running) begin
          state_next = ERROR_FIRST;
        end else if (request_allowed) begin
          state_next   = WAIT_ACK;
          request_next = 1'b1;
        end
      end
      WAIT_ACK: begin
        if (!core_running) begin
          state_next   = ERROR_FIRST;
          request_next = 1'b0;
        end else if (acknowledge_sync) begin
          state_next   = READY;
          request_next = 1'b0;
        end
      end
      default: begin
        state_next   = ERROR_SECOND;
        request_next = 1'b0;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      state          <= READY;
      bridge_request <= 1'b0;
    end else begin
      state          <= state_next;
      bridge_request <= request_next;
    end
  end

  assign ahb_hreadyout = (state == READY) | (state == ERROR_SECOND);
  assign ahb_hresp     = (state == ERROR_FIRST) | (state == ERROR_SECOND);

  // ==========================================================================
  // Held bridge registers
  // ==========================================================================

  // No reset: an access caught by either reset must never be performed with
  // cleared address, data or direction. They change only while the request
  // is low.
  always_ff @(posedge hclk) begin
    if (transfer && ahb_hreadyout) begin
      bridge_address <= ahb_haddr;
      bridge_write   <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == PENDING) begin
      bridge_write_data <= ahb_hwdata;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The clk half holds its read data while the acknowledge is high.
  always_ff @(posedge hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else if (acknowledge_sync) begin
      ahb_hrdata <= bridge_read_data;
    end
  end

endmodule
