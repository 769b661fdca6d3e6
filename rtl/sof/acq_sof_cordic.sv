// ============================================================================
// acq_sof_cordic.sv : Serial vectoring CORDIC, angle of the sum
// ============================================================================

module acq_sof_cordic
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               clear,

  input  logic               start,
  input  logic signed [17:0] in_x,
  input  logic signed [17:0] in_y,

  output logic               busy,
  output logic               ready,
  output logic [15:0]        theta
);

  // Sixteen iterations grow |x| to at most 1.65 * sqrt(2) * 2^17, and the
  // angle stays within -0.28 and +0.78 turns, so 21 bits hold both. The
  // angle register starts with the rounding half of theta, 8, so theta is
  // its bits 19 to 4.
  logic signed [20:0] x;
  logic signed [20:0] y;
  logic signed [20:0] angle;
  logic [3:0]         step;
  logic signed [20:0] x_addend;
  logic signed [20:0] y_addend;

  // x never goes below zero and stays under 2^19, and |y| never exceeds
  // the larger of |y| and x / 2 before it, so it stays under 2^18. The
  // simulation check below confirms both. Inversion commutes with an
  // arithmetic shift, so each addend is inverted ahead of its shifter,
  // where the first stage's LUTs absorb it. The shift by whole nibbles
  // goes first because it maps to fewer LUTs.
  logic               turn;
  logic [17:0]        y_magnitude;
  logic signed [19:0] x_signed;
  logic [17:0]        y_partial;
  logic signed [19:0] x_partial;

  assign turn        = y[20];
  assign y_magnitude = y[17:0] ^ {18{turn}};
  assign x_signed    = {!turn, x[18:0] ^ {19{!turn}}};
  assign y_partial   = y_magnitude >> {step[3:2], 2'b00};
  assign x_partial   = x_signed >>> {step[3:2], 2'b00};
  assign y_addend    = 21'(y_partial >> step[1:0]);
  assign x_addend    = 21'(x_partial >>> step[1:0]);

  // y < 0 turns the other way: x - y', y + x', angle - ATAN, each sum with
  // its addend inverted and a carry in. The carry goes in as a low bit of
  // both operands, so that each sum is one carry chain.
  logic signed [20:0] arc;
  logic signed [21:0] x_sum;
  logic signed [21:0] y_sum;
  logic signed [21:0] angle_sum;

  assign arc       = CORDIC_ATAN[step];
  assign x_sum     = {x, 1'b1}     + {y_addend, turn};
  assign y_sum     = {y, 1'b1}     + {x_addend, !turn};
  assign angle_sum = {angle, 1'b1} + {arc ^ {21{turn}}, turn};

  // x < 0 turns by half a turn on loading, negated by inversion and a
  // carry in
  logic signed [20:0] x_load;
  logic signed [20:0] y_load;

  assign x_load = (21'(in_x) ^ {21{in_x[17]}}) + 21'(in_x[17]);
  assign y_load = (21'(in_y) ^ {21{in_x[17]}}) + 21'(in_x[17]);

  always_ff @(posedge clk) begin
    if (clear) begin
      busy  <= 1'b0;
      ready <= 1'b0;
    end else if (start) begin
      busy  <= 1'b1;
      ready <= 1'b0;
      step  <= '0;
      x     <= x_load;
      y     <= y_load;
      angle <= in_x[17] ? 21'sd524296 : 21'sd8;
    end else if (busy) begin
      x     <= x_sum[21:1];
      y     <= y_sum[21:1];
      angle <= angle_sum[21:1];
      step <= step + 4'd1;
      if (step == 4'd15) begin
        busy  <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // theta = rnd(angle, 4) wrapped to 16 bits
  assign theta = angle[19:4];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!clear && busy)
      assert (x >= 0 && x < 21'sd524288 && y >= -21'sd262144 && y < 21'sd262144)
        else $error("CORDIC operand outside the shifter range: x %0d, y %0d", x, y);
`endif

endmodule
