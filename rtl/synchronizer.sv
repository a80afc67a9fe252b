// ----------------------------------------------------------------------------
// synchronizer.sv : two-flop synchronizer, optional reset
// ----------------------------------------------------------------------------

module synchronizer #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1
) (
  input  logic             clk,
  // verilator lint_off UNUSEDSIGNAL
  // Unused when RESET is 0.
  input  logic             rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  if (RESET) begin : gen_reset

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_stage <= '0;
        data_out    <= '0;
      end else begin
        first_stage <= data_in;
        data_out    <= first_stage;
      end
    end

  end else begin : gen_no_reset

    always_ff @(posedge clk) begin
      first_stage <= data_in;
      data_out    <= first_stage;
    end

  end

endmodule
