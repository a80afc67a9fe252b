// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Shift runs at 25 MHz. hclk runs at another period, so that a chain on the
  // wrong clock shifts a different number of times and fails.
  real clk_period_ns  = 40.0;
  real hclk_period_ns = 56.0;

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial forever #(clk_period_ns / 2.0) clk = ~clk;

  initial begin
    #7.0;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Netlist under test
  // ==========================================================================

  logic              rst_n       = 1'b1;
  logic              ahb_hresetn = 1'b1;
  logic              scan_en     = 1'b1;
  logic              test_mode   = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  // CONGER_TOP names the netlist of another engine count, whose wider
  // soft-symbol outputs are left open here
`ifdef CONGER_TOP
  `CONGER_TOP u_dut (
`else
  conger_mpe u_dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .smp_tvalid    (1'b0),
    .smp_tready    (),
    .smp_tdata     (24'd0),
    .smp_tlast     (1'b0),
    .res_tvalid    (),
    .res_tready    (1'b0),
    .res_tdata     (),
    .res_tlast     (),
    .sym_tvalid    (),
    .sym_tready    (1'b0),
    .sym_tdata     (),
    .sym_tuser     (),
    .sym_tlast     (),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .irq           (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Chains from the stitching report
  // ==========================================================================

  int                length[CHAINS];
  string             chain_clock[CHAINS];
  logic [CHAINS-1:0] on_hclk = '0;

  initial begin
    string path;
    string line;
    string clock;
    int    file;
    int    chain;
    int    flops;
    int    found;

    foreach (length[i]) length[i] = 0;
    found = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=REPORT");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %s %d", chain, clock, flops) != 3) continue;
      if (chain < 0 || chain >= CHAINS || flops <= 0) $fatal(1, "bad line in %s: %s", path, line);
      if (clock != "clk" && clock != "hclk") $fatal(1, "chain %0d on unknown clock %s", chain, clock);
      length[chain]      = flops;
      chain_clock[chain] = clock;
      on_hclk[chain]     = (clock == "hclk");
      found++;
    end
    $fclose(file);
    if (found != CHAINS) $fatal(1, "%s lists %0d chains, not %0d", path, found, CHAINS);
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain shifts a pseudo-random sequence of twice its length, then
  // 0011 repeated for its length again. The random part has no period in
  // which a length error could hide.
  function automatic void fill_pattern(int chain, ref bit bits[]);
    logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
    bits = new[3 * length[chain]];
    foreach (bits[i]) begin
      if (i < 2 * length[chain]) begin
        bits[i] = lfsr[0];
        lfsr    = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end else begin
        bits[i] = ((i - 2 * length[chain]) % 4) >= 2;
      end
    end
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  int error_count = 0;
  bit [CHAINS-1:0] done = '0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    wire shift_clock = on_hclk[chain] ? hclk : clk;

    // The bit driven before edge t is at scan_out after edge t + length - 1,
    // and is read on the falling edge before edge t + length.
    initial begin
      bit bits[];
      bit expected;
      int total;
      int mismatches;
      mismatches = 0;
      #100.0;
      fill_pattern(chain, bits);
      total = bits.size();
      for (int t = 0; t < total + length[chain]; t++) begin
        @(negedge shift_clock);
        if (t >= length[chain]) begin
          expected = bits[t - length[chain]];
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 3) begin
              $error("chain %0d (%s, %0d flops): bit %0d at scan_out is %b, expected %b",
                     chain, chain_clock[chain], length[chain], t - length[chain],
                     scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = (t < total) ? bits[t] : 1'b0;
      end
      if (mismatches) begin
        $display("chain %0d, %s, %0d flops: FAIL, %0d of %0d bits wrong",
                 chain, chain_clock[chain], length[chain], mismatches, total);
      end else begin
        $display("chain %0d, %s, %0d flops: pass, %0d bits", chain, chain_clock[chain],
                 length[chain], total);
      end
      error_count += mismatches;
      done[chain] = 1'b1;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    wait (&done);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
