// ----------------------------------------------------------------------------
// parameter_table.sv : user parameter table and published user set
// ----------------------------------------------------------------------------

module parameter_table
  import conger_pkg::*;
#(
  parameter int ENGINE_COUNT = 4
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    seed_write,
  input  logic [ENGINE_COUNT*PARAMETER_WIDTH-1:0] seed_parameters,
  input  logic [ENGINE_COUNT*METRIC_WIDTH-1:0]    seed_metrics,
  input  logic [ENGINE_COUNT-1:0]                 seed_active,
  input  logic                                    update_write,
  input  logic [2:0]                              update_engine,
  input  logic [PARAMETER_WIDTH-1:0]              update_parameters,
  input  logic [2:0]                              read_engine,
  output logic [PARAMETER_WIDTH-1:0]              read_parameters,
  output logic [ENGINE_COUNT-1:0]                 active_mask,
  input  logic                                    publish,
  output logic [ENGINE_COUNT-1:0]                 users_active,
  output logic [ENGINE_COUNT*128-1:0]             user_registers
);

  // ==========================================================================
  // Working table
  // ==========================================================================

  logic [PARAMETER_WIDTH-1:0] parameters [ENGINE_COUNT];
  logic [METRIC_WIDTH-1:0]    metrics    [ENGINE_COUNT];

  // Zero word for an engine without a user
  for (genvar k = 0; k < ENGINE_COUNT; k++) begin : gen_entry

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        parameters[k] <= '0;
        metrics[k]    <= '0;
      end else if (seed_write) begin
        parameters[k] <= seed_active[k] ? seed_parameters[k*PARAMETER_WIDTH +: PARAMETER_WIDTH] : '0;
        metrics[k]    <= seed_active[k] ? seed_metrics[k*METRIC_WIDTH +: METRIC_WIDTH] : '0;
      end else if (update_write && update_engine == 3'(k)) begin
        parameters[k] <= update_parameters;
      end
    end

    assign active_mask[k] = parameters[k][78];

  end

  always_comb begin
    read_parameters = '0;
    for (int k = 0; k < ENGINE_COUNT; k++) begin
      if (read_engine == 3'(k)) begin
        read_parameters = parameters[k];
      end
    end
  end

  // ==========================================================================
  // Published set
  // ==========================================================================

  // Register layout, read directly by the register file
  logic                    published_active    [ENGINE_COUNT];
  logic [8:0]              published_start     [ENGINE_COUNT];
  logic [7:0]              published_delay     [ENGINE_COUNT];
  logic [15:0]             published_frequency [ENGINE_COUNT];
  logic [15:0]             published_phase     [ENGINE_COUNT];
  logic [11:0]             published_re        [ENGINE_COUNT];
  logic [11:0]             published_im        [ENGINE_COUNT];
  logic [METRIC_WIDTH-1:0] published_metric    [ENGINE_COUNT];

  for (genvar k = 0; k < ENGINE_COUNT; k++) begin : gen_published

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        published_active[k]    <= 1'b0;
        published_start[k]     <= '0;
        published_delay[k]     <= '0;
        published_frequency[k] <= '0;
        published_phase[k]     <= '0;
        published_re[k]        <= '0;
        published_im[k]        <= '0;
        published_metric[k]    <= '0;
      end else if (publish) begin
        published_active[k]    <= parameters[k][78];
        published_start[k]     <= parameters[k][77:69];
        published_delay[k]     <= parameters[k][68:61];
        published_frequency[k] <= parameters[k][60:45];
        published_phase[k]     <= parameters[k][44:29];
        published_re[k]        <= parameters[k][16:5];
        published_im[k]        <= parameters[k][28:17];
        published_metric[k]    <= metrics[k];
      end
    end

    assign users_active[k]                     = published_active[k];
    assign user_registers[128*k +: 32]         = {8'b0, published_delay[k], 7'b0, published_start[k]};
    assign user_registers[128*k + 32 +: 32]    = {published_phase[k], published_frequency[k]};
    assign user_registers[128*k + 64 +: 32]    = {4'b0, published_im[k], 4'b0, published_re[k]};
    assign user_registers[128*k + 96 +: 32]    = {published_active[k], 12'b0, published_metric[k]};

  end

endmodule
