// ----------------------------------------------------------------------------
// cordic_angle.sv : vectoring CORDIC angle, one iteration in two cycles
// ----------------------------------------------------------------------------

module cordic_angle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  input  logic        start,
  input  logic [14:0] vector_x,
  input  logic [14:0] vector_y,

  output logic        done,
  output logic [15:0] angle
);

  localparam int ITERATIONS = 14;

  // Inputs lie in -2^14 to 2^14 - 1, and the gain of 1.65 keeps x and y below 2^16
  localparam int WIDTH = 17;

  function automatic logic [15:0] arctangent(input logic [3:0] iteration);
    case (iteration)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      4'd11:   return 16'd5;
      4'd12:   return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic        [15:0]      z;
  logic        [3:0]       iteration;
  logic                    running;
  logic                    adding;

  // --------------------------------------------------------------------------
  // Iteration
  // --------------------------------------------------------------------------

  // Each iteration takes two cycles. The first registers the shifted
  // operands and the arctangent, complemented where they are subtracted, and
  // the second adds them with the subtraction's carry.
  logic signed [WIDTH-1:0] start_x;
  logic signed [WIDTH-1:0] start_y;
  logic signed [WIDTH-1:0] shifted_x;
  logic signed [WIDTH-1:0] shifted_y;
  logic                    lower;
  logic signed [WIDTH-1:0] step_x;
  logic signed [WIDTH-1:0] step_y;
  logic        [15:0]      step_z;
  logic                    step_lower;

  assign start_x   = WIDTH'(signed'(vector_x));
  assign start_y   = WIDTH'(signed'(vector_y));
  assign shifted_x = x >>> iteration;
  assign shifted_y = y >>> iteration;
  assign lower     = y[WIDTH-1];

  // The angle wraps modulo 2^16, which is its signed reading in a 16-bit register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x          <= '0;
      y          <= '0;
      z          <= '0;
      iteration  <= '0;
      running    <= 1'b0;
      adding     <= 1'b0;
      step_x     <= '0;
      step_y     <= '0;
      step_z     <= '0;
      step_lower <= 1'b0;
      done       <= 1'b0;
    end else begin
      done <= running & adding & (iteration == 4'(ITERATIONS - 1)) & ~abort;
      if (abort) begin
        running <= 1'b0;
      end else if (start) begin
        running   <= 1'b1;
        adding    <= 1'b0;
        iteration <= '0;
        if (start_x < 0) begin
          x <= -start_x;
          y <= -start_y;
          z <= 16'h8000;
        end else begin
          x <= start_x;
          y <= start_y;
          z <= 16'h0000;
        end
      end else if (running) begin
        adding <= ~adding;
        if (!adding) begin
          step_x     <= shifted_y ^ {WIDTH{lower}};
          step_y     <= shifted_x ^ {WIDTH{~lower}};
          step_z     <= arctangent(iteration) ^ {16{lower}};
          step_lower <= lower;
        end else begin
          running   <= iteration != 4'(ITERATIONS - 1);
          iteration <= iteration + 4'd1;
          x         <= x + step_x + WIDTH'(step_lower);
          y         <= y + step_y + WIDTH'(!step_lower);
          z         <= z + step_z + 16'(step_lower);
        end
      end
    end
  end

  assign angle = z;

endmodule
