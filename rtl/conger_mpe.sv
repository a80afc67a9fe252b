// ----------------------------------------------------------------------------
// conger_mpe.sv : Conger-MPE multi-packet estimator top
// ----------------------------------------------------------------------------

module conger_mpe
  import conger_pkg::*;
#(
  parameter int ENGINE_COUNT = 2
) (
  // clocks and core reset
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hclk,
  // samples in
  input  logic                        smp_tvalid,
  output logic                        smp_tready,
  input  logic [23:0]                 smp_tdata,
  input  logic                        smp_tlast,
  // residual out
  output logic                        res_tvalid,
  input  logic                        res_tready,
  output logic [31:0]                 res_tdata,
  output logic                        res_tlast,
  // soft symbols out
  output logic                        sym_tvalid,
  input  logic                        sym_tready,
  output logic [16*ENGINE_COUNT-1:0]  sym_tdata,
  output logic [ENGINE_COUNT-1:0]     sym_tuser,
  output logic                        sym_tlast,
  // AHB-Lite slave
  input  logic                        ahb_hresetn,
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hresp,
  output logic                        irq,
  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched in the layout, which connects scan_in there.
  input  logic [15:0]                 scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]                 scan_out
);

  // Tied low here and driven by the stitched chains in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // verilator lint_off SYNCASYNCNET
  // The core reset also crosses to hclk as data, through the slave's own
  // synchronizer.
  logic core_rst_n;
  // verilator lint_on SYNCASYNCNET

  reset_synchronizer u_reset_synchronizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  logic        bridge_request;
  logic        bridge_write;
  logic [11:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic [31:0] bridge_read_data;
  logic        irq_request;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  logic        control_enable;
  logic [18:0] threshold;
  logic [4:0]  timing_shift;
  logic [4:0]  frequency_shift;
  logic [15:0] amplitude_gain;
  logic        status_busy;
  logic [2:0]  status_pass;
  logic        residual_pending;
  logic        symbols_pending;
  logic        event_slot_done;
  logic        symbol_drop;
  logic        residual_drop;
  logic        frame_error;

  logic [ENGINE_COUNT-1:0]     users_active;
  logic [ENGINE_COUNT*128-1:0] user_registers;

  ahb_registers u_ahb_registers (
    .hclk               (hclk),
    .ahb_hresetn        (ahb_hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .irq                (irq),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .core_reset_n       (core_rst_n),
    .irq_request        (irq_request)
  );

  register_bridge u_register_bridge (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data)
  );

  register_file #(
    .ENGINE_COUNT (ENGINE_COUNT)
  ) u_register_file (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_write_data       (access_write_data),
    .access_read_data        (access_read_data),
    .control_enable          (control_enable),
    .threshold               (threshold),
    .timing_shift            (timing_shift),
    .frequency_shift         (frequency_shift),
    .amplitude_gain          (amplitude_gain),
    .status_busy             (status_busy),
    .status_pass             (status_pass),
    .status_residual_pending (residual_pending),
    .status_symbols_pending  (symbols_pending),
    .event_slot_done         (event_slot_done),
    .event_symbol_drop       (symbol_drop),
    .event_residual_drop     (residual_drop),
    .event_frame_error       (frame_error),
    .users_active            (users_active),
    .user_registers          (user_registers),
    .irq_request             (irq_request)
  );

  // ==========================================================================
  // Capture and acquisition
  // ==========================================================================

  logic [1:0]  buffer_free;
  logic        capture_write;
  logic        capture_select;
  logic [8:0]  capture_address;
  logic [63:0] capture_write_data;
  logic        sample_valid;
  logic [9:0]  sample_position;
  logic [23:0] sample_data;
  logic        slot_start;
  logic        slot_complete;
  logic        slot_buffer;
  logic        slot_discard;

  logic                                    seeds_valid;
  logic [ENGINE_COUNT*PARAMETER_WIDTH-1:0] seed_parameters;
  logic [ENGINE_COUNT*METRIC_WIDTH-1:0]    seed_metrics;
  logic [ENGINE_COUNT-1:0]                 seed_active;

  capture u_capture (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .smp_tvalid        (smp_tvalid),
    .smp_tready        (smp_tready),
    .smp_tdata         (smp_tdata),
    .smp_tlast         (smp_tlast),
    .control_enable    (control_enable),
    .buffer_free       (buffer_free),
    .buffer_write      (capture_write),
    .buffer_select     (capture_select),
    .buffer_address    (capture_address),
    .buffer_write_data (capture_write_data),
    .sample_valid      (sample_valid),
    .sample_position   (sample_position),
    .sample_data       (sample_data),
    .slot_start        (slot_start),
    .slot_complete     (slot_complete),
    .slot_buffer       (slot_buffer),
    .slot_discard      (slot_discard),
    .frame_error       (frame_error)
  );

  acquisition #(
    .ENGINE_COUNT (ENGINE_COUNT)
  ) u_acquisition (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .threshold       (threshold),
    .sample_valid    (sample_valid),
    .sample_position (sample_position),
    .sample_data     (sample_data),
    .slot_start      (slot_start),
    .slot_complete   (slot_complete),
    .slot_discard    (slot_discard),
    .seeds_valid     (seeds_valid),
    .seed_parameters (seed_parameters),
    .seed_metrics    (seed_metrics),
    .seed_active     (seed_active)
  );

  // ==========================================================================
  // Sample buffers
  // ==========================================================================

  logic [1:0]  sample_enable;
  logic [1:0]  sample_write;
  logic [8:0]  sample_address_0;
  logic [8:0]  sample_address_1;
  logic [63:0] sample_write_data;
  logic [63:0] sample_read_data_0;
  logic [63:0] sample_read_data_1;

  sram_512x64 u_sample_buffer_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sample_enable[0]),
    .write      (sample_write[0]),
    .address    (sample_address_0),
    .write_data (sample_write_data),
    .read_data  (sample_read_data_0)
  );

  sram_512x64 u_sample_buffer_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sample_enable[1]),
    .write      (sample_write[1]),
    .address    (sample_address_1),
    .write_data (sample_write_data),
    .read_data  (sample_read_data_1)
  );

  // ==========================================================================
  // Iteration controller and parameter table
  // ==========================================================================

  logic                       table_seed_write;
  logic                       table_update_write;
  logic [2:0]                 table_update_engine;
  logic [PARAMETER_WIDTH-1:0] table_update_parameters;
  logic [2:0]                 table_read_engine;
  logic [PARAMETER_WIDTH-1:0] table_read_parameters;
  logic [ENGINE_COUNT-1:0]    active_mask;
  logic                       table_publish;

  logic                       load_valid;
  logic [2:0]                 load_engine;
  logic [PARAMETER_WIDTH-1:0] load_parameters;
  logic [1:0]                 pass_index;
  logic                       read_valid;
  logic [2:0]                 read_engine;
  logic [2:0]                 read_word;
  logic [31:0]                read_data;
  logic [ENGINE_COUNT-1:0]    pass_done;
  logic                       final_pass;
  logic                       final_pass_start;

  // Forward and return buses, index k at the west side of stage k
  logic        forward_valid [ENGINE_COUNT+1];
  logic        forward_token [ENGINE_COUNT+1];
  logic [9:0]  forward_index [ENGINE_COUNT+1];
  logic [37:0] forward_sum   [ENGINE_COUNT+1];
  logic        return_valid  [ENGINE_COUNT+1];
  logic [9:0]  return_index  [ENGINE_COUNT+1];
  logic [31:0] return_residual [ENGINE_COUNT+1];
  logic [ENGINE_COUNT*LANE_WIDTH-1:0] lanes [ENGINE_COUNT+1];

  iteration_controller #(
    .ENGINE_COUNT (ENGINE_COUNT)
  ) u_iteration_controller (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .timing_shift            (timing_shift),
    .frequency_shift         (frequency_shift),
    .amplitude_gain          (amplitude_gain),
    .capture_write           (capture_write),
    .capture_select          (capture_select),
    .capture_address         (capture_address),
    .capture_write_data      (capture_write_data),
    .slot_complete           (slot_complete),
    .slot_buffer             (slot_buffer),
    .buffer_free             (buffer_free),
    .sample_enable           (sample_enable),
    .sample_write            (sample_write),
    .sample_address_0        (sample_address_0),
    .sample_address_1        (sample_address_1),
    .sample_write_data       (sample_write_data),
    .sample_read_data_0      (sample_read_data_0),
    .sample_read_data_1      (sample_read_data_1),
    .seeds_valid             (seeds_valid),
    .table_seed_write        (table_seed_write),
    .table_update_write      (table_update_write),
    .table_update_engine     (table_update_engine),
    .table_update_parameters (table_update_parameters),
    .table_read_engine       (table_read_engine),
    .table_read_parameters   (table_read_parameters),
    .active_mask             (active_mask),
    .table_publish           (table_publish),
    .load_valid              (load_valid),
    .load_engine             (load_engine),
    .load_parameters         (load_parameters),
    .pass_index              (pass_index),
    .forward_valid           (forward_valid[0]),
    .forward_token           (forward_token[0]),
    .forward_index           (forward_index[0]),
    .forward_sum             (forward_sum[0]),
    .return_valid            (return_valid[0]),
    .return_index            (return_index[0]),
    .read_valid              (read_valid),
    .read_engine             (read_engine),
    .read_word               (read_word),
    .read_data               (read_data),
    .pass_done               (pass_done),
    .final_pass              (final_pass),
    .final_pass_start        (final_pass_start),
    .status_busy             (status_busy),
    .status_pass             (status_pass),
    .event_slot_done         (event_slot_done)
  );

  parameter_table #(
    .ENGINE_COUNT (ENGINE_COUNT)
  ) u_parameter_table (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .seed_write        (table_seed_write),
    .seed_parameters   (seed_parameters),
    .seed_metrics      (seed_metrics),
    .seed_active       (seed_active),
    .update_write      (table_update_write),
    .update_engine     (table_update_engine),
    .update_parameters (table_update_parameters),
    .read_engine       (table_read_engine),
    .read_parameters   (table_read_parameters),
    .active_mask       (active_mask),
    .publish           (table_publish),
    .users_active      (users_active),
    .user_registers    (user_registers)
  );

  // ==========================================================================
  // Engine array
  // ==========================================================================

  logic [31:0] engine_read_data [ENGINE_COUNT];

  assign lanes[0] = '0;

  // The last stage forms the residual itself, so the return bus from the
  // east is idle.
  assign return_valid[ENGINE_COUNT]    = 1'b0;
  assign return_index[ENGINE_COUNT]    = '0;
  assign return_residual[ENGINE_COUNT] = '0;

  for (genvar k = 0; k < ENGINE_COUNT; k++) begin : gen_engine

    logic [31:0]  regenerated;
    logic         lane_valid;
    logic [8:0]   lane_address;
    logic [15:0]  lane_data;

    combiner_stage #(
      .INDEX        (k),
      .ENGINE_COUNT (ENGINE_COUNT)
    ) u_combiner_stage (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .forward_valid_in    (forward_valid[k]),
      .forward_token_in    (forward_token[k]),
      .forward_index_in    (forward_index[k]),
      .forward_sum_in      (forward_sum[k]),
      .forward_valid_out   (forward_valid[k+1]),
      .forward_token_out   (forward_token[k+1]),
      .forward_index_out   (forward_index[k+1]),
      .forward_sum_out     (forward_sum[k+1]),
      .regenerated         (regenerated),
      .return_valid_in     (return_valid[k+1]),
      .return_index_in     (return_index[k+1]),
      .return_residual_in  (return_residual[k+1]),
      .return_valid_out    (return_valid[k]),
      .return_index_out    (return_index[k]),
      .return_residual_out (return_residual[k]),
      .lanes_in            (lanes[k]),
      .lane_valid          (lane_valid),
      .lane_address        (lane_address),
      .lane_data           (lane_data),
      .lanes_out           (lanes[k+1])
    );

    engine #(
      .INDEX        (k),
      .ENGINE_COUNT (ENGINE_COUNT)
    ) u_engine (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .load_valid      (load_valid),
      .load_engine     (load_engine),
      .load_parameters (load_parameters),
      .pass_index      (pass_index),
      .forward_valid   (forward_valid[k]),
      .forward_token   (forward_token[k]),
      .forward_index   (forward_index[k]),
      .regenerated     (regenerated),
      .return_valid    (return_valid[k]),
      .return_index    (return_index[k]),
      .return_residual (return_residual[k]),
      .lane_valid      (lane_valid),
      .lane_address    (lane_address),
      .lane_data       (lane_data),
      .read_valid      (read_valid),
      .read_engine     (read_engine),
      .read_word       (read_word),
      .read_data       (engine_read_data[k]),
      .pass_done       (pass_done[k])
    );

  end

  always_comb begin
    read_data = '0;
    for (int k = 0; k < ENGINE_COUNT; k++) begin
      read_data = read_data | engine_read_data[k];
    end
  end

  // ==========================================================================
  // Residual buffers and residual stream
  // ==========================================================================

  logic [1:0]  residual_enable;
  logic [1:0]  residual_write;
  logic [8:0]  residual_address_0;
  logic [8:0]  residual_address_1;
  logic [63:0] residual_write_data;
  logic [63:0] residual_read_data_0;
  logic [63:0] residual_read_data_1;

  residual_output u_residual_output (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .final_pass_start   (final_pass_start),
    .return_valid       (return_valid[0]),
    .return_index       (return_index[0]),
    .return_residual    (return_residual[0]),
    .buffer_enable      (residual_enable),
    .buffer_write       (residual_write),
    .buffer_address_0   (residual_address_0),
    .buffer_address_1   (residual_address_1),
    .buffer_write_data  (residual_write_data),
    .buffer_read_data_0 (residual_read_data_0),
    .buffer_read_data_1 (residual_read_data_1),
    .res_tvalid         (res_tvalid),
    .res_tready         (res_tready),
    .res_tdata          (res_tdata),
    .res_tlast          (res_tlast),
    .residual_drop      (residual_drop),
    .residual_pending   (residual_pending)
  );

  sram_512x64 u_residual_buffer_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (residual_enable[0]),
    .write      (residual_write[0]),
    .address    (residual_address_0),
    .write_data (residual_write_data),
    .read_data  (residual_read_data_0)
  );

  sram_512x64 u_residual_buffer_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (residual_enable[1]),
    .write      (residual_write[1]),
    .address    (residual_address_1),
    .write_data (residual_write_data),
    .read_data  (residual_read_data_1)
  );

  // ==========================================================================
  // Output formatter
  // ==========================================================================

  output_formatter #(
    .ENGINE_COUNT (ENGINE_COUNT)
  ) u_output_formatter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lanes           (lanes[ENGINE_COUNT]),
    .active_mask     (active_mask),
    .final_pass      (final_pass),
    .sym_tvalid      (sym_tvalid),
    .sym_tready      (sym_tready),
    .sym_tdata       (sym_tdata),
    .sym_tuser       (sym_tuser),
    .sym_tlast       (sym_tlast),
    .symbol_drop     (symbol_drop),
    .symbols_pending (symbols_pending)
  );

endmodule
