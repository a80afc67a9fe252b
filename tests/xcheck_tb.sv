// ----------------------------------------------------------------------------
// xcheck_tb.sv : unknown control outputs after each reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  // The design's default. A top of another engine count is named by
  // CONGER_TOP, with its count in CONGER_ENGINE_COUNT.
`ifdef CONGER_ENGINE_COUNT
  localparam int ENGINE_COUNT = `CONGER_ENGINE_COUNT;
`else
  localparam int ENGINE_COUNT = 2;
`endif

  localparam int SLOT_SAMPLES = 1024;
  localparam int SLOT_BEATS   = 512;
  localparam int CASE_SAMPLES = 3 * SLOT_SAMPLES;

  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real clk_period_ns  = 7.692;
  real hclk_period_ns = 10.0;
  real core_reset_ns  = 123.072;
  real drive_skew     = 0.5;

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  // Both resets fall 0.1 ns into the run. A reset that is low from time 0
  // has no falling edge, so a two-state start would keep its random state
  // until the first clock edge.
  logic rst_n       = 1'b1;
  logic ahb_hresetn = 1'b1;

  initial begin
    #0.1;
    rst_n       = 1'b0;
    ahb_hresetn = 1'b0;
  end

  initial forever #(clk_period_ns / 2.0) clk = ~clk;

  initial begin
    #3.217;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  longint clk_cycle = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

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
  wire                         ahb_hreadyout;
  wire  [31:0]                 ahb_hrdata;
  wire                         ahb_hresp;
  wire                         irq;

  wire  [15:0]                 scan_out;

`ifdef CONGER_TOP
  `CONGER_TOP dut (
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  string  phase       = "power-on reset";
  int     error_count = 0;
  bit     checking    = 0;
  longint core_checks = 0;
  longint bus_checks  = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 10) $error("%0.3f ns, %s: %s", $realtime, phase, message);
  endfunction

  // Outputs are sampled mid-cycle, on the falling edge of their clock
  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(smp_tready)) fail("smp_tready is unknown");
      if ($isunknown(res_tvalid)) fail("res_tvalid is unknown");
      if ($isunknown(res_tlast))  fail("res_tlast is unknown");
      if ($isunknown(sym_tvalid)) fail("sym_tvalid is unknown");
      if ($isunknown(sym_tlast))  fail("sym_tlast is unknown");
      if ($isunknown(sym_tuser))  fail("sym_tuser is unknown");
      if ($isunknown(scan_out))   fail("scan_out is unknown");
      if (rst_n === 1'b0 && {smp_tready, res_tvalid, sym_tvalid} !== 3'b000) begin
        fail("smp_tready, res_tvalid or sym_tvalid is high in core reset");
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      bus_checks++;
      if ($isunknown(ahb_hreadyout)) fail("ahb_hreadyout is unknown");
      if ($isunknown(ahb_hresp))     fail("ahb_hresp is unknown");
      if ($isunknown(irq))           fail("irq is unknown");
      if (ahb_hresetn === 1'b0 && {ahb_hreadyout, ahb_hresp} !== 2'b10) begin
        fail("ahb_hreadyout low or ahb_hresp high in bus reset");
      end
    end
  end

  // Beats at the output ports, with TLAST on the last beat of each slot
  int res_beats = 0;
  int res_slots = 0;
  int sym_beats = 0;
  int sym_slots = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && res_tvalid === 1'b1 && res_tready) begin
      res_beats++;
      if (res_tlast !== (res_beats % SLOT_SAMPLES == 0)) fail($sformatf("res_tlast is %b on residual beat %0d", res_tlast, res_beats));
      if (res_tlast === 1'b1) res_slots++;
    end
    if (rst_n === 1'b1 && sym_tvalid === 1'b1 && sym_tready) begin
      sym_beats++;
      if (sym_tlast !== (sym_beats % SLOT_BEATS == 0)) fail($sformatf("sym_tlast is %b on soft-symbol beat %0d", sym_tlast, sym_beats));
      if (sym_tlast === 1'b1) sym_slots++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // The FEC stays inside its contract with sym_tready low in one cycle of
  // four, so no beat is dropped.
  initial begin : sinks
    forever begin
      @(posedge clk);
      #(drive_skew);
      res_tready = ($urandom_range(99) < 70);
      sym_tready = (clk_cycle % 4 != 0);
    end
  end

  string       case_root = "tests/cases";
  logic [25:0] input_words [CASE_SAMPLES];

  task automatic load_samples();
    for (int i = 0; i < CASE_SAMPLES; i++) input_words[i] = {1'b1, 25'd0};
    $readmemh({case_root, "/basic/input.hex"}, input_words);
    for (int i = 0; i < CASE_SAMPLES; i++) begin
      if (input_words[i][25] !== 1'b0) begin
        fail($sformatf("%s/basic/input.hex holds fewer than %0d samples", case_root, CASE_SAMPLES));
        return;
      end
    end
  endtask

  // Offers samples back to back and returns with the last one accepted
  task automatic send(int first, int count);
    for (int i = first; i < first + count; i++) begin
      smp_tvalid = 1'b1;
      smp_tdata  = input_words[i][23:0];
      smp_tlast  = input_words[i][24];
      @(posedge clk);
      while (smp_tready !== 1'b1) @(posedge clk);
      #(drive_skew);
    end
    smp_tvalid = 1'b0;
    smp_tlast  = 1'b0;
  endtask

  // Single read, driven on the falling edge of hclk
  int bus_okay  = 0;
  int bus_error = 0;

  task automatic bus_read(logic [11:0] address);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = address;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp === 1'b1) bus_error++;
    else bus_okay++;
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(clk_period_ns / 3.0);
    rst_n = 1'b0;
    #(core_reset_ns + 0.137);
    rst_n = 1'b1;
  endtask

  task automatic bus_reset();
    @(posedge hclk);
    #(drive_skew);
    ahb_hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(drive_skew);
    ahb_hresetn = 1'b1;
  endtask

  task automatic wait_slots(int slots);
    while (res_slots < slots || sym_slots < slots) @(posedge clk);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("cases=%s", case_root));
    load_samples();

    // Power-on: both resets at their minimum from the unknown start
    fork
      begin
        #(core_reset_ns + 0.137);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge hclk);
        #(drive_skew);
        ahb_hresetn = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    repeat (4) @(posedge hclk);
    checking = 1;
    phase    = "after power-on";
    bus_read(REG_ID);

    // Slot 0, with the bus reset alone while it is processed
    phase = "slot 0";
    @(posedge clk);
    #(drive_skew);
    send(0, SLOT_SAMPLES);
    repeat (1000) @(posedge clk);
    phase = "bus reset in mid-traffic";
    bus_reset();
    bus_read(REG_ID);
    bus_read(REG_STATUS);
    phase = "slot 0 outputs";
    wait_slots(1);

    // Slot 1 cut by the core reset alone, with a sample still offered
    phase = "slot 1 capture";
    @(posedge clk);
    #(drive_skew);
    send(SLOT_SAMPLES, SLOT_SAMPLES / 2);
    smp_tvalid = 1'b1;
    smp_tdata  = input_words[SLOT_SAMPLES + SLOT_SAMPLES / 2][23:0];
    phase = "core reset in mid-traffic";
    core_reset();
    smp_tvalid = 1'b0;
    bus_read(REG_ID);
    bus_read(REG_STATUS);

    // Slot 2 from its first sample after the reset
    phase = "slot 2";
    @(posedge clk);
    #(drive_skew);
    send(2 * SLOT_SAMPLES, SLOT_SAMPLES);
    wait_slots(2);
    repeat (50) @(posedge clk);

    phase = "end of run";
    if (res_beats != 2 * SLOT_SAMPLES) fail($sformatf("%0d residual beats, expected %0d", res_beats, 2 * SLOT_SAMPLES));
    if (sym_beats != 2 * SLOT_BEATS) fail($sformatf("%0d soft-symbol beats, expected %0d", sym_beats, 2 * SLOT_BEATS));
    $display("%0d clk and %0d hclk cycles checked, %0d residual and %0d soft-symbol beats, %0d reads OKAY and %0d ERROR",
             core_checks, bus_checks, res_beats, sym_beats, bus_okay, bus_error);
    finish_run();
  end

  task automatic finish_run();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (clk_cycle == 40000) begin
      fail("watchdog expired after 40000 clk cycles");
      finish_run();
    end
  end

endmodule
