// ============================================================================
// acq_chan_agc.sv : Block power AGC and channel output
// ============================================================================

module acq_chan_agc
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               flush,

  input  logic [15:0]        agc_target,
  input  logic [15:0]        agc_gain,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic [47:0]        in_count,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,

  output logic               chan_valid,
  output logic signed [8:0]  chan_i,
  output logic signed [8:0]  chan_q,
  output logic [47:0]        chan_tag,
  output logic signed [15:0] chan_wide_i,
  output logic signed [15:0] chan_wide_q
);

  localparam int BLOCK_BITS = $clog2(AGC_BLOCK);

  // --------------------------------------------------------------------------
  // Block position and gain
  // --------------------------------------------------------------------------

  logic [BLOCK_BITS-1:0] position;
  logic [BLOCK_BITS-1:0] current;
  logic                  block_done;
  logic                  apply_due;
  logic [15:0]           gain;
  logic [15:0]           gain_next;

  logic signed [15:0]    sample_i;
  logic signed [15:0]    sample_q;
  logic [47:0]           sample_count;
  logic                  sample_end;

  assign current = in_first ? '0 : position;

  // apply_due holds block_done && position == AGC_APPLY_LAG, kept beside the
  // two so that the gain's enable does not wait for the position compare.
  always_ff @(posedge clk) begin
    if (flush) begin
      position   <= '0;
      block_done <= 1'b0;
      apply_due  <= 1'b0;
    end else if (in_valid) begin
      position  <= current + 1'b1;
      apply_due <= !in_first && (block_done || current == '1)
                   && current + 1'b1 == BLOCK_BITS'(AGC_APPLY_LAG);
      if (in_first)
        block_done <= 1'b0;
      else if (current == '1)
        block_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (in_first)
        gain <= agc_gain;
      else if (apply_due)
        gain <= gain_next;

      sample_i     <= in_i;
      sample_q     <= in_q;
      sample_count <= in_count;
      sample_end   <= (current == '1);
    end
  end

  // --------------------------------------------------------------------------
  // Squares and gain products on one multiplier
  // --------------------------------------------------------------------------

  logic [2:0]           step;
  logic                 s1_valid;
  logic [1:0]           s1_step;
  logic signed [16:0]   s1_a, s1_b;
  logic                 s2_valid;
  logic [1:0]           s2_step;
  logic signed [33:0]   s2_prod;

  always_ff @(posedge clk) begin
    if (flush)
      step <= 3'd4;
    else if (in_valid)
      step <= 3'd0;
    else if (!step[2])
      step <= step + 1'b1;
  end

  always_ff @(posedge clk) begin
    s1_valid <= !step[2] && !flush;
    s1_step  <= step[1:0];
    case (step[1:0])
      2'd0:    begin s1_a <= 17'(sample_i); s1_b <= 17'(sample_i);         end
      2'd1:    begin s1_a <= 17'(sample_q); s1_b <= 17'(sample_q);         end
      2'd2:    begin s1_a <= 17'(sample_i); s1_b <= $signed({1'b0, gain}); end
      default: begin s1_a <= 17'(sample_q); s1_b <= $signed({1'b0, gain}); end
    endcase
  end

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid && !flush;
    s2_step  <= s1_step;
    s2_prod  <= s1_a * s1_b;
  end

  // --------------------------------------------------------------------------
  // Block power
  // --------------------------------------------------------------------------

  logic [41:0] power;
  logic [41:0] power_sum;
  logic        divide_start;

  assign power_sum = power + 42'(s2_prod);

  // The sum is cleared when its block is handed to the divider or a run
  // starts, at least two cycles before the first square of the next block
  // arrives, so the adder needs no start operand.
  always_ff @(posedge clk) begin
    divide_start <= 1'b0;
    if (flush || divide_start || (in_valid && in_first))
      power <= '0;
    else if (s2_valid && !s2_step[1])
      power <= power_sum;
    if (s2_valid && s2_step == 2'd1)
      divide_start <= sample_end && !flush;
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  // rnd(v, 14) as ((v >>> 13) + 1) >>> 1 keeps the adder short
  function automatic logic signed [8:0] sat9(input logic signed [33:0] value);
    logic signed [20:0] shifted;
    shifted = (21'(value >>> 13) + 21'sd1) >>> 1;
    if (shifted > 21'sd255)
      return 9'sh0ff;
    else if (shifted < -21'sd256)
      return 9'sh100;
    else
      return shifted[8:0];
  endfunction

  always_ff @(posedge clk) begin
    chan_valid <= s2_valid && s2_step == 2'd3 && !flush;
    if (s2_valid && s2_step == 2'd2)
      chan_i <= sat9(s2_prod);
    if (s2_valid && s2_step == 2'd3) begin
      chan_q      <= sat9(s2_prod);
      chan_tag    <= sample_count;
      chan_wide_i <= sample_i;
      chan_wide_q <= sample_q;
    end
  end

  // --------------------------------------------------------------------------
  // Gain update
  // --------------------------------------------------------------------------

  // Long division of T * 2^38 by P from quotient bit 32 down. Bit 32 is set
  // exactly when the quotient reaches 2^32, and so the gain its 65535 limit,
  // which covers P = 0 as well. The root of the low 32 bits follows, two
  // bits a step. Odd and even quotient bits go to two registers, the bit
  // index being the step count, so both states only shift them by one.

  typedef enum logic [1:0] {IDLE, DIVIDE, ROOT} gain_state_t;

  gain_state_t  state;
  logic [41:0]  divisor;
  logic [42:0]  remainder;
  logic [43:0]  difference;
  logic [15:0]  quotient_odd;
  logic [15:0]  quotient_even;
  logic [5:0]   count;
  logic [17:0]  root_rem;
  logic [19:0]  root_try;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0]  root_diff;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  root;
  logic [15:0]  root_next;

  assign difference = {remainder, 1'b0} - {2'b00, divisor};
  assign root_try   = {root_rem, quotient_odd[15], quotient_even[15]};
  assign root_diff  = {1'b0, root_try} - {3'b000, root, 2'b01};
  assign root_next  = {root[14:0], !root_diff[20]};

  always_ff @(posedge clk) begin
    if (flush) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (divide_start) begin
            divisor   <= power;
            remainder <= {22'd0, agc_target, 5'd0};
            count     <= 6'd32;
            state     <= DIVIDE;
          end
        end

        DIVIDE: begin
          remainder <= difference[43] ? {remainder[41:0], 1'b0} : difference[42:0];
          if (count[0])
            quotient_odd  <= {quotient_odd[14:0], !difference[43]};
          else
            quotient_even <= {quotient_even[14:0], !difference[43]};
          count     <= count - 1'b1;
          if (count == 6'd32 && !difference[43]) begin
            gain_next <= 16'hffff;
            state     <= IDLE;
          end else if (count == '0) begin
            count    <= 6'd15;
            root_rem <= '0;
            root     <= '0;
            state    <= ROOT;
          end
        end

        default: begin
          root_rem <= root_diff[20] ? root_try[17:0] : root_diff[17:0];
          root     <= root_next;
          quotient_odd  <= {quotient_odd[14:0], !difference[43]};
          quotient_even <= {quotient_even[14:0], !difference[43]};
          count    <= count - 1'b1;
          if (count == '0) begin
            gain_next <= (root_next == '0) ? 16'd1 : root_next;
            state     <= IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!flush && in_valid && !step[2])
      $error("%m: channel sample arrived while the previous one was in the multiplier");
    if (!flush && in_valid && !in_first && block_done && current == BLOCK_BITS'(AGC_APPLY_LAG) &&
        (state != IDLE || divide_start))
      $error("%m: gain applied before the division and root finished");
    if (apply_due != (block_done && position == BLOCK_BITS'(AGC_APPLY_LAG)))
      $error("%m: apply flag apart from the block position");
  end
`endif

endmodule
