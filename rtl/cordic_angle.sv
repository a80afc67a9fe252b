// ----------------------------------------------------------------------------
// cordic_angle.sv : vectoring CORDIC angle, one iteration per cycle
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

  // --------------------------------------------------------------------------
  // Iteration
  // --------------------------------------------------------------------------

  logic signed [WIDTH-1:0] start_x;
  logic signed [WIDTH-1:0] start_y;
  logic signed [WIDTH-1:0] shifted_x;
  logic signed [WIDTH-1:0] shifted_y;
  logic                    upper;

  assign start_x   = WIDTH'(signed'(vector_x));
  assign start_y   = WIDTH'(signed'(vector_y));
  assign shifted_x = x >>> iteration;
  assign shifted_y = y >>> iteration;
  assign upper     = ~y[WIDTH-1];

  // The angle wraps modulo 2^16, which is its signed reading in a 16-bit register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x         <= '0;
      y         <= '0;
      z         <= '0;
      iteration <= '0;
      running   <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= running & (iteration == 4'(ITERATIONS - 1)) & ~abort;
      if (abort) begin
        running <= 1'b0;
      end else if (start) begin
        running   <= 1'b1;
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
        running   <= iteration != 4'(ITERATIONS - 1);
        iteration <= iteration + 4'd1;
        if (upper) begin
          x <= x + shifted_y;
          y <= y - shifted_x;
          z <= z + arctangent(iteration);
        end else begin
          x <= x - shifted_y;
          y <= y + shifted_x;
          z <= z - arctangent(iteration);
        end
      end
    end
  end

  assign angle = z;

endmodule
