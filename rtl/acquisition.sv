// ----------------------------------------------------------------------------
// acquisition.sv : UW search, peak list and user seeds
// ----------------------------------------------------------------------------

module acquisition
  import conger_pkg::*;
#(
  parameter int ENGINE_COUNT = 4
) (
  input  logic                                    clk,
  input  logic                                    scan_en,
  input  logic                                    rst_n,
  input  logic [18:0]                             threshold,

  input  logic                                    sample_valid,
  input  logic [9:0]                              sample_position,
  input  logic [23:0]                             sample_data,

  input  logic                                    slot_start,
  input  logic                                    slot_complete,
  input  logic                                    slot_discard,

  output logic                                    seeds_valid,
  output logic [ENGINE_COUNT*PARAMETER_WIDTH-1:0] seed_parameters,
  output logic [ENGINE_COUNT*METRIC_WIDTH-1:0]    seed_metrics,
  output logic [ENGINE_COUNT-1:0]                 seed_active
);

  localparam int ACTIVE_BIT = PARAMETER_WIDTH - 1;
  localparam int RANK_WIDTH = $clog2(ENGINE_COUNT + 1);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SEARCH,
    STATE_SEED,
    STATE_READY
  } state_t;

  // --------------------------------------------------------------------------
  // Slot control
  // --------------------------------------------------------------------------

  state_t                state;
  logic [18:0]           delayed_threshold;
  logic [18:0]           slot_threshold;
  logic [RANK_WIDTH-1:0] rank;
  logic                  calculating;

  logic                  clear;
  logic                  search_done;
  logic                  rotate;
  logic                  calculation_done;
  logic                  head_valid;

  assign clear = slot_start | slot_discard;

  // slot_start follows the transfer of position 0 by a cycle, so the threshold is
  // delayed to be sampled in the cycle of that transfer, as CONTROL.ENABLE is
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_threshold <= '0;
    end else begin
      delayed_threshold <= threshold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      slot_threshold <= '0;
      rank           <= '0;
      calculating    <= 1'b0;
    end else if (clear) begin
      state       <= slot_start ? STATE_SEARCH : STATE_IDLE;
      rank        <= '0;
      calculating <= 1'b0;
      if (slot_start) begin
        slot_threshold <= delayed_threshold;
      end
    end else if (slot_complete) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_SEARCH: begin
          if (search_done) begin
            state <= STATE_SEED;
          end
        end
        STATE_SEED: begin
          calculating <= head_valid & ~calculation_done;
          if (rotate) begin
            rank <= rank + 1'b1;
            if (rank == RANK_WIDTH'(ENGINE_COUNT - 1)) begin
              state <= STATE_READY;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Correlator and peak filter
  // --------------------------------------------------------------------------

  logic        result_valid;
  logic [6:0]  result_start;
  logic [37:0] result_correlation;
  logic [35:0] result_second;
  logic [18:0] result_metric;

  unique_word_correlator u_unique_word_correlator (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_n              (rst_n),
    .clear              (clear),
    .enable             (state == STATE_SEARCH),
    .sample_valid       (sample_valid),
    .sample_position    (sample_position),
    .sample_data        (sample_data),
    .result_valid       (result_valid),
    .result_start       (result_start),
    .result_correlation (result_correlation),
    .result_second      (result_second),
    .result_metric      (result_metric)
  );

  logic        peak_valid;
  logic [6:0]  peak_start;
  logic [35:0] peak_first;
  logic [35:0] peak_second;
  logic [18:0] peak_metric;

  peak_filter u_peak_filter (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .threshold          (slot_threshold),
    .result_valid       (result_valid),
    .result_start       (result_start),
    .result_correlation (result_correlation),
    .result_second      (result_second),
    .result_metric      (result_metric),
    .peak_valid         (peak_valid),
    .peak_start         (peak_start),
    .peak_first         (peak_first),
    .peak_second        (peak_second),
    .peak_metric        (peak_metric),
    .search_done        (search_done)
  );

  // --------------------------------------------------------------------------
  // Peak list and seeds
  // --------------------------------------------------------------------------

  // A list entry holds {m, C1, C2} while the slot is searched. The seed pass
  // rotates the list once and writes each user's parameter word over its entry.
  logic [ENGINE_COUNT-1:0]                 entry_valid;
  logic [ENGINE_COUNT*METRIC_WIDTH-1:0]    entry_metric;
  logic [ENGINE_COUNT*PARAMETER_WIDTH-1:0] entry_payload;
  logic [PARAMETER_WIDTH-1:0]              head_payload;
  logic [6:0]                              head_start;
  logic [35:0]                             head_first;
  logic [35:0]                             head_second;
  logic [PARAMETER_WIDTH-1:0]              calculated_parameters;

  assign head_valid                            = entry_valid[0];
  assign head_payload                          = entry_payload[PARAMETER_WIDTH-1:0];
  assign {head_start, head_first, head_second} = head_payload;
  assign rotate = (state == STATE_SEED) & (calculating ? calculation_done : ~head_valid);

  peak_list #(
    .ENGINE_COUNT  (ENGINE_COUNT),
    .PAYLOAD_WIDTH (PARAMETER_WIDTH)
  ) u_peak_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (slot_start),
    .insert         (peak_valid),
    .insert_metric  (peak_metric),
    .insert_payload ({peak_start, peak_first, peak_second}),
    .rotate         (rotate),
    .rotate_payload (calculating ? calculated_parameters : head_payload),
    .entry_valid    (entry_valid),
    .entry_metric   (entry_metric),
    .entry_payload  (entry_payload)
  );

  seed_calculator u_seed_calculator (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort          (clear),
    .start          ((state == STATE_SEED) & head_valid & ~calculating),
    .start_position (head_start),
    .first          (head_first),
    .second         (head_second),
    .done           (calculation_done),
    .parameters     (calculated_parameters)
  );

  // --------------------------------------------------------------------------
  // Published seeds
  // --------------------------------------------------------------------------

  // Seeding ends at most about 650 cycles after sample 144, and sample 1023
  // comes at least 879 cycles after it, so the seeds are always ready when
  // slot_complete arrives and go out in the next cycle
  logic seed_clk;

  clock_gate u_seed_clock_gate (
    .clk         (clk),
    .enable      (slot_complete),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeds_valid <= 1'b0;
    end else begin
      seeds_valid <= slot_complete;
    end
  end

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_parameters <= '0;
      seed_metrics    <= '0;
    end else begin
      for (int r = 0; r < ENGINE_COUNT; r++) begin
        seed_parameters[r * PARAMETER_WIDTH +: PARAMETER_WIDTH] <=
          entry_valid[r] ? entry_payload[r * PARAMETER_WIDTH +: PARAMETER_WIDTH] : '0;
        seed_metrics[r * METRIC_WIDTH +: METRIC_WIDTH] <=
          entry_valid[r] ? entry_metric[r * METRIC_WIDTH +: METRIC_WIDTH] : '0;
      end
    end
  end

  for (genvar r = 0; r < ENGINE_COUNT; r++) begin : gen_active
    assign seed_active[r] = seed_parameters[r * PARAMETER_WIDTH + ACTIVE_BIT];
  end

  seeds_ready : assert property (@(posedge clk) disable iff (!rst_n) slot_complete |-> state == STATE_READY);

endmodule
