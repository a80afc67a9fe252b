// ----------------------------------------------------------------------------
// combiner_stage.sv : forward sum, residual return and lane registers
// ----------------------------------------------------------------------------

module combiner_stage
  import conger_pkg::*;
#(
  parameter int INDEX        = 0,
  parameter int ENGINE_COUNT = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               forward_valid_in,
  input  logic                               forward_token_in,
  input  logic [9:0]                         forward_index_in,
  input  logic [37:0]                        forward_sum_in,
  output logic                               forward_valid_out,
  output logic                               forward_token_out,
  output logic [9:0]                         forward_index_out,
  output logic [37:0]                        forward_sum_out,
  input  logic [31:0]                        regenerated,
  // The east stage forms the residual itself and leaves the return inputs open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                               return_valid_in,
  input  logic [9:0]                         return_index_in,
  input  logic [31:0]                        return_residual_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               return_valid_out,
  output logic [9:0]                         return_index_out,
  output logic [31:0]                        return_residual_out,
  // Lanes of the stages further east are not yet on the bus here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENGINE_COUNT*LANE_WIDTH-1:0] lanes_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               lane_valid,
  input  logic [8:0]                         lane_address,
  input  logic [15:0]                        lane_data,
  output logic [ENGINE_COUNT*LANE_WIDTH-1:0] lanes_out
);

  localparam int LANES_IN_USE = (INDEX + 1) * LANE_WIDTH;

  logic                             forward_valid_register;
  logic                             forward_token_register;
  logic [9:0]                       forward_index_register;
  logic signed [SUM_WIDTH-1:0]      forward_sum_register_i;
  logic signed [SUM_WIDTH-1:0]      forward_sum_register_q;
  logic signed [SUM_WIDTH-1:0]      forward_sum_i;
  logic signed [SUM_WIDTH-1:0]      forward_sum_q;
  logic signed [15:0]               regenerated_i;
  logic signed [15:0]               regenerated_q;
  logic                             return_valid_register;
  logic [9:0]                       return_index_register;
  logic [31:0]                      return_residual_register;
  logic [LANES_IN_USE-1:0]          lane_next;
  logic [LANES_IN_USE-1:0]          lane_register;

  // ==========================================================================
  // Forward bus: subtract this engine's regenerated sample
  // ==========================================================================
  assign forward_sum_i = forward_sum_in[18:0];
  assign forward_sum_q = forward_sum_in[37:19];
  assign regenerated_i = regenerated[15:0];
  assign regenerated_q = regenerated[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid_register <= 1'b0;
      forward_token_register <= 1'b0;
      forward_index_register <= '0;
      forward_sum_register_i <= '0;
      forward_sum_register_q <= '0;
    end else begin
      forward_valid_register <= forward_valid_in;
      forward_token_register <= forward_token_in;
      forward_index_register <= forward_index_in;
      forward_sum_register_i <= forward_sum_i - SUM_WIDTH'(regenerated_i);
      forward_sum_register_q <= forward_sum_q - SUM_WIDTH'(regenerated_q);
    end
  end

  assign forward_valid_out = forward_valid_register;
  assign forward_token_out = forward_token_register;
  assign forward_index_out = forward_index_register;
  assign forward_sum_out   = {forward_sum_register_q, forward_sum_register_i};

  // ==========================================================================
  // Return bus: the east stage starts it with r = sat16(F)
  // ==========================================================================
  if (INDEX == ENGINE_COUNT - 1) begin : gen_return_start
    logic signed [15:0] residual_i;
    logic signed [15:0] residual_q;

    saturation #(
      .INPUT_WIDTH  (SUM_WIDTH),
      .OUTPUT_WIDTH (16)
    ) u_saturation_i (
      .value  (forward_sum_register_i),
      .result (residual_i)
    );

    saturation #(
      .INPUT_WIDTH  (SUM_WIDTH),
      .OUTPUT_WIDTH (16)
    ) u_saturation_q (
      .value  (forward_sum_register_q),
      .result (residual_q)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_valid_register    <= 1'b0;
        return_index_register    <= '0;
        return_residual_register <= '0;
      end else begin
        return_valid_register    <= forward_valid_register;
        return_index_register    <= forward_index_register;
        return_residual_register <= {residual_q, residual_i};
      end
    end
  end else begin : gen_return_pass
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_valid_register    <= 1'b0;
        return_index_register    <= '0;
        return_residual_register <= '0;
      end else begin
        return_valid_register    <= return_valid_in;
        return_index_register    <= return_index_in;
        return_residual_register <= return_residual_in;
      end
    end
  end

  assign return_valid_out    = return_valid_register;
  assign return_index_out    = return_index_register;
  assign return_residual_out = return_residual_register;

  // ==========================================================================
  // Symbol lanes: the west lanes pass, this engine's lane joins
  // ==========================================================================
  if (INDEX == 0) begin : gen_lane_first
    assign lane_next = {lane_valid, lane_address, lane_data};
  end else begin : gen_lane_join
    assign lane_next = {lane_valid, lane_address, lane_data, lanes_in[INDEX*LANE_WIDTH-1:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_register <= '0;
    end else begin
      lane_register <= lane_next;
    end
  end

  if (INDEX == ENGINE_COUNT - 1) begin : gen_lanes_full
    assign lanes_out = lane_register;
  end else begin : gen_lanes_partial
    assign lanes_out = {{(ENGINE_COUNT*LANE_WIDTH-LANES_IN_USE){1'b0}}, lane_register};
  end

endmodule
