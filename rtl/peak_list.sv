// ----------------------------------------------------------------------------
// peak_list.sv : ranked list of the strongest kept starts
// ----------------------------------------------------------------------------

module peak_list
  import conger_pkg::*;
#(
  parameter int ENGINE_COUNT  = 4,
  parameter int PAYLOAD_WIDTH = PARAMETER_WIDTH
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  clear,

  input  logic                                  insert,
  input  logic [METRIC_WIDTH-1:0]               insert_metric,
  input  logic [PAYLOAD_WIDTH-1:0]              insert_payload,

  input  logic                                  rotate,
  input  logic [PAYLOAD_WIDTH-1:0]              rotate_payload,

  output logic [ENGINE_COUNT-1:0]               entry_valid,
  output logic [ENGINE_COUNT*METRIC_WIDTH-1:0]  entry_metric,
  output logic [ENGINE_COUNT*PAYLOAD_WIDTH-1:0] entry_payload
);

  logic                     valid   [ENGINE_COUNT];
  logic [METRIC_WIDTH-1:0]  metric  [ENGINE_COUNT];
  logic [PAYLOAD_WIDTH-1:0] payload [ENGINE_COUNT];

  // --------------------------------------------------------------------------
  // Insertion point
  // --------------------------------------------------------------------------

  // Entries ahead of a new start are valid and at least as strong, so a tie keeps
  // the earlier start in front. The ahead bits form a prefix of the list.
  logic [ENGINE_COUNT-1:0] ahead;
  logic [ENGINE_COUNT-1:0] opening;

  always_comb begin
    for (int r = 0; r < ENGINE_COUNT; r++) begin
      ahead[r] = valid[r] & (metric[r] >= insert_metric);
    end
  end

  assign opening = ~ahead & {ahead[ENGINE_COUNT-2:0], 1'b1};

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // A rotation moves every entry one place towards the head and puts the head,
  // with its new payload, at the tail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < ENGINE_COUNT; r++) begin
        valid[r]   <= 1'b0;
        metric[r]  <= '0;
        payload[r] <= '0;
      end
    end else if (clear) begin
      for (int r = 0; r < ENGINE_COUNT; r++) begin
        valid[r] <= 1'b0;
      end
    end else if (rotate) begin
      for (int r = 0; r < ENGINE_COUNT - 1; r++) begin
        valid[r]   <= valid[r + 1];
        metric[r]  <= metric[r + 1];
        payload[r] <= payload[r + 1];
      end
      valid[ENGINE_COUNT - 1]   <= valid[0];
      metric[ENGINE_COUNT - 1]  <= metric[0];
      payload[ENGINE_COUNT - 1] <= rotate_payload;
    end else if (insert) begin
      if (opening[0]) begin
        valid[0]   <= 1'b1;
        metric[0]  <= insert_metric;
        payload[0] <= insert_payload;
      end
      for (int r = 1; r < ENGINE_COUNT; r++) begin
        if (opening[r]) begin
          valid[r]   <= 1'b1;
          metric[r]  <= insert_metric;
          payload[r] <= insert_payload;
        end else if (!ahead[r]) begin
          valid[r]   <= valid[r - 1];
          metric[r]  <= metric[r - 1];
          payload[r] <= payload[r - 1];
        end
      end
    end
  end

  for (genvar r = 0; r < ENGINE_COUNT; r++) begin : gen_entry
    assign entry_valid[r]                                    = valid[r];
    assign entry_metric[r * METRIC_WIDTH +: METRIC_WIDTH]    = metric[r];
    assign entry_payload[r * PAYLOAD_WIDTH +: PAYLOAD_WIDTH] = payload[r];
  end

endmodule
