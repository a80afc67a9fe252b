// ----------------------------------------------------------------------------
// register_bridge.sv : clk half of the register bridge
// ----------------------------------------------------------------------------

module register_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [11:0] bridge_address,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic [31:0] bridge_read_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  logic request_sync;

  // No reset: the synchronizer keeps running through rst_n, so that a low
  // request after the reset is one that was really seen and not the reset
  // value of the flops.
  synchronizer #(
    .WIDTH (1),
    .RESET (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bridge_request),
    .data_out (request_sync)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic armed;
  logic read_pending;
  logic start;

  // A request that is already high when rst_n ends may belong to an access
  // that the slave answers with ERROR, so it is ignored until seen low.
  assign start = request_sync & armed & ~bridge_acknowledge & ~access_valid & ~read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed              <= 1'b0;
      access_valid       <= 1'b0;
      read_pending       <= 1'b0;
      bridge_acknowledge <= 1'b0;
    end else begin
      armed              <= armed | ~request_sync;
      access_valid       <= start;
      read_pending       <= access_valid;
      bridge_acknowledge <= read_pending | (bridge_acknowledge & request_sync);
    end
  end

  // ==========================================================================
  // Access capture
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write      <= 1'b0;
      access_address    <= '0;
      access_write_data <= '0;
    end else if (start) begin
      access_write      <= bridge_write;
      access_address    <= bridge_address;
      access_write_data <= bridge_write_data;
    end
  end

  // ==========================================================================
  // Held read data
  // ==========================================================================

  // No reset: the slave may still be sampling this word when rst_n asserts.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      bridge_read_data <= access_read_data;
    end
  end

endmodule
