// ----------------------------------------------------------------------------
// conger_mpe3.sv : three-engine derivative top
// ----------------------------------------------------------------------------

module conger_mpe3 (
  // clocks and core reset
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  // samples in
  input  logic        smp_tvalid,
  output logic        smp_tready,
  input  logic [23:0] smp_tdata,
  input  logic        smp_tlast,
  // residual out
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [31:0] res_tdata,
  output logic        res_tlast,
  // soft symbols out, lane k = user k
  output logic        sym_tvalid,
  input  logic        sym_tready,
  output logic [47:0] sym_tdata,
  output logic [2:0]  sym_tuser,
  output logic        sym_tlast,
  // AHB-Lite slave
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  conger_mpe #(
    .ENGINE_COUNT (3)
  ) u_core (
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

endmodule
