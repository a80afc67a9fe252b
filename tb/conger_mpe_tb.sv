// ----------------------------------------------------------------------------
// conger_mpe_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ============================================================================
// Engine clock activity
// ============================================================================

// Rising edges of each engine's gated clock, counted by the monitors that
// are bound into the clock gate cells
package engine_clock_activity;

  localparam int MAX_ENGINES = 8;

  int     gates_bound  = 0;
  bit     engine_bound [MAX_ENGINES] = '{default: 0};
  longint edges        [MAX_ENGINES] = '{default: 0};

endpackage

module conger_mpe_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  // The design's default. Defining CONGER_ENGINE_COUNT overrides it, and the
  // DUT's parameter with it, for the runs at other engine counts. A top of
  // that engine count is named by CONGER_TOP and takes no parameter.
`ifdef CONGER_ENGINE_COUNT
  localparam int    ENGINE_COUNT   = `CONGER_ENGINE_COUNT;
  localparam string COLLISION_CASE = $sformatf("collision_%0d", ENGINE_COUNT);
`else
  localparam int    ENGINE_COUNT   = 2;
  localparam string COLLISION_CASE = "collision";
`endif

  localparam int SLOT_SAMPLES = 1024;
  localparam int SLOT_BEATS   = 512;
  localparam int SLOT_CYCLES  = 5120;
  localparam int USER_WORDS   = 1 + 4 * ENGINE_COUNT;
  localparam int SYMBOL_BITS  = 17 * ENGINE_COUNT;

  localparam int MAX_SAMPLES = 65536;
  localparam int MAX_BEATS   = 32768;
  localparam int MAX_SLOTS   = 64;
  localparam int MAX_RECORDS = 256;

  localparam logic [11:0] REG_ID                  = 12'h000;
  localparam logic [11:0] REG_CONTROL             = 12'h004;
  localparam logic [11:0] REG_STATUS              = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS          = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE          = 12'h010;
  localparam logic [11:0] REG_THRESHOLD           = 12'h014;
  localparam logic [11:0] REG_LOOP_GAIN           = 12'h018;
  localparam logic [11:0] REG_AMPLITUDE_GAIN      = 12'h01C;
  localparam logic [11:0] REG_SLOT_COUNT          = 12'h020;
  localparam logic [11:0] REG_SYMBOL_DROP_COUNT   = 12'h024;
  localparam logic [11:0] REG_RESIDUAL_DROP_COUNT = 12'h028;
  localparam logic [11:0] REG_FRAME_ERROR_COUNT   = 12'h02C;
  localparam logic [11:0] REG_USERS               = 12'h030;
  localparam logic [11:0] REG_USER_BASE           = 12'h100;

  localparam logic [31:0] ID_VALUE             = 32'h434D5045;
  localparam logic [31:0] CONTROL_RESET        = 32'h00000001;
  localparam logic [31:0] THRESHOLD_RESET      = 32'h00004000;
  localparam logic [31:0] LOOP_GAIN_RESET      = 32'h00000304;
  localparam logic [31:0] AMPLITUDE_GAIN_RESET = 32'h00000054;

  localparam int IRQ_SLOT_DONE     = 0;
  localparam int IRQ_SYMBOL_DROP   = 1;
  localparam int IRQ_RESIDUAL_DROP = 2;
  localparam int IRQ_FRAME_ERROR   = 3;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [2:0] HSIZE_BYTE = 3'd0;
  localparam logic [2:0] HSIZE_HALF = 3'd1;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  // Outcome of one AHB-Lite transfer
  localparam int XFER_PENDING   = 0;
  localparam int XFER_OKAY      = 1;
  localparam int XFER_ERROR     = 2;
  localparam int XFER_ABORTED   = 3;
  localparam int XFER_CANCELLED = 4;

  // Ready patterns of the two sinks
  localparam int READY_ALWAYS    = 0;
  localparam int READY_RANDOM    = 1;
  localparam int READY_LOW       = 2;
  localparam int READY_BLOCKS_32 = 3;
  localparam int READY_ALTERNATE = 4;
  localparam int READY_BLOCKS_40 = 5;
  localparam int READY_BLOCKED   = 6;

  // How the soft-symbol beats of one slot are compared
  localparam int SYMBOLS_EXACT    = 0;
  localparam int SYMBOLS_DROPPING = 1;
  localparam int SYMBOLS_BLOCKED  = 2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real clk_period_ns  = 7.692;
  real hclk_period_ns = 10.0;
  real core_reset_ns  = 123.072;

  logic clk         = 1'b0;
  logic hclk        = 1'b0;
  logic rst_n       = 1'b1;
  logic ahb_hresetn = 1'b1;

  // Power-on: both resets fall before the first clock edge, so that their
  // asynchronous assertion acts whatever the start state of the flops is.
  initial begin
    #0.1;
    rst_n       = 1'b0;
    ahb_hresetn = 1'b0;
  end

  longint clk_cycle  = 0;
  longint hclk_cycle = 0;

  // The source and the resets change their signals this long after an edge
  real drive_skew = 0.5;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    core_reset_ns = 16.0 * clk_period_ns;
    if (core_reset_ns < 120.0) core_reset_ns = 120.0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The odd start offset keeps hclk edges clear of clk edges
  initial begin
    #3.217;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)  clk_cycle  <= clk_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                        smp_tvalid = 1'b0;
  logic [23:0]                 smp_tdata  = '0;
  logic                        smp_tlast  = 1'b0;
  wire                         smp_tready;

  wire                         res_tvalid;
  wire  [31:0]                 res_tdata;
  wire                         res_tlast;
  logic                        res_tready = 1'b0;

  wire                         sym_tvalid;
  wire  [16*ENGINE_COUNT-1:0]  sym_tdata;
  wire  [ENGINE_COUNT-1:0]     sym_tuser;
  wire                         sym_tlast;
  logic                        sym_tready = 1'b0;

  logic                        ahb_hsel   = 1'b0;
  logic [11:0]                 ahb_haddr  = '0;
  logic [1:0]                  ahb_htrans = HTRANS_IDLE;
  logic                        ahb_hwrite = 1'b0;
  logic [2:0]                  ahb_hsize  = HSIZE_WORD;
  logic [31:0]                 ahb_hwdata = '0;
  wire                         ahb_hready;
  wire                         ahb_hreadyout;
  wire  [31:0]                 ahb_hrdata;
  wire                         ahb_hresp;
  wire                         irq;

  logic                        scan_en   = 1'b0;
  logic                        test_mode = 1'b0;
  logic [15:0]                 scan_in   = '0;
  wire  [15:0]                 scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

`ifdef CONGER_TOP
  `CONGER_TOP dut (
`elsif CONGER_ENGINE_COUNT
  conger_mpe #(
    .ENGINE_COUNT (ENGINE_COUNT)
  ) dut (
`else
  conger_mpe dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .smp_tvalid    (smp_tvalid),
    .smp_tready    (smp_tready),
    .smp_tdata     (smp_tdata),
    .smp_tlast     (smp_tlast),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tdata     (res_tdata),
    .res_tlast     (res_tlast),
    .sym_tvalid    (sym_tvalid),
    .sym_tready    (sym_tready),
    .sym_tdata     (sym_tdata),
    .sym_tuser     (sym_tuser),
    .sym_tlast     (sym_tlast),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name       = "basic";
  string  phase           = "start";
  int     error_count     = 0;
  string  first_error     = "";
  bit     run_done        = 0;
  bit     run_ending      = 0;
  longint watchdog_cycles = 100000;
  int     random_seed     = 1;

  function automatic void fail(string message);
    string line;
    line = $sformatf("%0.3f ns, %s: %s", $realtime, phase, message);
    error_count++;
    if (error_count == 1) first_error = line;
    if (error_count <= 8) $display("ERROR %s", line);
  endfunction

  task automatic end_run();
    if (run_ending) return;
    run_ending = 1;
    if (error_count == 0 && run_done) begin
      $display("test %s: every check passed at %0.3f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      if (error_count == 0) first_error = "the run ended before its last check";
      $display("test %s: %0d errors, first at %s", test_name, error_count, first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop shortly after the first failure so that its context still prints
  initial begin
    wait (error_count > 0);
    #(300.0 * clk_period_ns);
    end_run();
  end

  always @(posedge clk) begin
    if (clk_cycle == watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d clk cycles", watchdog_cycles));
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  // The top bit of every entry is set before loading and marks a word that
  // the file did not supply.
  string                case_root = "tests/cases";
  string                case_name = "";
  logic [25:0]          input_words    [MAX_SAMPLES];
  logic [32:0]          residual_words [MAX_SAMPLES];
  logic [SYMBOL_BITS:0] symbol_words   [MAX_BEATS];
  logic [32:0]          user_words     [MAX_SLOTS * USER_WORDS];
  logic [32:0]          count_words    [4];
  logic [32:0]          engine_count_word [1];
  int                   case_samples = 0;
  int                   case_residual_beats = 0;
  int                   case_symbol_beats = 0;
  int                   case_slots = 0;
  int                   symbol_base    [MAX_SLOTS];
  logic [32:0]          settings_words [MAX_SLOTS * 3];

  function automatic void check_length(string file, int length, bit present_last, bit absent_next);
    if (!present_last) fail($sformatf("%s/%s/%s holds fewer than %0d words", case_root, case_name, file, length));
    if (!absent_next)  fail($sformatf("%s/%s/%s holds more than %0d words", case_root, case_name, file, length));
  endfunction

  task automatic load_case(string name);
    string directory;
    int    beats;
    case_name = name;
    directory = {case_root, "/", name};
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      input_words[i]    = {1'b1, 25'd0};
      residual_words[i] = {1'b1, 32'd0};
    end
    for (int i = 0; i < MAX_BEATS; i++) symbol_words[i] = {1'b1, {SYMBOL_BITS{1'b0}}};
    for (int i = 0; i < MAX_SLOTS * USER_WORDS; i++) user_words[i] = {1'b1, 32'd0};
    for (int i = 0; i < 4; i++) count_words[i] = {1'b1, 32'd0};

    // The case must have been written for this engine count
    engine_count_word[0] = {1'b1, 32'd0};
    $readmemh({directory, "/engine_count"}, engine_count_word);
    if (engine_count_word[0] !== 33'(ENGINE_COUNT)) begin
      fail($sformatf("%s was written for %0d engines, the design has %0d", directory, engine_count_word[0][31:0], ENGINE_COUNT));
      return;
    end

    $readmemh({directory, "/counts.hex"}, count_words);
    for (int i = 0; i < 4; i++) begin
      if (count_words[i][32]) begin
        fail($sformatf("%s/counts.hex is missing or short", directory));
        return;
      end
    end
    case_samples        = count_words[0][31:0];
    case_residual_beats = count_words[1][31:0];
    case_symbol_beats   = count_words[2][31:0];
    case_slots          = count_words[3][31:0];
    if (case_samples < 1 || case_samples >= MAX_SAMPLES || case_slots > MAX_SLOTS - 1
        || case_residual_beats != SLOT_SAMPLES * case_slots
        || case_symbol_beats > SLOT_BEATS * case_slots) begin
      fail($sformatf("%s/counts.hex is inconsistent: %0d samples, %0d residual beats, %0d symbol beats, %0d slots",
                     directory, case_samples, case_residual_beats, case_symbol_beats, case_slots));
      return;
    end

    $readmemh({directory, "/input.hex"}, input_words);
    $readmemh({directory, "/residual.hex"}, residual_words);
    $readmemh({directory, "/symbols.hex"}, symbol_words);
    $readmemh({directory, "/users.hex"}, user_words);
    check_length("input.hex", case_samples, !input_words[case_samples - 1][25], input_words[case_samples][25]);
    if (case_slots > 0) begin
      check_length("residual.hex", case_residual_beats, !residual_words[case_residual_beats - 1][32],
                   residual_words[case_residual_beats][32]);
      check_length("users.hex", USER_WORDS * case_slots, !user_words[USER_WORDS * case_slots - 1][32],
                   user_words[USER_WORDS * case_slots][32]);
    end
    if (case_symbol_beats > 0) begin
      check_length("symbols.hex", case_symbol_beats, !symbol_words[case_symbol_beats - 1][SYMBOL_BITS],
                   symbol_words[case_symbol_beats][SYMBOL_BITS]);
    end

    // Slots without users give no beats
    beats = 0;
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      symbol_base[slot] = -1;
      if (slot < case_slots && user_words[slot * USER_WORDS][12:8] != 0) begin
        symbol_base[slot] = beats;
        beats += SLOT_BEATS;
      end
    end
    if (beats != case_symbol_beats) begin
      fail($sformatf("%s: users.hex gives %0d soft-symbol beats, counts.hex %0d", directory, beats, case_symbol_beats));
    end
    $display("case %s: %0d samples, %0d processed slots, %0d soft-symbol beats",
             name, case_samples, case_slots, case_symbol_beats);
  endtask

  // THRESHOLD, LOOP_GAIN and AMPLITUDE_GAIN for every slot of the case
  task automatic load_settings();
    string file;
    file = {case_root, "/", case_name, "/settings.hex"};
    for (int i = 0; i < MAX_SLOTS * 3; i++) settings_words[i] = {1'b1, 32'd0};
    $readmemh(file, settings_words);
    check_length("settings.hex", 3 * case_slots, !settings_words[3 * case_slots - 1][32],
                 settings_words[3 * case_slots][32]);
  endtask

  function automatic int slot_users(int slot);
    return user_words[slot * USER_WORDS][2:0];
  endfunction

  // ==========================================================================
  // Sample source and framing model
  // ==========================================================================

  // Sends are jobs that one process works through in order, so that a job
  // posted while another runs follows it with the same gap.
  localparam int MAX_JOBS = 16;

  int     source_gap        = 0;
  bit     source_gap_random = 0;
  int     source_stalls     = 0;
  int     source_posted     = 0;
  int     source_served     = 0;
  int     job_first         [MAX_JOBS];
  int     job_count         [MAX_JOBS];
  bit     job_last_on_final [MAX_JOBS];
  int     job_slot          [MAX_JOBS];
  int     feed_slot_tag     = -1;
  int     feed_stream_next  = 0;

  // Framing as the specification's capture rules give it, on accepted samples
  int     frame_position        = 0;
  bit     frame_hunting         = 0;
  bit     frame_enable          = 1;
  bit     control_enable        = 1;
  int     expected_frame_errors = 0;

  // One record for every slot that the design must process
  int     record_count = 0;
  int     record_slot          [MAX_RECORDS];
  longint record_last_cycle    [MAX_RECORDS];
  bit     plan_residual_drop   [MAX_RECORDS];
  int     plan_symbol_mode     [MAX_RECORDS];
  int     plan_symbol_ready    [MAX_RECORDS];
  int     residual_queue[$];
  int     symbol_queue[$];
  int     user_queue[$];
  int     expected_residual_drops = 0;

  initial begin
    for (int r = 0; r < MAX_RECORDS; r++) begin
      plan_residual_drop[r] = 0;
      plan_symbol_mode[r]   = SYMBOLS_EXACT;
      plan_symbol_ready[r]  = -1;
    end
  end

  // Slot -1 sends the case's whole stream, whose complete slots are taken
  // in order
  function automatic void post_send(int first, int count, bit last_on_final, int slot);
    int index;
    if (source_posted - source_served >= MAX_JOBS) begin
      fail("too many sends waiting");
      return;
    end
    index = source_posted % MAX_JOBS;
    job_first[index]         = first;
    job_count[index]         = count;
    job_last_on_final[index] = last_on_final;
    job_slot[index]          = slot;
    source_posted++;
  endfunction

  function automatic void feed_stream();
    post_send(0, case_samples, 0, -1);
  endfunction

  function automatic void feed_slot(int slot);
    if (slot >= case_slots || input_words[slot * SLOT_SAMPLES + SLOT_SAMPLES - 1][24] !== 1'b1) begin
      fail($sformatf("case %s has no clean slot %0d to send", case_name, slot));
      return;
    end
    post_send(slot * SLOT_SAMPLES, SLOT_SAMPLES, 0, slot);
  endfunction

  function automatic bit source_idle();
    return source_posted == source_served;
  endfunction

  task automatic wait_source();
    while (!source_idle()) @(posedge clk);
  endtask

  initial begin : sample_source
    logic [25:0] word;
    int          index;
    int          gap;
    forever begin
      if (source_idle()) begin
        do @(posedge clk); while (source_idle());
        #(drive_skew);
      end
      index         = source_served % MAX_JOBS;
      feed_slot_tag = job_slot[index];
      if (job_slot[index] < 0) feed_stream_next = 0;
      for (int i = 0; i < job_count[index]; i++) begin
        word       = input_words[job_first[index] + i];
        smp_tvalid = 1'b1;
        smp_tdata  = word[23:0];
        smp_tlast  = word[24] | (job_last_on_final[index] && i == job_count[index] - 1);
        @(posedge clk);
        while (smp_tready !== 1'b1) begin
          source_stalls++;
          @(posedge clk);
        end
        gap = source_gap_random ? $urandom_range(source_gap, 0) : source_gap;
        #(drive_skew);
        if (gap > 0) begin
          smp_tvalid = 1'b0;
          repeat (gap) @(posedge clk);
          #(drive_skew);
        end
      end
      smp_tvalid = 1'b0;
      source_served++;
    end
  end

  function automatic void add_record();
    int r;
    int slot;
    if (record_count >= MAX_RECORDS) begin
      fail("too many slots for the bench's record table");
      return;
    end
    r = record_count;
    record_count++;
    if (feed_slot_tag >= 0) slot = feed_slot_tag;
    else begin
      slot = feed_stream_next;
      feed_stream_next++;
    end
    if (slot >= case_slots) begin
      fail($sformatf("slot %0d complete at the port, but case %s processes only %0d slots", slot, case_name, case_slots));
      slot = 0;
    end
    record_slot[r]       = slot;
    record_last_cycle[r] = clk_cycle;
    if (plan_residual_drop[r]) expected_residual_drops++;
    else residual_queue.push_back(r);
    if (symbol_base[slot] >= 0) symbol_queue.push_back(r);
    user_queue.push_back(r);
  endfunction

  function automatic void accept_sample();
    if (frame_hunting) begin
      if (smp_tlast) frame_hunting = 0;
      return;
    end
    if (frame_position == 0) frame_enable = control_enable;
    if (smp_tlast && frame_position != SLOT_SAMPLES - 1) begin
      expected_frame_errors++;
      frame_position = 0;
    end else if (!smp_tlast && frame_position == SLOT_SAMPLES - 1) begin
      expected_frame_errors++;
      frame_position = 0;
      frame_hunting  = 1;
    end else if (frame_position == SLOT_SAMPLES - 1) begin
      frame_position = 0;
      if (frame_enable) add_record();
    end else begin
      frame_position++;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1 && smp_tvalid === 1'b1 && smp_tready === 1'b1) accept_sample();
  end

  // ==========================================================================
  // Residual sink and scoreboard
  // ==========================================================================

  int residual_ready_mode = READY_ALWAYS;
  int residual_ready_percent = 60;
  int residual_beat = 0;
  int residual_slots_done = 0;
  bit residual_unexpected = 0;

  function automatic void check_residual_beat();
    int          r;
    int          slot;
    logic [31:0] expected;
    if (residual_queue.size() == 0) begin
      if (!residual_unexpected) fail($sformatf("residual beat 0x%08h with no slot expected", res_tdata));
      residual_unexpected = 1;
      return;
    end
    r        = residual_queue[0];
    slot     = record_slot[r];
    expected = residual_words[slot * SLOT_SAMPLES + residual_beat][31:0];
    if (res_tdata[15:0] !== expected[15:0]) begin
      fail($sformatf("residual slot %0d beat %0d lane I: expected %0d (0x%04h), seen %0d (0x%04h)", slot, residual_beat,
                     $signed(expected[15:0]), expected[15:0], $signed(res_tdata[15:0]), res_tdata[15:0]));
    end else if (res_tdata[31:16] !== expected[31:16]) begin
      fail($sformatf("residual slot %0d beat %0d lane Q: expected %0d (0x%04h), seen %0d (0x%04h)", slot, residual_beat,
                     $signed(expected[31:16]), expected[31:16], $signed(res_tdata[31:16]), res_tdata[31:16]));
    end
    if (res_tlast !== (residual_beat == SLOT_SAMPLES - 1)) begin
      fail($sformatf("residual slot %0d beat %0d lane tlast: expected %0d, seen %b", slot, residual_beat,
                     residual_beat == SLOT_SAMPLES - 1, res_tlast));
    end
    residual_beat++;
    if (residual_beat == SLOT_SAMPLES) begin
      void'(residual_queue.pop_front());
      residual_beat = 0;
      residual_slots_done++;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n === 1'b1 && res_tvalid === 1'b1 && res_tready === 1'b1) check_residual_beat();
    case (residual_ready_mode)
      READY_RANDOM: res_tready <= ($urandom_range(99, 0) < residual_ready_percent);
      READY_LOW:    res_tready <= 1'b0;
      default:      res_tready <= 1'b1;
    endcase
  end

  // ==========================================================================
  // Soft-symbol sink and scoreboard
  // ==========================================================================

  // symbol_slot_cycle counts from the cycle before the first sym_tvalid of a
  // slot, because the beat entered the FIFO no later than that cycle and the
  // FEC contract counts from there.
  int     symbol_ready_mode     = READY_ALWAYS;
  bit     symbol_slot_open      = 0;
  int     symbol_slot_cycle     = 0;
  int     symbol_deficit        = 0;
  int     symbol_beat           = 0;
  int     symbol_received       = 0;
  int     symbol_slots_done     = 0;
  int     observed_symbol_drops = 0;
  int     slot_drops            [MAX_RECORDS];
  int     slot_stalls           [MAX_RECORDS];
  int     symbol_stalls         = 0;
  bit     symbol_unexpected     = 0;

  // The FIFO's write rule, on the beats of the open slot. The final pass
  // delivers one address in every two cycles, so beat j reaches the FIFO in
  // cycle 1 + 2j of symbol_slot_cycle, and beat 0 is the one that opens the
  // slot from the output register.
  localparam int FIFO_WRITE_LIMIT = 16;
  int     fifo_occupancy        = 0;
  int     fifo_kept[$];
  longint slot_cycles_max       = -1;
  int     slot_cycles_measured  = 0;

  function automatic void report_symbol_mismatch(int slot, int beat, logic [SYMBOL_BITS-1:0] expected,
                                                 logic [SYMBOL_BITS-1:0] seen);
    logic [15:0] expected_lane;
    logic [15:0] seen_lane;
    if (expected[SYMBOL_BITS-1 -: ENGINE_COUNT] !== seen[SYMBOL_BITS-1 -: ENGINE_COUNT]) begin
      fail($sformatf("soft symbols slot %0d beat %0d lane tuser: expected %b, seen %b", slot, beat,
                     expected[SYMBOL_BITS-1 -: ENGINE_COUNT], seen[SYMBOL_BITS-1 -: ENGINE_COUNT]));
      return;
    end
    for (int lane = 0; lane < ENGINE_COUNT; lane++) begin
      expected_lane = expected[16 * lane +: 16];
      seen_lane     = seen[16 * lane +: 16];
      if (expected_lane !== seen_lane) begin
        fail($sformatf("soft symbols slot %0d beat %0d lane %0d: expected I %0d Q %0d (0x%04h), seen I %0d Q %0d (0x%04h)",
                       slot, beat, lane, $signed(expected_lane[7:0]), $signed(expected_lane[15:8]), expected_lane,
                       $signed(seen_lane[7:0]), $signed(seen_lane[15:8]), seen_lane));
        return;
      end
    end
  endfunction

  function automatic void close_symbol_slot(int r);
    int     slot;
    int     drops;
    longint cycles;
    slot  = record_slot[r];
    drops = SLOT_BEATS - symbol_received;
    case (plan_symbol_mode[r])
      SYMBOLS_DROPPING: begin
        if (drops == 0) fail($sformatf("soft symbols slot %0d: no beat dropped under a pattern beyond the FEC contract", slot));
      end
      SYMBOLS_BLOCKED: begin
        if (symbol_received != 18) begin
          fail($sformatf("soft symbols slot %0d: %0d beats delivered with sym_tready low through the final pass, expected beats 0 to 16 and 511",
                         slot, symbol_received));
        end
      end
      default: ;
    endcase
    slot_drops[r]  = drops;
    slot_stalls[r] = symbol_stalls;
    symbol_stalls  = 0;
    observed_symbol_drops += drops;
    cycles = clk_cycle - record_last_cycle[r];
    if (cycles > slot_cycles_max) slot_cycles_max = cycles;
    slot_cycles_measured++;
    void'(symbol_queue.pop_front());
    symbol_beat      = 0;
    symbol_received  = 0;
    symbol_slot_open = 0;
    symbol_slots_done++;
  endfunction

  function automatic void check_symbol_beat();
    int                     r;
    int                     slot;
    int                     base;
    int                     target;
    logic [SYMBOL_BITS-1:0] seen;
    logic [SYMBOL_BITS-1:0] expected;
    if (symbol_queue.size() == 0) begin
      if (!symbol_unexpected) fail($sformatf("soft-symbol beat with no slot expected (sym_tuser %b)", sym_tuser));
      symbol_unexpected = 1;
      return;
    end
    r    = symbol_queue[0];
    slot = record_slot[r];
    base = symbol_base[slot];
    seen = {sym_tuser, sym_tdata};
    if (plan_symbol_mode[r] == SYMBOLS_EXACT) begin
      target   = symbol_beat;
      expected = symbol_words[base + target][SYMBOL_BITS-1:0];
      if (seen !== expected) report_symbol_mismatch(slot, target, expected, seen);
      if (sym_tlast !== (target == SLOT_BEATS - 1)) begin
        fail($sformatf("soft symbols slot %0d beat %0d lane tlast: expected %0d, seen %b", slot, target,
                       target == SLOT_BEATS - 1, sym_tlast));
      end
    end else begin
      // Beats may be missing, and exactly those that the write rule keeps
      // arrive, in order
      target = -1;
      if (fifo_kept.size() > 0) target = fifo_kept[0];
      if (target < 0) begin
        fail($sformatf("soft symbols slot %0d: a beat after beat %0d, which the FIFO's write rule does not keep (0x%h)",
                       slot, symbol_beat - 1, seen));
        target = symbol_beat;
      end else begin
        expected = symbol_words[base + target][SYMBOL_BITS-1:0];
        if (seen !== expected) report_symbol_mismatch(slot, target, expected, seen);
        if (sym_tlast !== (target == SLOT_BEATS - 1)) begin
          fail($sformatf("soft symbols slot %0d beat %0d lane tlast: expected %0d, seen %b", slot, target,
                         target == SLOT_BEATS - 1, sym_tlast));
        end
      end
    end
    if (fifo_kept.size() > 0) void'(fifo_kept.pop_front());
    symbol_beat = target + 1;
    symbol_received++;
    if (symbol_beat == SLOT_BEATS) close_symbol_slot(r);
  endfunction

  function automatic int symbol_ready_pattern();
    if (symbol_queue.size() > 0 && plan_symbol_ready[symbol_queue[0]] >= 0) return plan_symbol_ready[symbol_queue[0]];
    return symbol_ready_mode;
  endfunction

  // Twice the contract's deficit (W/2 minus the ready cycles) over the worst
  // window that ends now, which must stay at or below 32.
  function automatic bit symbol_ready_next();
    int k;
    k = symbol_slot_cycle;
    case (symbol_ready_pattern())
      READY_RANDOM:    return ($urandom_range(99, 0) < 70) || (symbol_deficit >= 24);
      READY_LOW:       return 1'b0;
      READY_BLOCKS_32: return symbol_slot_open && ((k / 32) % 2 == 1);
      READY_ALTERNATE: return symbol_slot_open && (k >= 32) && (k % 2 == 0);
      READY_BLOCKS_40: return symbol_slot_open && ((k / 40) % 2 == 1);
      READY_BLOCKED:   return symbol_slot_open && (k >= 1400);
      default:         return 1'b1;
    endcase
  endfunction

  // Occupancy is counted before the arriving beat is written and after the
  // read of the same cycle
  function automatic void fifo_step(int k, bit read);
    int beat;
    bit write;
    beat  = (k - 1) / 2;
    write = 0;
    if (k % 2 == 1 && beat >= 1 && beat < SLOT_BEATS) begin
      write = (fifo_occupancy - int'(read) <= FIFO_WRITE_LIMIT) || (beat == SLOT_BEATS - 1);
      if (write) fifo_kept.push_back(beat);
    end
    fifo_occupancy += int'(write) - int'(read);
  endfunction

  always @(posedge clk) begin
    bit ready;
    bit read;
    if (rst_n === 1'b1) begin
      if (symbol_slot_open) symbol_slot_cycle++;
      else if (sym_tvalid === 1'b1) begin
        symbol_slot_open  = 1;
        symbol_slot_cycle = 2;
        fifo_occupancy    = 1;
        fifo_kept         = {0};
      end
      read = (sym_tvalid === 1'b1 && sym_tready === 1'b1);
      if (symbol_slot_open) fifo_step(symbol_slot_cycle, read);
      if (sym_tvalid === 1'b1 && sym_tready !== 1'b1) symbol_stalls++;
      if (read) check_symbol_beat();
    end
    ready = symbol_ready_next();
    symbol_deficit = (symbol_deficit > 0 ? symbol_deficit : 0) + (ready ? -1 : 1);
    sym_tready <= ready;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam int MAX_TRANSFERS = 8;

  bit          ahb_lock = 0;
  int          xfer_count = 0;
  bit          xfer_select  [MAX_TRANSFERS];
  logic [1:0]  xfer_trans   [MAX_TRANSFERS];
  bit          xfer_write   [MAX_TRANSFERS];
  logic [11:0] xfer_address [MAX_TRANSFERS];
  logic [2:0]  xfer_size    [MAX_TRANSFERS];
  logic [31:0] xfer_wdata   [MAX_TRANSFERS];
  int          xfer_status  [MAX_TRANSFERS];
  logic [31:0] xfer_rdata   [MAX_TRANSFERS];
  longint      xfer_done_edge [MAX_TRANSFERS];
  int          xfer_check     [MAX_TRANSFERS];
  logic [31:0] xfer_expected  [MAX_TRANSFERS];

  localparam int CHECK_NONE = 0;
  localparam int CHECK_OKAY = 1;
  localparam int CHECK_DATA = 2;

  function automatic string register_name(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID:                  return "ID";
      REG_CONTROL:             return "CONTROL";
      REG_STATUS:              return "STATUS";
      REG_IRQ_STATUS:          return "IRQ_STATUS";
      REG_IRQ_ENABLE:          return "IRQ_ENABLE";
      REG_THRESHOLD:           return "THRESHOLD";
      REG_LOOP_GAIN:           return "LOOP_GAIN";
      REG_AMPLITUDE_GAIN:      return "AMPLITUDE_GAIN";
      REG_SLOT_COUNT:          return "SLOT_COUNT";
      REG_SYMBOL_DROP_COUNT:   return "SYMBOL_DROP_COUNT";
      REG_RESIDUAL_DROP_COUNT: return "RESIDUAL_DROP_COUNT";
      REG_FRAME_ERROR_COUNT:   return "FRAME_ERROR_COUNT";
      REG_USERS:               return "USERS";
      default: begin
        if (address >= REG_USER_BASE && address < REG_USER_BASE + 16 * ENGINE_COUNT) begin
          case (address[3:2])
            2'd0:    return $sformatf("USER_POSITION[%0d]", (address - REG_USER_BASE) / 16);
            2'd1:    return $sformatf("USER_FREQUENCY[%0d]", (address - REG_USER_BASE) / 16);
            2'd2:    return $sformatf("USER_AMPLITUDE[%0d]", (address - REG_USER_BASE) / 16);
            default: return $sformatf("USER_METRIC[%0d]", (address - REG_USER_BASE) / 16);
          endcase
        end
        return $sformatf("address 0x%03h", address);
      end
    endcase
  endfunction

  function automatic string status_name(int status);
    case (status)
      XFER_OKAY:      return "OKAY";
      XFER_ERROR:     return "ERROR";
      XFER_ABORTED:   return "aborted by ahb_hresetn";
      XFER_CANCELLED: return "cancelled";
      default:        return "no response";
    endcase
  endfunction

  // Outside its address phase the bus carries junk, so that a slave which
  // samples it at the wrong time is caught.
  function automatic void ahb_drive_idle();
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr  = 12'hA5C ^ hclk_cycle[11:0];
    ahb_hsize  = HSIZE_WORD;
  endfunction

  function automatic void ahb_drive_address(int index);
    ahb_hsel   = xfer_select[index];
    ahb_htrans = xfer_trans[index];
    ahb_hwrite = xfer_write[index];
    ahb_haddr  = xfer_address[index];
    ahb_hsize  = xfer_size[index];
  endfunction

  // The master drives at the falling edge of hclk, which is the AHB-Lite
  // input budget of half a period, and samples at the rising edge. A
  // sequence posted at any other time starts at the next falling edge.
  int ahb_posted = 0;
  int ahb_served = 0;

  initial begin : ahb_master
    int   address_index;
    int   presented;
    int   data_index;
    int   waits;
    logic ready;
    logic response;
    forever begin
      @(negedge hclk);
      if (ahb_posted != ahb_served) begin
        for (int i = 0; i < xfer_count; i++) xfer_status[i] = XFER_PENDING;
        ahb_drive_address(0);
        presented     = 0;
        address_index = 1;
        data_index    = -1;
        waits         = 0;
        while (presented >= 0 || data_index >= 0) begin
          @(posedge hclk);
          if (ahb_hresetn !== 1'b1) begin
            for (int i = 0; i < xfer_count; i++) begin
              if (xfer_status[i] == XFER_PENDING) xfer_status[i] = XFER_ABORTED;
            end
            presented  = -1;
            data_index = -1;
            @(negedge hclk);
            ahb_drive_idle();
            ahb_hwdata = 32'h0BAD_0BAD;
          end else begin
            ready    = ahb_hreadyout;
            response = ahb_hresp;
            if (ready === 1'b1 && data_index >= 0) begin
              xfer_status[data_index]    = (response === 1'b1) ? XFER_ERROR : XFER_OKAY;
              xfer_rdata[data_index]     = ahb_hrdata;
              xfer_done_edge[data_index] = hclk_cycle;
            end
            @(negedge hclk);
            if (ready === 1'b1) begin
              data_index = presented;
              if (data_index >= 0 && xfer_write[data_index]) ahb_hwdata = xfer_wdata[data_index];
              else ahb_hwdata = 32'h0BAD_0BAD ^ {20'd0, hclk_cycle[11:0]};
              if (address_index < xfer_count) begin
                ahb_drive_address(address_index);
                presented = address_index;
                address_index++;
              end else begin
                ahb_drive_idle();
                presented = -1;
              end
              waits = 0;
            end else begin
              // The second ERROR cycle is where a master may cancel what follows
              if (response === 1'b1 && presented >= 0) begin
                for (int i = presented; i < xfer_count; i++) xfer_status[i] = XFER_CANCELLED;
                address_index = xfer_count;
                presented     = -1;
                ahb_drive_idle();
              end
              waits++;
              if (waits == 1000) begin
                fail($sformatf("AHB-Lite transfer to %s held ahb_hreadyout low for 1000 cycles",
                               register_name(xfer_address[data_index])));
                presented  = -1;
                data_index = -1;
                ahb_drive_idle();
              end
            end
          end
        end
        for (int i = 0; i < xfer_count; i++) begin
          if (xfer_check[i] != CHECK_NONE && xfer_status[i] != XFER_OKAY) begin
            fail($sformatf("%s of %s: %s response", xfer_write[i] ? "write" : "read", register_name(xfer_address[i]),
                           status_name(xfer_status[i])));
          end else if (xfer_check[i] == CHECK_DATA && xfer_rdata[i] !== xfer_expected[i]) begin
            fail($sformatf("register %s: expected 0x%08h, read 0x%08h", register_name(xfer_address[i]),
                           xfer_expected[i], xfer_rdata[i]));
          end
        end
        ahb_served = ahb_posted;
      end
    end
  end

  // Runs xfer_* as one pipelined sequence, with the lock held
  task automatic ahb_execute();
    ahb_posted++;
    do @(posedge hclk); while (ahb_served != ahb_posted);
  endtask

  task automatic ahb_acquire();
    do @(posedge hclk); while (ahb_lock);
    ahb_lock = 1;
  endtask

  task automatic ahb_release();
    ahb_lock = 0;
  endtask

  function automatic void xfer_set(int index, bit select, logic [1:0] trans, bit write, logic [11:0] address,
                                   logic [2:0] size, logic [31:0] data);
    xfer_check[index]   = CHECK_NONE;
    xfer_select[index]  = select;
    xfer_trans[index]   = trans;
    xfer_write[index]   = write;
    xfer_address[index] = address;
    xfer_size[index]    = size;
    xfer_wdata[index]   = data;
  endfunction

  // Single transfers, with the lock held by the caller
  task automatic bus_access(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size,
                            output int status, output logic [31:0] read_data);
    xfer_count = 1;
    xfer_set(0, 1, HTRANS_NONSEQ, write, address, size, data);
    ahb_execute();
    status    = xfer_status[0];
    read_data = xfer_rdata[0];
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] value, output int status);
    bus_access(0, address, 32'd0, HSIZE_WORD, status, value);
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] value, output int status);
    logic [31:0] unused;
    bus_access(1, address, value, HSIZE_WORD, status, unused);
  endtask

  // The master compares the response and the data of these
  task automatic bus_expect(logic [11:0] address, logic [31:0] expected);
    xfer_count = 1;
    xfer_set(0, 1, HTRANS_NONSEQ, 0, address, HSIZE_WORD, 32'd0);
    xfer_check[0]    = CHECK_DATA;
    xfer_expected[0] = expected;
    ahb_execute();
  endtask

  task automatic bus_write_checked(logic [11:0] address, logic [31:0] value);
    xfer_count = 1;
    xfer_set(0, 1, HTRANS_NONSEQ, 1, address, HSIZE_WORD, value);
    xfer_check[0] = CHECK_OKAY;
    ahb_execute();
  endtask

  // Single transfers that take the lock
  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    ahb_acquire();
    xfer_count = 1;
    xfer_set(0, 1, HTRANS_NONSEQ, 0, address, HSIZE_WORD, 32'd0);
    xfer_check[0] = CHECK_OKAY;
    ahb_execute();
    value = xfer_rdata[0];
    ahb_release();
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    ahb_acquire();
    bus_write_checked(address, value);
    ahb_release();
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected);
    ahb_acquire();
    bus_expect(address, expected);
    ahb_release();
  endtask

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  // Output streams: TVALID holds and the payload is stable until the transfer
  bit                     res_hold = 0;
  logic [32:0]            res_held;
  bit                     sym_hold = 0;
  logic [SYMBOL_BITS:0]   sym_held;
  int                     core_run_cycles = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      res_hold        <= 0;
      sym_hold        <= 0;
      core_run_cycles <= 0;
    end else begin
      core_run_cycles <= core_run_cycles + 1;
      if (res_hold) begin
        if (res_tvalid !== 1'b1) fail("res_tvalid fell before its transfer");
        else if ({res_tlast, res_tdata} !== res_held) fail("res_tdata or res_tlast changed before the transfer");
      end
      if (sym_hold) begin
        if (sym_tvalid !== 1'b1) fail("sym_tvalid fell before its transfer");
        else if ({sym_tlast, sym_tuser, sym_tdata} !== sym_held) fail("sym_tdata, sym_tuser or sym_tlast changed before the transfer");
      end
      res_hold <= (res_tvalid === 1'b1) && (res_tready !== 1'b1);
      res_held <= {res_tlast, res_tdata};
      sym_hold <= (sym_tvalid === 1'b1) && (sym_tready !== 1'b1);
      sym_held <= {sym_tlast, sym_tuser, sym_tdata};
      if (core_run_cycles > 4) begin
        if ($isunknown({smp_tready, res_tvalid, sym_tvalid})) fail("unknown value on smp_tready, res_tvalid or sym_tvalid");
        if (res_tvalid === 1'b1 && $isunknown({res_tlast, res_tdata})) fail("unknown residual payload");
        if (sym_tvalid === 1'b1 && $isunknown({sym_tlast, sym_tuser, sym_tdata})) fail("unknown soft-symbol payload");
      end
    end
  end

  // No port accepts or offers a transfer while the core is in reset, which
  // is judged from the first clk edge in reset so that a reset applied from
  // the start of the run has acted.
  int core_reset_edges = 0;

  always @(posedge clk) core_reset_edges <= (rst_n === 1'b0) ? core_reset_edges + 1 : 0;

  always @(negedge clk) begin
    if (rst_n === 1'b0 && core_reset_edges > 0) begin
      if (smp_tready !== 1'b0) fail($sformatf("smp_tready is %b while rst_n is asserted", smp_tready));
      if (res_tvalid !== 1'b0) fail($sformatf("res_tvalid is %b while rst_n is asserted", res_tvalid));
      if (sym_tvalid !== 1'b0) fail($sformatf("sym_tvalid is %b while rst_n is asserted", sym_tvalid));
    end
  end

  // AHB-Lite responses
  bit ahb_error_first = 0;
  bit ahb_idle_phase  = 0;
  int ahb_reset_edges = 0;
  int ahb_run_edges   = 0;

  always @(posedge hclk) begin
    if (ahb_hresetn !== 1'b1) begin
      ahb_error_first <= 0;
      ahb_idle_phase  <= 0;
      ahb_reset_edges <= ahb_reset_edges + 1;
      ahb_run_edges   <= 0;
    end else begin
      ahb_reset_edges <= 0;
      ahb_run_edges   <= ahb_run_edges + 1;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("unknown value on ahb_hreadyout or ahb_hresp");
      if (ahb_error_first && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)) begin
        fail("the first ERROR cycle was not followed by ahb_hresp and ahb_hreadyout both high");
      end
      if (!ahb_error_first && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) fail("single-cycle ERROR response");
      if (ahb_idle_phase && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
        fail("an IDLE or BUSY transfer got no zero-wait OKAY");
      end
      ahb_error_first <= (ahb_hreadyout === 1'b0) && (ahb_hresp === 1'b1);
      if (ahb_hreadyout === 1'b1) begin
        ahb_idle_phase <= ahb_hsel && (ahb_htrans == HTRANS_IDLE || ahb_htrans == HTRANS_BUSY);
      end
      if (ahb_run_edges > 4 && rst_n === 1'b1 && $isunknown(irq)) fail("unknown value on irq");
    end
  end

  always @(negedge hclk) begin
    if (ahb_hresetn === 1'b0 && ahb_reset_edges > 0) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("ahb_hreadyout %b and ahb_hresp %b while ahb_hresetn is asserted", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // ==========================================================================
  // Published parameter sets
  // ==========================================================================

  // Polls SLOT_COUNT and compares USERS and every USER register with the
  // case after each slot. A read-out that a reset overlaps is discarded.
  bit monitor_enable  = 0;
  bit monitor_started = 0;
  int published_count = 0;
  int reset_epoch     = 0;

  function automatic logic [11:0] user_address(int index);
    if (index == 0) return REG_USERS;
    return REG_USER_BASE + 12'(16 * ((index - 1) / 4) + 4 * ((index - 1) % 4));
  endfunction

  function automatic void check_published(logic [31:0] count, logic [31:0] words [USER_WORDS], longint old_cycle,
                                         longint new_cycle);
    int          r;
    int          slot;
    logic [31:0] expected;
    if (count != published_count + 1) begin
      fail($sformatf("SLOT_COUNT went from %0d to %0d, so a published parameter set was missed", published_count, count));
    end
    published_count = count;
    if (user_queue.size() == 0) begin
      fail($sformatf("slot %0d published, but no processed slot was expected", count));
      return;
    end
    r    = user_queue.pop_front();
    slot = record_slot[r];
    check_idle_engines(slot, old_cycle, new_cycle);
    for (int i = 0; i < USER_WORDS; i++) begin
      expected = user_words[slot * USER_WORDS + i][31:0];
      if (words[i] !== expected) begin
        fail($sformatf("published set of slot %0d, register %s: expected 0x%08h, read 0x%08h",
                       slot, register_name(user_address(i)), expected, words[i]));
        return;
      end
    end
  endfunction

  // old_cycle is the start of the last poll that still read the previous
  // SLOT_COUNT, and new_cycle the end of the poll that read the increment.
  task automatic user_monitor();
    logic [31:0] count;
    logic [31:0] again;
    logic [31:0] words [USER_WORDS];
    int          status;
    int          epoch;
    bit          good;
    longint      poll_cycle;
    longint      old_cycle;
    longint      new_cycle;
    int          old_epoch;
    old_cycle = -1;
    old_epoch = -1;
    forever begin
      repeat (32) @(posedge hclk);
      if (!monitor_enable || rst_n !== 1'b1 || ahb_hresetn !== 1'b1) continue;
      ahb_acquire();
      epoch      = reset_epoch;
      poll_cycle = clk_cycle;
      bus_read(REG_SLOT_COUNT, count, status);
      new_cycle  = clk_cycle;
      if (status == XFER_OKAY && epoch == reset_epoch && count == published_count) begin
        old_cycle = poll_cycle;
        old_epoch = epoch;
      end
      if (status == XFER_OKAY && epoch == reset_epoch && count != published_count) begin
        if (old_epoch != epoch) old_cycle = -1;
        good = 1;
        for (int i = 0; i < USER_WORDS; i++) begin
          bus_read(user_address(i), words[i], status);
          if (status != XFER_OKAY) good = 0;
        end
        bus_read(REG_SLOT_COUNT, again, status);
        if (status != XFER_OKAY) good = 0;
        if (good && epoch == reset_epoch) begin
          if (again != count) fail($sformatf("SLOT_COUNT moved from %0d to %0d during the read-out", count, again));
          else check_published(count, words, old_cycle, new_cycle);
        end
      end
      ahb_release();
    end
  endtask

  task automatic start_user_monitor();
    monitor_enable = 1;
    if (!monitor_started) begin
      monitor_started = 1;
      fork
        user_monitor();
      join_none
    end
  endtask

  // ==========================================================================
  // Engine clock gates
  // ==========================================================================

  // An engine without a user has its clock gated off for every pass of the
  // slot. The passes fill at least the last 4,096 cycles before the slot is
  // published, so a published slot's idle engines must show no edge from
  // 4,096 cycles before the poll that read the increment to the start of the
  // poll before it. The monitors look inside the design, so they are bound
  // only when CONGER_CLOCK_GATE_CHECK is defined, on the RTL or a netlist
  // that keeps the clock gate cells.
  localparam int GATE_HISTORY     = 16384;
  localparam int SLOT_PASS_CYCLES = 4 * SLOT_SAMPLES;
  localparam int SEED_MARGIN      = 128;
  localparam int GATE_WINDOW_MIN  = 1024;

  longint gate_history [ENGINE_COUNT][GATE_HISTORY];
  longint core_reset_cycle    = 0;
  int     gate_slots_idle     = 0;
  int     gate_slots_checked  = 0;
  int     gate_windows_short  = 0;

  always @(posedge clk) begin
    for (int e = 0; e < ENGINE_COUNT; e++) gate_history[e][clk_cycle % GATE_HISTORY] = engine_clock_activity::edges[e];
  end

  always @(rst_n) core_reset_cycle = clk_cycle;

  function automatic bit gate_check_enabled();
`ifdef CONGER_CLOCK_GATE_CHECK
    return 1;
`else
    return 0;
`endif
  endfunction

  function automatic void check_idle_engines(int slot, longint old_cycle, longint new_cycle);
    logic [ENGINE_COUNT-1:0] mask;
    longint                  first;
    longint                  last;
    longint                  edges;
    mask = user_words[slot * USER_WORDS][8 +: ENGINE_COUNT];
    if (&mask || !gate_check_enabled()) return;
    gate_slots_idle++;
    first = new_cycle - SLOT_PASS_CYCLES;
    last  = old_cycle - SEED_MARGIN;
    if (old_cycle < 0 || last - first < GATE_WINDOW_MIN || first <= core_reset_cycle
        || clk_cycle - first >= GATE_HISTORY) begin
      gate_windows_short++;
      return;
    end
    gate_slots_checked++;
    for (int e = 0; e < ENGINE_COUNT; e++) begin
      if (mask[e]) continue;
      edges = gate_history[e][last % GATE_HISTORY] - gate_history[e][first % GATE_HISTORY];
      if (edges != 0) begin
        fail($sformatf("engine %0d holds no user in slot %0d, but its gated clock rose %0d times in clk cycles %0d to %0d",
                       e, slot, edges, first, last));
      end
    end
  endfunction

  function automatic void report_engine_gates();
    int found;
    if (!gate_check_enabled()) begin
      $display("engine clock gates: not checked, CONGER_CLOCK_GATE_CHECK is not defined");
      return;
    end
    found = 0;
    for (int e = 0; e < engine_clock_activity::MAX_ENGINES; e++) found += int'(engine_clock_activity::engine_bound[e]);
    if (found != ENGINE_COUNT) begin
      fail($sformatf("%0d clock gate cells found, %0d of them in the %0d engines", engine_clock_activity::gates_bound,
                     found, ENGINE_COUNT));
    end
    if (gate_slots_idle > 0 && gate_slots_checked == 0) fail("no slot with an idle engine was checked for a stopped clock");
    $display("engine clock gates: %0d of %0d published slots with an idle engine checked, %0d windows too short",
             gate_slots_checked, gate_slots_idle, gate_windows_short);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Work in flight is lost with the core reset, so expectations restart
  int slot_done_base     = 0;
  int symbol_drop_base   = 0;
  int residual_drop_base = 0;
  int frame_error_base   = 0;

  always @(negedge rst_n) begin
    reset_epoch++;
    residual_queue.delete();
    symbol_queue.delete();
    user_queue.delete();
    frame_position          = 0;
    frame_hunting           = 0;
    control_enable          = 1;
    expected_frame_errors   = 0;
    expected_residual_drops = 0;
    residual_beat           = 0;
    symbol_beat             = 0;
    symbol_received         = 0;
    symbol_slot_open        = 0;
    fifo_occupancy          = 0;
    fifo_kept.delete();
    observed_symbol_drops   = 0;
    published_count         = 0;
    slot_done_base          = 0;
    symbol_drop_base        = 0;
    residual_drop_base      = 0;
    frame_error_base        = 0;
  end

  // rst_n is asserted and released between clock edges
  task automatic pulse_core_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // The fabric asserts and releases ahb_hresetn on hclk edges
  task automatic pulse_bus_reset(int cycles);
    ahb_hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(drive_skew);
    ahb_hresetn = 1'b1;
  endtask

  // Both resets from the start of the run, at exactly their minimum if asked
  task automatic initial_reset(bit minimum);
    fork
      begin
        #(minimum ? core_reset_ns + 0.137 : core_reset_ns + 40.137);
        rst_n = 1'b1;
      end
      begin
        repeat (minimum ? 8 : 10) @(posedge hclk);
        #(drive_skew);
        ahb_hresetn = 1'b1;
      end
    join
    repeat (6) @(posedge hclk);
  endtask

  // ==========================================================================
  // Common checks
  // ==========================================================================

  function automatic logic [31:0] expected_irq_status();
    logic [31:0] bits;
    bits = '0;
    bits[IRQ_SLOT_DONE]     = published_count > slot_done_base;
    bits[IRQ_SYMBOL_DROP]   = observed_symbol_drops > symbol_drop_base;
    bits[IRQ_RESIDUAL_DROP] = expected_residual_drops > residual_drop_base;
    bits[IRQ_FRAME_ERROR]   = expected_frame_errors > frame_error_base;
    return bits;
  endfunction

  task automatic wait_outputs();
    phase = "waiting for the expected outputs";
    while (residual_queue.size() > 0 || symbol_queue.size() > 0 || user_queue.size() > 0 || !source_idle()) begin
      @(posedge clk);
    end
  endtask

  // The design must be idle once every expected output is out, so a slot
  // that should have been discarded shows up here as BUSY.
  task automatic wait_idle();
    logic [31:0] status_value;
    int          polls;
    phase = "waiting for STATUS to read idle";
    polls = 0;
    do begin
      repeat (20) @(posedge hclk);
      reg_read(REG_STATUS, status_value);
      polls++;
    end while (status_value != 0 && polls < 40);
    if (status_value != 0) fail($sformatf("STATUS reads 0x%08h after the last expected output", status_value));
  endtask

  task automatic check_irq_pin();
    logic [31:0] status_value;
    logic [31:0] enable_value;
    reg_read(REG_IRQ_STATUS, status_value);
    reg_read(REG_IRQ_ENABLE, enable_value);
    repeat (4) @(posedge hclk);
    if (irq !== ((status_value & enable_value & 32'hF) != 0)) begin
      fail($sformatf("irq is %b with IRQ_STATUS 0x%08h and IRQ_ENABLE 0x%08h", irq, status_value, enable_value));
    end
  endtask

  task automatic final_checks();
    wait_outputs();
    wait_idle();
    phase = "final register checks";
    reg_expect(REG_SLOT_COUNT, published_count);
    reg_expect(REG_FRAME_ERROR_COUNT, expected_frame_errors);
    reg_expect(REG_SYMBOL_DROP_COUNT, observed_symbol_drops);
    reg_expect(REG_RESIDUAL_DROP_COUNT, expected_residual_drops);
    reg_expect(REG_IRQ_STATUS, expected_irq_status());
    check_irq_pin();
    report_engine_gates();
    $display("%0d slots processed, %0d residual slots and %0d soft-symbol slots compared, %0d frame errors, %0d beats dropped",
             published_count, residual_slots_done, symbol_slots_done, expected_frame_errors, observed_symbol_drops);
  endtask

  // Every mapped register in address order: the thirteen at 0x000 to
  // 0x030, then the USER registers
  localparam int REGISTER_COUNT = 13 + 4 * ENGINE_COUNT;

  function automatic logic [11:0] register_address(int index);
    if (index < 13) return 12'(4 * index);
    return REG_USER_BASE + 12'(4 * (index - 13));
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      REG_ID:             return ID_VALUE;
      REG_CONTROL:        return CONTROL_RESET;
      REG_THRESHOLD:      return THRESHOLD_RESET;
      REG_LOOP_GAIN:      return LOOP_GAIN_RESET;
      REG_AMPLITUDE_GAIN: return AMPLITUDE_GAIN_RESET;
      default:            return 32'd0;
    endcase
  endfunction

  function automatic bit read_only(logic [11:0] address);
    return !(address == REG_CONTROL || address == REG_IRQ_STATUS || address == REG_IRQ_ENABLE
             || address == REG_THRESHOLD || address == REG_LOOP_GAIN || address == REG_AMPLITUDE_GAIN);
  endfunction

  task automatic check_register_defaults();
    for (int i = 0; i < REGISTER_COUNT; i++) reg_expect(register_address(i), reset_value(register_address(i)));
  endtask

  // Configuration registers, read and compared under a lock already held
  task automatic bus_expect_configuration(logic [31:0] control, logic [31:0] irq_enable, logic [31:0] threshold,
                                          logic [31:0] loop_gain, logic [31:0] amplitude_gain);
    bus_expect(REG_CONTROL, control);
    bus_expect(REG_IRQ_ENABLE, irq_enable);
    bus_expect(REG_THRESHOLD, threshold);
    bus_expect(REG_LOOP_GAIN, loop_gain);
    bus_expect(REG_AMPLITUDE_GAIN, amplitude_gain);
  endtask

  // Length of one register read as the master sees it
  task automatic measure_access(output real length_ns, output int length_edges);
    logic [31:0] value;
    int          status;
    real         start;
    longint      start_edge;
    ahb_acquire();
    start      = $realtime;
    start_edge = hclk_cycle;
    bus_read(REG_CONTROL, value, status);
    length_ns    = $realtime - start;
    length_edges = int'(hclk_cycle - start_edge);
    ahb_release();
    if (status != XFER_OKAY) fail($sformatf("reference read: %s response", status_name(status)));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_basic();
    watchdog_cycles = 60000;
    load_case("basic");
    initial_reset(0);

    phase = "register read-back";
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, CONTROL_RESET);
    reg_expect(REG_THRESHOLD, THRESHOLD_RESET);
    reg_write(REG_THRESHOLD, 32'h0005_A5A5);
    reg_expect(REG_THRESHOLD, 32'h0005_A5A5);
    reg_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(REG_THRESHOLD, 32'h0007_FFFF);
    reg_write(REG_THRESHOLD, THRESHOLD_RESET);
    reg_expect(REG_THRESHOLD, THRESHOLD_RESET);
    reg_write(REG_CONTROL, CONTROL_RESET);
    reg_expect(REG_CONTROL, CONTROL_RESET);

    // Full-rate source, so capture also runs into a full sample buffer
    phase = "basic slots";
    start_user_monitor();
    residual_ready_mode = READY_RANDOM;
    symbol_ready_mode   = READY_RANDOM;
    source_gap          = 0;
    feed_stream();
    final_checks();
  endtask

  task automatic test_collision();
    watchdog_cycles = 60000;
    load_case(COLLISION_CASE);
    initial_reset(0);
    if (slot_users(0) != ENGINE_COUNT) fail($sformatf("case %s seeds %0d users in slot 0", COLLISION_CASE, slot_users(0)));

    phase = "colliding users";
    start_user_monitor();
    residual_ready_mode = READY_RANDOM;
    symbol_ready_mode   = READY_RANDOM;
    source_gap          = 4;
    source_gap_random   = 1;
    feed_stream();
    final_checks();
  endtask

  task automatic test_users();
    watchdog_cycles = 60000;
    load_case("users");
    initial_reset(0);
    // Bursts of 4, 2, 1 and 0 users, seeded up to the engine count
    if (case_slots < 4 || slot_users(0) != ((ENGINE_COUNT < 4) ? ENGINE_COUNT : 4) ||
        slot_users(1) != ((ENGINE_COUNT < 2) ? ENGINE_COUNT : 2) || slot_users(2) != 1 || slot_users(3) != 0) begin
      fail("case users does not seed 4, 2, 1 and 0 users, up to the engine count, in its first four slots");
    end

    phase = "falling user count";
    start_user_monitor();
    residual_ready_mode = READY_RANDOM;
    symbol_ready_mode   = READY_RANDOM;
    source_gap          = 4;
    feed_stream();
    final_checks();
  endtask

  task automatic test_acquisition();
    logic [8:0] strong_start;
    logic [8:0] weak_start;
    watchdog_cycles = 90000;
    load_case("acquisition");
    initial_reset(0);
    // A strong burst two samples ahead of a weak one and a burst whose UW
    // halves are over a quarter turn apart seed two users each. The full-scale
    // UW seeds one, since its side lobes stay below the side-lobe level.
    if (case_slots < 9 || slot_users(0) != 1 || slot_users(1) != 2 || slot_users(2) != 1
        || slot_users(3) != 2 || slot_users(4) != 2 || slot_users(5) != 1 || slot_users(6) != 2
        || slot_users(7) != 2 || slot_users(8) != 2) begin
      fail("case acquisition does not seed one, two, one, two, two, one, two, two and two users in its nine slots");
    end

    // In the seventh slot the burst at 78 seeds engine 0 and the weak burst at 0
    // engine 1, ahead of the strong burst's UW side lobes at 66 and 46
    strong_start = user_words[6 * USER_WORDS + 1][8:0];
    weak_start   = user_words[6 * USER_WORDS + 5][8:0];
    if (strong_start != 9'd39 || weak_start != 9'd0) begin
      fail($sformatf("case acquisition seeds start addresses %0d and %0d in its side-lobe slot, not the bursts' 39 and 0",
                     strong_start, weak_start));
    end

    // In the eighth slot the burst at 10 is ranked first, since its P exceeds
    // that of the burst at 50 by less than 4,096
    strong_start = user_words[7 * USER_WORDS + 1][8:0];
    weak_start   = user_words[7 * USER_WORDS + 5][8:0];
    if (strong_start != 9'd5 || weak_start != 9'd25) begin
      fail($sformatf("case acquisition seeds start addresses %0d and %0d in its ranking slot, not 5 and 25",
                     strong_start, weak_start));
    end

    // In the last slot the burst at 70 outranks the bursts at 48 and 28 while
    // the early burst at 4 holds the list's last place
    strong_start = user_words[8 * USER_WORDS + 1][8:0];
    weak_start   = user_words[8 * USER_WORDS + 5][8:0];
    if (strong_start != 9'd35 || weak_start != 9'd24) begin
      fail($sformatf("case acquisition seeds start addresses %0d and %0d in its last slot, not 35 and 24",
                     strong_start, weak_start));
    end

    phase = "acquisition slots";
    start_user_monitor();
    residual_ready_mode = READY_ALWAYS;
    symbol_ready_mode   = READY_ALWAYS;
    source_gap          = 2;
    feed_stream();
    final_checks();
  endtask

  task automatic test_workload();
    watchdog_cycles = 80000;
    load_case("workload");
    initial_reset(0);

    // One sample in five cycles, back to back, both sinks always ready
    phase = "workload";
    start_user_monitor();
    residual_ready_mode = READY_ALWAYS;
    symbol_ready_mode   = READY_ALWAYS;
    source_gap          = 4;
    source_stalls       = 0;
    feed_stream();
    final_checks();
    if (source_stalls != 0) fail($sformatf("smp_tready was low in %0d cycles at the workload rate", source_stalls));
    if (slot_cycles_measured != case_symbol_beats / SLOT_BEATS || slot_cycles_max < 0) begin
      fail($sformatf("slot time measured on %0d of %0d slots with users", slot_cycles_measured, case_symbol_beats / SLOT_BEATS));
    end else begin
      $display("FIGURE slot_cycles %0d", slot_cycles_max);
      if (slot_cycles_max > SLOT_CYCLES) fail($sformatf("slot time %0d cycles exceeds %0d", slot_cycles_max, SLOT_CYCLES));
    end
  endtask

  task automatic test_fec_stall();
    logic [31:0] value;
    watchdog_cycles = 60000;
    load_case(COLLISION_CASE);
    initial_reset(0);

    // The same slot four times: two patterns at the contract's limit, then
    // one just beyond it and one that holds sym_tready low for a whole pass
    plan_symbol_ready[0] = READY_BLOCKS_32;
    plan_symbol_ready[1] = READY_ALTERNATE;
    plan_symbol_ready[2] = READY_BLOCKS_40;
    plan_symbol_mode[2]  = SYMBOLS_DROPPING;
    plan_symbol_ready[3] = READY_BLOCKED;
    plan_symbol_mode[3]  = SYMBOLS_BLOCKED;

    phase = "soft-symbol stalls";
    start_user_monitor();
    residual_ready_mode = READY_ALWAYS;
    source_gap          = 4;
    for (int i = 0; i < 4; i++) feed_slot(0);

    phase = "stalls within the FEC contract";
    while (symbol_slots_done < 2) @(posedge clk);
    reg_expect(REG_SYMBOL_DROP_COUNT, 32'd0);
    reg_read(REG_IRQ_STATUS, value);
    if (value[IRQ_SYMBOL_DROP]) fail("IRQ_STATUS.SYMBOL_DROP set by stalls within the FEC contract");

    phase = "stalls beyond the FEC contract";
    final_checks();
    for (int r = 0; r < 4; r++) begin
      $display("soft-symbol slot %0d: %0d cycles with sym_tvalid high and sym_tready low, %0d beats dropped",
               r, slot_stalls[r], slot_drops[r]);
    end
  endtask

  task automatic test_residual_stall();
    logic [31:0] value;
    watchdog_cycles = 80000;
    load_case("workload");
    initial_reset(0);
    if (case_slots < 4) fail("case workload holds fewer than four slots");

    // Two slots fill both residual buffers, so the third slot's residual
    // has nowhere to go
    plan_residual_drop[2] = 1;
    phase = "residual held";
    start_user_monitor();
    residual_ready_mode = READY_LOW;
    symbol_ready_mode   = READY_ALWAYS;
    source_gap          = 4;
    for (int i = 0; i < 4; i++) feed_slot(i);

    while (published_count < 3) @(posedge clk);
    phase = "residual dropped";
    reg_expect(REG_RESIDUAL_DROP_COUNT, 32'd1);
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_RESIDUAL_DROP]) fail($sformatf("IRQ_STATUS 0x%08h lacks RESIDUAL_DROP after a dropped residual", value));
    reg_read(REG_STATUS, value);
    if (!value[4]) fail($sformatf("STATUS 0x%08h lacks RESIDUAL_PENDING while both residual buffers are full", value));
    if (residual_slots_done != 0) fail("residual beats went out while res_tready was low");

    // The held slots drain in order, then the fourth slot's residual
    phase = "residual drain";
    residual_ready_mode = READY_RANDOM;
    residual_ready_percent = 80;
    final_checks();
  endtask

  task automatic test_framing();
    watchdog_cycles = 100000;
    load_case("framing");
    initial_reset(0);

    phase = "misframed slots";
    start_user_monitor();
    residual_ready_mode = READY_RANDOM;
    symbol_ready_mode   = READY_RANDOM;
    source_gap          = 0;
    feed_stream();
    final_checks();
    if (record_count != case_slots) fail($sformatf("%0d slots framed at the port, the case processes %0d", record_count, case_slots));
    if (expected_frame_errors == 0) fail("case framing holds no framing error");
  endtask

  // rst_n over one register access, swept across every cycle of the bridge
  task automatic sweep_core_reset();
    real         length_ns;
    int          length_edges;
    real         offset;
    real         step;
    int          points;
    bit          write;
    logic [31:0] held_value;
    logic [31:0] written_value;
    logic [31:0] value;
    int          status;
    int          okay_count;
    int          error_count_sweep;
    bit          pulse_done;

    measure_access(length_ns, length_edges);
    step       = 0.75 * clk_period_ns;
    points     = int'((length_ns + 2.0 * hclk_period_ns + 3.0 * clk_period_ns) / step) + 1;
    okay_count = 0;
    error_count_sweep = 0;
    // A write and a read at every offset, from two hclk cycles before the
    // address phase, so that the core reset synchronizer also falls while a
    // write waits for its data phase
    for (int i = 0; i < 2 * points; i++) begin
      offset = -2.5 * hclk_period_ns + (i / 2) * step + 0.113;
      write  = (i % 2 == 0);
      held_value = 32'h0001_0000 + 32'h111 * i;
      written_value = 32'h0004_0000 + 32'h222 * i;
      phase  = $sformatf("rst_n at %0.2f ns into a %s of THRESHOLD", offset, write ? "write" : "read");
      reg_write(REG_THRESHOLD, held_value);

      ahb_acquire();
      pulse_done = 0;
      fork
        begin
          #(3.0 * hclk_period_ns + offset);
          pulse_core_reset(core_reset_ns);
          pulse_done = 1;
        end
      join_none
      repeat (2) @(posedge hclk);
      bus_access(write, REG_THRESHOLD, written_value, HSIZE_WORD, status, value);
      if (status == XFER_OKAY) okay_count++;
      else if (status == XFER_ERROR) error_count_sweep++;
      else fail($sformatf("access caught by rst_n ended as %s", status_name(status)));
      if (!write && status == XFER_OKAY && value !== held_value) begin
        fail($sformatf("read caught by rst_n returned OKAY with 0x%08h, THRESHOLD held 0x%08h", value, held_value));
      end
      while (!pulse_done) @(posedge hclk);
      repeat (5) @(posedge hclk);

      // Nothing survives the reset, and nothing is performed after it
      bus_expect(REG_THRESHOLD, THRESHOLD_RESET);
      bus_expect_configuration(CONTROL_RESET, 32'd0, THRESHOLD_RESET, LOOP_GAIN_RESET, AMPLITUDE_GAIN_RESET);
      bus_expect(REG_SLOT_COUNT, 32'd0);
      ahb_release();
    end
    $display("rst_n swept over a %0.1f ns access at %0d points, a write and a read at each: %0d OKAY, %0d ERROR",
             length_ns, points, okay_count, error_count_sweep);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int          status;
    real         release_time;
    bit          first_okay;
    watchdog_cycles = 60000;
    load_case("basic");
    initial_reset(0);
    start_user_monitor();
    residual_ready_mode = READY_RANDOM;
    symbol_ready_mode   = READY_RANDOM;

    // Slot 0 sends its outputs while the next slot is half captured
    phase = "traffic before the core reset";
    source_gap = 0;
    feed_slot(0);
    wait_source();
    repeat (3000) @(posedge clk);
    source_gap = 4;
    feed_slot(case_slots > 1 ? 1 : 0);
    while (!(residual_queue.size() > 0 && residual_beat >= 300)) @(posedge clk);
    if (frame_position == 0 || frame_hunting) fail("the source is not in mid-slot at the core reset");

    phase = "core reset in mid-traffic";
    ahb_acquire();
    #(0.29);
    pulse_core_reset(core_reset_ns);

    // First hclk cycle after the release: ERROR means not performed. An
    // access that starts two clk and three hclk cycles after the release
    // completes normally.
    phase = "access in the first hclk cycle after rst_n";
    release_time = $realtime;
    bus_write(REG_IRQ_ENABLE, 32'h5, status);
    if (status != XFER_OKAY && status != XFER_ERROR) fail($sformatf("write after rst_n: %s", status_name(status)));
    first_okay = (status == XFER_OKAY);
    while ($realtime < release_time + 2.0 * clk_period_ns + 2.5 * hclk_period_ns) @(posedge hclk);
    bus_read(REG_ID, value, status);
    if (status != XFER_OKAY || value !== ID_VALUE) begin
      fail($sformatf("read of ID starting %0.1f ns after rst_n: %s, 0x%08h", $realtime + 0.5 * hclk_period_ns - release_time,
                     status_name(status), value));
    end
    bus_expect(REG_IRQ_ENABLE, first_okay ? 32'h5 : 32'h0);
    bus_write(REG_IRQ_ENABLE, 32'h0, status);
    ahb_release();
    $display("write in the first hclk cycle after rst_n: %s", first_okay ? "OKAY" : "ERROR");

    // The channelizer's half slot is discarded by framing
    phase = "traffic after the core reset";
    wait_source();
    if (expected_frame_errors != 1) fail("the slot cut by the core reset did not end in a framing error");
    feed_slot(case_slots > 2 ? 2 : 0);
    final_checks();

    phase = "rst_n over a register access";
    sweep_core_reset();

    phase = "traffic after the reset sweep";
    feed_slot(0);
    final_checks();
  endtask

  // ahb_hresetn over one register access, one point for every hclk cycle,
  // with an access in the first cycle after each release
  task automatic sweep_bus_reset();
    real         length_ns;
    int          length_edges;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] irq_enable;
    logic [31:0] irq_enable_now;
    logic [31:0] value;
    int          status;
    int          kind;
    int          performed;
    int          dropped;
    int          start_records;

    measure_access(length_ns, length_edges);
    performed      = 0;
    dropped        = 0;
    start_records  = record_count;
    irq_enable_now = 32'd0;
    for (int i = 0; i <= length_edges + 2; i++) begin
      kind = i % 3;
      case (kind)
        0: begin address = REG_THRESHOLD;      old_value = THRESHOLD_RESET;      new_value = 32'h0001_2340 + i; end
        1: begin address = REG_AMPLITUDE_GAIN; old_value = AMPLITUDE_GAIN_RESET; new_value = 32'h0000_1200 + i; end
        default: begin address = REG_SLOT_COUNT; old_value = 32'd0; new_value = 32'd0; end
      endcase
      irq_enable = 32'(i % 8 + 8);
      phase = $sformatf("ahb_hresetn from hclk edge %0d of a %s of %s", i, kind == 2 ? "read" : "write",
                        register_name(address));

      ahb_acquire();
      fork
        bus_access(kind != 2, address, new_value, HSIZE_WORD, status, value);
        begin
          repeat (i) @(posedge hclk);
          #(drive_skew);
          pulse_bus_reset(8);
        end
      join
      // First hclk cycle after the release: a write that must land, or a
      // read that a stale acknowledge would answer with old data
      if (kind != 2) begin
        bus_write(REG_IRQ_ENABLE, irq_enable, status);
        if (status != XFER_OKAY) fail($sformatf("write in the first hclk cycle after ahb_hresetn: %s", status_name(status)));
        irq_enable_now = irq_enable;
      end else begin
        bus_read(REG_ID, value, status);
        if (status != XFER_OKAY || value !== ID_VALUE) begin
          fail($sformatf("read of ID in the first hclk cycle after ahb_hresetn: %s, 0x%08h", status_name(status), value));
        end
      end

      // The caught access is performed whole or not at all
      if (kind != 2) begin
        bus_read(address, value, status);
        if (status != XFER_OKAY) fail($sformatf("read of %s after ahb_hresetn: %s", register_name(address), status_name(status)));
        else if (value === new_value) performed++;
        else if (value === old_value) dropped++;
        else fail($sformatf("%s reads 0x%08h after a write of 0x%08h caught by ahb_hresetn, it held 0x%08h",
                            register_name(address), value, new_value, old_value));
        bus_write(address, old_value, status);
      end
      bus_expect_configuration(CONTROL_RESET, irq_enable_now, THRESHOLD_RESET, LOOP_GAIN_RESET, AMPLITUDE_GAIN_RESET);
      ahb_release();
    end
    reg_write(REG_IRQ_ENABLE, 32'd0);

    // A THRESHOLD written in the sweep must not reach a slot's position 0
    if (record_count != start_records || frame_position > SLOT_SAMPLES - 64) begin
      fail("the bus reset sweep ran into the next slot's position 0");
    end
    $display("ahb_hresetn swept over a %0d-edge access: %0d writes performed, %0d dropped", length_edges, performed, dropped);
  endtask

  task automatic test_bus_reset();
    int status;
    watchdog_cycles = 60000;
    load_case("basic");
    initial_reset(0);
    if (case_slots < 2) fail("case basic holds fewer than two slots");

    phase = "traffic with bus resets";
    start_user_monitor();
    residual_ready_mode = READY_RANDOM;
    symbol_ready_mode   = READY_RANDOM;
    source_gap          = 4;
    feed_stream();

    // Slot 0 is being processed and slot 1 captured
    while (!(record_count == 1 && frame_position >= 160)) @(posedge clk);
    phase = "bus reset alone in mid-traffic";
    ahb_acquire();
    pulse_bus_reset(8);
    bus_write(REG_IRQ_ENABLE, 32'h3, status);
    if (status != XFER_OKAY) fail($sformatf("write in the first hclk cycle after ahb_hresetn: %s", status_name(status)));
    bus_expect(REG_IRQ_ENABLE, 32'h3);
    bus_write(REG_IRQ_ENABLE, 32'h0, status);
    ahb_release();

    sweep_bus_reset();

    phase = "traffic after the bus resets";
    final_checks();
  endtask

  // Both resets at their minimum, in the order and overlap given
  task automatic pulse_both_resets(int hclk_lead, bit core_first);
    bit core_done;
    core_done = 0;
    fork
      begin
        if (!core_first) repeat (hclk_lead) @(posedge hclk);
        #(0.41);
        pulse_core_reset(core_reset_ns);
        core_done = 1;
      end
      begin
        if (core_first) repeat (hclk_lead) @(posedge hclk);
        #(drive_skew);
        pulse_bus_reset(8);
      end
    join
    while (!core_done) @(posedge hclk);
  endtask

  // Clock edges from the release of rst_n, between edges, to smp_tready high
  task automatic measure_core_release(output int edges);
    @(posedge clk);
    #(0.41);
    pulse_core_reset(core_reset_ns);
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
      #(0.1);
    end while (smp_tready !== 1'b1 && edges < 64);
  endtask

  task automatic test_both_resets();
    int          status;
    logic [31:0] value;
    int          functional_edges;
    int          test_edges;
    watchdog_cycles = 60000;
    load_case("basic");

    // From the power-up state, both resets at exactly their minimum
    phase = "power-up reset";
    initial_reset(1);
    check_register_defaults();

    start_user_monitor();
    residual_ready_mode = READY_RANDOM;
    symbol_ready_mode   = READY_RANDOM;
    source_gap          = 0;
    feed_slot(0);
    wait_source();
    while (!(residual_queue.size() > 0 && residual_beat >= 100)) @(posedge clk);
    source_gap = 4;
    feed_slot(case_slots > 1 ? 1 : 0);
    while (frame_position < 64) @(posedge clk);

    for (int i = 0; i < 5; i++) begin
      phase = $sformatf("both resets, case %0d", i);
      ahb_acquire();
      bus_write(REG_THRESHOLD, 32'h0003_0303, status);
      bus_write(REG_IRQ_ENABLE, 32'h9, status);
      case (i)
        0: pulse_both_resets(0, 1);
        1: pulse_both_resets(5, 1);
        2: pulse_both_resets(3, 0);
        3: begin
          // Both land while a write is crossing the bridge
          fork
            bus_access(1, REG_LOOP_GAIN, 32'h0000_0101, HSIZE_WORD, status, value);
            begin
              repeat (2) @(posedge hclk);
              pulse_both_resets(0, 0);
            end
          join
        end
        default: begin
          fork
            bus_access(0, REG_THRESHOLD, 32'd0, HSIZE_WORD, status, value);
            begin
              @(posedge hclk);
              pulse_both_resets(12, 1);
            end
          join
        end
      endcase
      repeat (6) @(posedge hclk);
      bus_expect_configuration(CONTROL_RESET, 32'd0, THRESHOLD_RESET, LOOP_GAIN_RESET, AMPLITUDE_GAIN_RESET);
      bus_expect(REG_SLOT_COUNT, 32'd0);
      bus_expect(REG_USERS, 32'd0);
      ahb_release();
    end

    // Normal operation from the reset state
    phase = "traffic after both resets";
    wait_source();
    if (expected_frame_errors != 1) fail("the slot cut by the resets did not end in a framing error");
    feed_slot(0);
    final_checks();

    // Test mode takes the two flops of the reset synchronizer out of the
    // path, so smp_tready rises two clk edges sooner after rst_n
    phase = "rst_n in test mode";
    ahb_acquire();
    measure_core_release(functional_edges);
    test_mode = 1'b1;
    measure_core_release(test_edges);
    repeat (4) @(posedge clk);
    test_mode = 1'b0;
    repeat (6) @(posedge hclk);
    ahb_release();
    $display("smp_tready rises %0d clk edges after rst_n, %0d in test mode", functional_edges, test_edges);
    if (test_edges != functional_edges - 2) begin
      fail($sformatf("smp_tready rises %0d clk edges after rst_n in test mode and %0d without, expected two fewer",
                     test_edges, functional_edges));
    end
    check_register_defaults();

    phase = "traffic after the test-mode reset";
    feed_slot(0);
    final_checks();
  endtask

  task automatic wait_irq(bit level, string what);
    int edges;
    edges = 0;
    while (irq !== level && edges < 6) begin
      @(posedge hclk);
      edges++;
    end
    if (irq !== level) fail($sformatf("irq stays %b after %s", irq, what));
  endtask

  task automatic test_registers();
    logic [11:0] field_address    [8] = '{REG_CONTROL, REG_CONTROL, REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_THRESHOLD,
                                          REG_THRESHOLD, REG_LOOP_GAIN, REG_AMPLITUDE_GAIN};
    logic [31:0] field_write      [8] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF,
                                          32'h0001_2345, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    logic [31:0] field_read       [8] = '{32'h0000_0001, 32'h0000_0000, 32'h0000_000F, 32'h0000_0000, 32'h0007_FFFF,
                                          32'h0001_2345, 32'h0000_1F1F, 32'h0000_FFFF};
    logic [11:0] unmapped_address [6] = '{12'h034, 12'h038, 12'h0FC, 12'(REG_USER_BASE + 16 * ENGINE_COUNT), 12'h800, 12'hFFC};
    logic [31:0] value;
    int          status;
    bit          pass_seen [5];
    int          last_pass;
    bit          symbols_pending_seen;
    watchdog_cycles = 100000;
    load_case("basic");
    initial_reset(0);

    phase = "reset values";
    check_register_defaults();

    // Writes of ones, a pattern and zeros, each read back through its mask
    phase = "read-write fields";
    for (int i = 0; i < 8; i++) begin
      reg_write(field_address[i], field_write[i]);
      reg_expect(field_address[i], field_read[i]);
    end
    reg_write(REG_CONTROL, CONTROL_RESET);
    reg_write(REG_THRESHOLD, THRESHOLD_RESET);
    reg_write(REG_LOOP_GAIN, LOOP_GAIN_RESET);
    reg_write(REG_AMPLITUDE_GAIN, AMPLITUDE_GAIN_RESET);

    phase = "writes to read-only registers and unmapped addresses";
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (read_only(register_address(i))) reg_write(register_address(i), 32'hFFFF_FFFF);
    end
    for (int i = 0; i < 6; i++) reg_write(unmapped_address[i], 32'hFFFF_FFFF);
    for (int i = 0; i < 6; i++) reg_expect(unmapped_address[i], 32'd0);
    check_register_defaults();

    phase = "transfer sizes";
    ahb_acquire();
    for (int i = 0; i < 4; i++) begin
      bus_access(0, REG_ID + 12'(i), 32'd0, (i % 2 == 0) ? HSIZE_BYTE : HSIZE_HALF, status, value);
      if (status != XFER_OKAY || value !== ID_VALUE) fail($sformatf("sub-word read at 0x%03h: %s, 0x%08h", i, status_name(status), value));
    end
    bus_access(1, REG_THRESHOLD, 32'h0000_0011, HSIZE_BYTE, status, value);
    if (status != XFER_ERROR) fail($sformatf("byte write of THRESHOLD: %s response, expected ERROR", status_name(status)));
    bus_access(1, REG_THRESHOLD + 12'd2, 32'h0022_0000, HSIZE_HALF, status, value);
    if (status != XFER_ERROR) fail($sformatf("halfword write of THRESHOLD: %s response, expected ERROR", status_name(status)));
    bus_expect(REG_THRESHOLD, THRESHOLD_RESET);

    // An ERROR with a transfer waiting in its address phase, which the
    // master cancels in the second ERROR cycle
    xfer_count = 2;
    xfer_set(0, 1, HTRANS_NONSEQ, 1, REG_IRQ_ENABLE, HSIZE_BYTE, 32'h0000_0003);
    xfer_set(1, 1, HTRANS_NONSEQ, 1, REG_IRQ_ENABLE, HSIZE_WORD, 32'h0000_0005);
    ahb_execute();
    if (xfer_status[0] != XFER_ERROR || xfer_status[1] != XFER_CANCELLED) begin
      fail($sformatf("byte write then word write: %s and %s, expected ERROR and cancelled",
                     status_name(xfer_status[0]), status_name(xfer_status[1])));
    end
    bus_expect(REG_IRQ_ENABLE, 32'd0);

    // Pipelined transfers with BUSY and IDLE between them
    phase = "IDLE and BUSY transfers";
    xfer_count = 6;
    xfer_set(0, 1, HTRANS_NONSEQ, 1, REG_THRESHOLD,      HSIZE_WORD, 32'h0000_4444);
    xfer_set(1, 1, HTRANS_NONSEQ, 0, REG_THRESHOLD,      HSIZE_WORD, 32'd0);
    xfer_set(2, 1, HTRANS_BUSY,   0, REG_LOOP_GAIN,      HSIZE_WORD, 32'd0);
    xfer_set(3, 1, HTRANS_SEQ,    0, REG_LOOP_GAIN,      HSIZE_WORD, 32'd0);
    xfer_set(4, 1, HTRANS_IDLE,   1, REG_THRESHOLD,      HSIZE_WORD, 32'h0000_5555);
    xfer_set(5, 0, HTRANS_NONSEQ, 1, REG_THRESHOLD,      HSIZE_WORD, 32'h0000_6666);
    ahb_execute();
    for (int i = 0; i < 6; i++) begin
      if (xfer_status[i] != XFER_OKAY) fail($sformatf("pipelined transfer %0d: %s response", i, status_name(xfer_status[i])));
    end
    if (xfer_rdata[1] !== 32'h0000_4444) fail($sformatf("read right after a write of THRESHOLD returned 0x%08h", xfer_rdata[1]));
    if (xfer_rdata[3] !== LOOP_GAIN_RESET) fail($sformatf("SEQ read of LOOP_GAIN after BUSY returned 0x%08h", xfer_rdata[3]));
    if (xfer_done_edge[2] != xfer_done_edge[1] + 1 || xfer_done_edge[5] != xfer_done_edge[4] + 1) begin
      fail("a BUSY, IDLE or unselected transfer was not zero-wait");
    end
    bus_expect(REG_THRESHOLD, 32'h0000_4444);
    bus_write(REG_THRESHOLD, THRESHOLD_RESET, status);
    ahb_release();

    // A slot captured with ENABLE low is accepted and dropped
    phase = "slot captured while disabled";
    reg_write(REG_CONTROL, 32'd0);
    control_enable = 0;
    source_gap     = 0;
    feed_slot(0);
    wait_source();
    reg_write(REG_CONTROL, 32'd1);
    control_enable = 1;
    repeat (400) @(posedge clk);
    reg_expect(REG_STATUS, 32'd0);
    reg_expect(REG_SLOT_COUNT, 32'd0);
    reg_expect(REG_FRAME_ERROR_COUNT, 32'd0);
    if (record_count != 0) fail("the framing model recorded a slot captured while disabled");

    // Short slot: FRAME_ERROR, its enable, W1C and the irq pin
    phase = "frame error and interrupt";
    post_send(0, 100, 1, 0);
    wait_source();
    repeat (20) @(posedge clk);
    reg_expect(REG_FRAME_ERROR_COUNT, 32'd1);
    reg_expect(REG_IRQ_STATUS, 32'h0000_0008);
    wait_irq(0, "IRQ_STATUS set with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0008);
    wait_irq(1, "enabling FRAME_ERROR");
    reg_write(REG_IRQ_STATUS, 32'h0000_0007);
    reg_expect(REG_IRQ_STATUS, 32'h0000_0008);
    wait_irq(1, "a W1C write of zeros to FRAME_ERROR");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0007);
    wait_irq(0, "disabling FRAME_ERROR");
    reg_write(REG_IRQ_ENABLE, 32'h0000_000F);
    wait_irq(1, "enabling every interrupt");
    reg_write(REG_IRQ_STATUS, 32'h0000_0008);
    reg_expect(REG_IRQ_STATUS, 32'h0000_0000);
    wait_irq(0, "clearing FRAME_ERROR");
    frame_error_base = expected_frame_errors;

    // One processed slot, with STATUS polled through its passes
    phase = "slot processing and STATUS";
    reg_write(REG_IRQ_ENABLE, 32'h0000_0001);
    start_user_monitor();
    residual_ready_mode = READY_LOW;
    symbol_ready_mode   = READY_BLOCKS_32;
    feed_slot(0);
    for (int p = 0; p < 5; p++) pass_seen[p] = 0;
    last_pass = 0;
    symbols_pending_seen = 0;
    while (published_count == 0) begin
      reg_read(REG_STATUS, value);
      if (value[3:1] != 0) begin
        if (!value[0]) fail($sformatf("STATUS 0x%08h shows a pass without BUSY", value));
        if (value[3:1] > 4 || value[3:1] < last_pass) fail($sformatf("STATUS.PASS went from %0d to %0d", last_pass, value[3:1]));
        else begin
          pass_seen[value[3:1]] = 1;
          last_pass = value[3:1];
        end
      end
      if (value[5]) symbols_pending_seen = 1;
    end
    for (int p = 1; p <= 4; p++) if (!pass_seen[p]) fail($sformatf("STATUS.PASS never read %0d during the slot", p));
    if (!symbols_pending_seen) fail("STATUS.SYMBOLS_PENDING never read 1 while sym_tready stalled the final pass");
    reg_read(REG_STATUS, value);
    if (!value[4]) fail($sformatf("STATUS 0x%08h lacks RESIDUAL_PENDING with res_tready low", value));
    wait_irq(1, "SLOT_DONE with its enable set");
    residual_ready_mode = READY_RANDOM;
    wait_outputs();
    reg_write(REG_IRQ_STATUS, 32'h0000_0001);
    wait_irq(0, "clearing SLOT_DONE");
    slot_done_base = published_count;
    reg_write(REG_IRQ_ENABLE, 32'd0);

    phase = "counters";
    final_checks();

    // The weak burst of unit_amplitude settles at an amplitude of (1, 0),
    // where the loop shifts come from the smallest powers
    feed_settings_case("gains");
    feed_settings_case("unit_amplitude");
    reg_write(REG_THRESHOLD, THRESHOLD_RESET);
    reg_write(REG_LOOP_GAIN, LOOP_GAIN_RESET);
    reg_write(REG_AMPLITUDE_GAIN, AMPLITUDE_GAIN_RESET);

    phase = "counters after the cases with settings";
    final_checks();
  endtask

  // Each slot of a case with its own threshold and loop gains, written while
  // the block is idle so that the slot takes them all
  task automatic feed_settings_case(string name);
    load_case(name);
    load_settings();
    residual_ready_mode = READY_RANDOM;
    symbol_ready_mode   = READY_RANDOM;
    source_gap          = 1;
    for (int slot = 0; slot < case_slots; slot++) begin
      phase = $sformatf("register settings of %s slot %0d", name, slot);
      reg_write(REG_THRESHOLD, settings_words[3 * slot][31:0]);
      reg_write(REG_LOOP_GAIN, settings_words[3 * slot + 1][31:0]);
      reg_write(REG_AMPLITUDE_GAIN, settings_words[3 * slot + 2][31:0]);
      feed_slot(slot);
      wait_outputs();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", random_seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($urandom(random_seed));
    ahb_drive_idle();
    $display("test %s, clk period %0.3f ns, seed %0d", test_name, clk_period_ns, random_seed);
    case (test_name)
      "basic":          test_basic();
      "collision":      test_collision();
      "users":          test_users();
      "acquisition":    test_acquisition();
      "workload":       test_workload();
      "fec_stall":      test_fec_stall();
      "residual_stall": test_residual_stall();
      "framing":        test_framing();
      "core_reset":     test_core_reset();
      "bus_reset":      test_bus_reset();
      "both_resets":    test_both_resets();
      "registers":      test_registers();
      default:          fail($sformatf("no test named %s", test_name));
    endcase
    run_done = 1;
    end_run();
  end

endmodule

// ============================================================================
// Engine clock monitor
// ============================================================================

`ifdef CONGER_CLOCK_GATE_CHECK

// Bound into every clock gate cell. Only the cells of the engines' gates,
// gen_engine[k].u_engine.u_clock_gate, count edges.
module engine_clock_monitor (
  input logic GCLK
);

  int engine = -1;

  initial begin
    string path;
    string key;
    int    index;
    path = $sformatf("%m");
    key  = "gen_engine[";
    engine_clock_activity::gates_bound++;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        index = path.substr(i + key.len(), path.len() - 1).atoi();
        for (int j = i; j + 12 <= path.len(); j++) begin
          if (path.substr(j, j + 11) == "u_clock_gate" && index < engine_clock_activity::MAX_ENGINES) engine = index;
        end
      end
    end
    if (engine >= 0) engine_clock_activity::engine_bound[engine] = 1;
  end

  always @(posedge GCLK) begin
    if (engine >= 0) engine_clock_activity::edges[engine]++;
  end

endmodule

bind sg13g2_slgcp_1 engine_clock_monitor u_engine_clock_monitor (
  .GCLK (GCLK)
);

`endif
