// ----------------------------------------------------------------------------
// peak_list.sv : ranked list of kept starts with the side-lobe rule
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

  // One place beyond the engines holds only an early start, one that a later
  // start can lie a UW length behind
  localparam int PLACES      = ENGINE_COUNT + 1;
  localparam int SPARE       = ENGINE_COUNT;
  localparam int COUNT_WIDTH = $clog2(PLACES + 2);

  logic                     valid   [PLACES];
  logic [METRIC_WIDTH-1:0]  metric  [PLACES];
  logic [PAYLOAD_WIDTH-1:0] payload [PLACES];

  // --------------------------------------------------------------------------
  // Side-lobe rule
  // --------------------------------------------------------------------------

  // While the slot is searched the payload carries the start m in its top
  // seven bits, and starts arrive in increasing order, so the distance to an
  // entry is below 64 exactly when bit 6 of the difference is clear.
  logic [6:0]              insert_start;
  logic [METRIC_WIDTH-1:0] insert_level;
  logic [6:0]              entry_start [PLACES];
  logic [6:0]              distance    [PLACES];
  logic [METRIC_WIDTH-1:0] entry_level [PLACES];
  logic [PLACES-1:0]       near;
  logic [PLACES-1:0]       below_entry;
  logic [PLACES-1:0]       ahead;
  logic [PLACES-1:0]       behind;
  logic [PLACES-1:0]       remove;
  logic [PLACES-1:0]       keep;
  logic                    dropped;

  assign insert_start = insert_payload[PAYLOAD_WIDTH-1 -: 7];
  assign insert_level = (insert_metric >> 2) + (insert_metric >> 4);

  always_comb begin
    for (int r = 0; r < PLACES; r++) begin
      entry_start[r] = payload[r][PAYLOAD_WIDTH-1 -: 7];
      distance[r]    = insert_start - entry_start[r];
      entry_level[r] = (metric[r] >> 2) + (metric[r] >> 4);
      near[r]        = valid[r] & ~distance[r][6];
      below_entry[r] = valid[r] & (insert_metric < entry_level[r]);
      ahead[r]       = valid[r] & (metric[r] >= insert_metric);
      behind[r]      = ~ahead[r];
      remove[r]      = near[r] & (metric[r] < insert_level);
      keep[r]        = valid[r] & ~remove[r];
    end
  end

  assign dropped = |below_entry;

  // --------------------------------------------------------------------------
  // New order
  // --------------------------------------------------------------------------

  // Removed entries are weaker than the new start, so they all lie behind its
  // place, and the entries ahead of it form a prefix of the list. Every kept
  // entry moves to its count of kept entries ahead, plus one behind the new
  // start. Targets PLACES - 1 and PLACES compete for the spare place.
  logic [COUNT_WIDTH-1:0] position;
  logic [COUNT_WIDTH-1:0] target [PLACES];

  always_comb begin
    position = '0;
    for (int r = 0; r < PLACES; r++) begin
      position = position + COUNT_WIDTH'(ahead[r]);
    end
  end

  always_comb begin
    logic [COUNT_WIDTH-1:0] kept_ahead;
    kept_ahead = '0;
    for (int r = 0; r < PLACES; r++) begin
      target[r]  = kept_ahead + COUNT_WIDTH'(behind[r]);
      kept_ahead = kept_ahead + COUNT_WIDTH'(keep[r]);
    end
  end

  // Items at each target, places 0 to PLACES. A kept entry moves back by one
  // place at most, and only an entry ahead of the new start keeps place 0.
  logic                     item_valid   [PLACES + 1];
  logic                     item_early   [PLACES + 1];
  logic [METRIC_WIDTH-1:0]  item_metric  [PLACES + 1];
  logic [PAYLOAD_WIDTH-1:0] item_payload [PLACES + 1];

  always_comb begin
    for (int t = 0; t <= PLACES; t++) begin
      item_valid[t]   = position == COUNT_WIDTH'(t);
      item_early[t]   = item_valid[t] & (insert_start[6:4] == 3'd0);
      item_metric[t]  = item_valid[t] ? insert_metric : '0;
      item_payload[t] = item_valid[t] ? insert_payload : '0;
      for (int r = (t > 0) ? t - 1 : 0; r < ((t > 0) ? PLACES : 1); r++) begin
        if (keep[r] && target[r] == COUNT_WIDTH'(t)) begin
          item_valid[t]   = 1'b1;
          item_early[t]   = entry_start[r][6:4] == 3'd0;
          item_metric[t]  = item_metric[t] | metric[r];
          item_payload[t] = item_payload[t] | payload[r];
        end
      end
    end
  end

  logic                     next_valid   [PLACES];
  logic [METRIC_WIDTH-1:0]  next_metric  [PLACES];
  logic [PAYLOAD_WIDTH-1:0] next_payload [PLACES];
  logic                     spare_earlier;
  logic                     spare_first;
  logic                     spare_second;

  always_comb begin
    for (int t = 0; t < SPARE; t++) begin
      next_valid[t]   = item_valid[t];
      next_metric[t]  = item_metric[t];
      next_payload[t] = item_payload[t];
    end
  end

  // Of two early starts the earlier keeps the spare place
  assign spare_earlier       = item_payload[SPARE][PAYLOAD_WIDTH-1 -: 7] < item_payload[SPARE + 1][PAYLOAD_WIDTH-1 -: 7];
  assign spare_first         = item_early[SPARE] & (~item_early[SPARE + 1] | spare_earlier);
  assign spare_second        = item_early[SPARE + 1];
  assign next_valid[SPARE]   = spare_first | spare_second;
  assign next_metric[SPARE]  = spare_first ? item_metric[SPARE] : item_metric[SPARE + 1];
  assign next_payload[SPARE] = spare_first ? item_payload[SPARE] : item_payload[SPARE + 1];

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // A rotation moves the engines' entries one place towards the head and puts
  // the head, with its new payload, in the last engine's place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < PLACES; r++) begin
        valid[r]   <= 1'b0;
        metric[r]  <= '0;
        payload[r] <= '0;
      end
    end else if (clear) begin
      for (int r = 0; r < PLACES; r++) begin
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
    end else if (insert && !dropped) begin
      for (int r = 0; r < PLACES; r++) begin
        valid[r]   <= next_valid[r];
        metric[r]  <= next_metric[r];
        payload[r] <= next_payload[r];
      end
    end
  end

  for (genvar r = 0; r < ENGINE_COUNT; r++) begin : gen_entry
    assign entry_valid[r]                                    = valid[r];
    assign entry_metric[r * METRIC_WIDTH +: METRIC_WIDTH]    = metric[r];
    assign entry_payload[r * PAYLOAD_WIDTH +: PAYLOAD_WIDTH] = payload[r];
  end

endmodule
