// ============================================================================
// acq_sof_correlator.sv : 32-tap base correlator, four taps per cycle
// ============================================================================

module acq_sof_correlator
  import acq_pkg::*;
  import acq_sof_pkg::*;
(
  input  logic                 clk,
  input  logic [TOKEN_LAST:0]  token,
  // every incoming sample, also one that the search drops (see the memory)
  input  logic                 sample_valid,

  // incoming sample and its index
  input  logic signed [8:0]    in_i,
  input  logic signed [8:0]    in_q,
  input  logic [5:0]           in_index,

  output logic signed [12:0]   cr_i,
  output logic signed [12:0]   cr_q
);

  // --------------------------------------------------------------------------
  // Tap signs
  // --------------------------------------------------------------------------

  // Tap m = 4k + b takes base(m) * (-j)^b, so lane b feeds rail I from its
  // sample's I (b even) or Q (b odd) and rail Q from the other, with a sign
  // per tap. Negation is done by inversion, and the sum of the missing ones
  // is the starting value of the accumulator.

  function automatic logic negate_i(int m);
    return SOF_BASE_NEG[m] ^ ((m % 4) >= 2);
  endfunction

  function automatic logic negate_q(int m);
    return SOF_BASE_NEG[m] ^ ((m % 4) == 1 || (m % 4) == 2);
  endfunction

  function automatic int ones_i();
    int count = 0;
    for (int m = 0; m < 32; m++)
      count += int'(negate_i(m));
    return count;
  endfunction

  function automatic int ones_q();
    int count = 0;
    for (int m = 0; m < 32; m++)
      count += int'(negate_q(m));
    return count;
  endfunction

  function automatic logic [31:0] flips_i();
    logic [31:0] table_bits;
    for (int m = 0; m < 32; m++)
      table_bits[m] = negate_i(m);
    return table_bits;
  endfunction

  function automatic logic [31:0] flips_q();
    logic [31:0] table_bits;
    for (int m = 0; m < 32; m++)
      table_bits[m] = negate_q(m);
    return table_bits;
  endfunction

  // The starting values also hold the rounding half of the final shift.
  localparam logic signed [14:0] START_I = 15'(ones_i() + 2);
  localparam logic signed [14:0] START_Q = 15'(ones_q() + 2);
  localparam logic [31:0]        FLIP_I  = flips_i();
  localparam logic [31:0]        FLIP_Q  = flips_q();

  // --------------------------------------------------------------------------
  // Sample memory
  // --------------------------------------------------------------------------

  // The last 64 samples sit in four 16-word banks, sample a in bank
  // (a >> 1) mod 4 at word {a[5:3], a[0]}. Step k of sample t reads taps
  // a = t - 62 + 2b + 8k, b = 0 to 3, one from each bank, so lane b is
  // served by bank (b + r) mod 4 with r = ((t - 62) >> 1) mod 4 for the
  // whole sample. Words from before the start are not cleared, because the
  // correlations they enter, t < 62, reach no metric that is tested.
  //
  // The memory takes every incoming sample, not only those of the schedule,
  // so that its write enable does not wait for the search's clear. A sample
  // that the search drops comes while it clears or after a fault, which
  // only a restart ends, and is written at the next sample's index: before
  // the start, or one past the newest sample, t + 1 = t - 63 mod 64, which
  // no tap of sample t reads. Every word that a tested metric reads is
  // therefore written by the schedule's own sample, as before.

  logic [2:0]  base_word [4];
  logic [1:0]  bank_lane [4];
  logic        parity;
  logic [2:0]  step;

  always_ff @(posedge clk) begin
    if (token[0]) begin
      logic [5:0] first;
      first    = in_index - 6'd62;
      parity   <= in_index[0];
      step     <= '0;
      for (int j = 0; j < 4; j++) begin
        logic [1:0] b;
        logic [5:0] offset;
        b            = 2'(j) - first[2:1];
        offset       = first + {3'd0, b, 1'b0};
        bank_lane[j] <= b;
        base_word[j] <= offset[5:3];
      end
    end else begin
      step <= step + 3'd1;
    end
  end

  logic signed [8:0] term_i [4];
  logic signed [8:0] term_q [4];
  logic [2:0]        add_step;
  logic              adding;

  for (genvar j = 0; j < 4; j++) begin : g_bank
    logic [17:0] memory [16];
    logic [3:0]  word;
    logic [17:0] tap;

    // shared by the lane's bits, so that each bit takes one LUT
    (* keep *) logic swap;
    (* keep *) logic flip_i;
    (* keep *) logic flip_q;

    always_ff @(posedge clk)
      if (sample_valid && in_index[2:1] == 2'(j))
        memory[{in_index[5:3], in_index[0]}] <= {in_i, in_q};

    assign word   = {base_word[j] + step, parity};
    assign tap    = memory[word];
    assign swap   = bank_lane[j][0];
    assign flip_i = FLIP_I[{step, bank_lane[j]}];
    assign flip_q = FLIP_Q[{step, bank_lane[j]}];

    // rails swapped and inverted for the lane's tap
    assign term_i[j] = (swap ? tap[8:0]  : tap[17:9]) ^ {9{flip_i}};
    assign term_q[j] = (swap ? tap[17:9] : tap[8:0])  ^ {9{flip_q}};
  end

  // --------------------------------------------------------------------------
  // Pair sums, cycles 1 to 8
  // --------------------------------------------------------------------------

  logic signed [9:0] pair_i [2];
  logic signed [9:0] pair_q [2];

  always_ff @(posedge clk) begin
    pair_i[0] <= 10'(term_i[0]) + 10'(term_i[1]);
    pair_i[1] <= 10'(term_i[2]) + 10'(term_i[3]);
    pair_q[0] <= 10'(term_q[0]) + 10'(term_q[1]);
    pair_q[1] <= 10'(term_q[2]) + 10'(term_q[3]);
  end

  // --------------------------------------------------------------------------
  // Accumulate, cycles 2 to 9
  // --------------------------------------------------------------------------

  logic signed [14:0] acc_i;
  logic signed [14:0] acc_q;

  always_ff @(posedge clk) begin
    add_step <= step;
    adding   <= |token[8:1];

    if (adding) begin
      acc_i <= ((add_step == 3'd0) ? START_I : acc_i) + 15'(pair_i[0]) + 15'(pair_i[1]);
      acc_q <= ((add_step == 3'd0) ? START_Q : acc_q) + 15'(pair_q[0]) + 15'(pair_q[1]);
    end
  end

  // --------------------------------------------------------------------------
  // Round to 13 bits, cycle 10
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (token[10]) begin
      cr_i <= 13'(acc_i >>> 2);
      cr_q <= 13'(acc_q >>> 2);
    end
  end

endmodule
