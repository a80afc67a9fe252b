// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.sv : clock gate cell model for Verilator runs
// ----------------------------------------------------------------------------

// The cell's function from its Liberty: the enable latch is open while CLK
// is low. The kit's own Verilog model of this cell gave wrong soft symbols at
// four engines in Verilator, so the Verilator runs use this model instead.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
