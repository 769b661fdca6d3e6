// ============================================================================
// acq_chan_halfband.sv : Decimate-by-two half-band stage
// ============================================================================

module acq_chan_halfband
  import acq_pkg::*;
#(
  parameter int PAIRS  = 3,
  parameter bit SHARED = 1'b0
) (
  input  logic               clk,
  input  logic               flush,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_run,
  input  logic [1:0]         in_rate,
  input  logic [47:0]        in_count,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,

  output logic               out_valid,
  output logic               out_first,
  output logic               out_run,
  output logic [1:0]         out_rate,
  output logic [47:0]        out_count,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  localparam int LENGTH     = 2 * PAIRS;
  localparam int PAIR_BITS  = $clog2(PAIRS);

  // --------------------------------------------------------------------------
  // Taps
  // --------------------------------------------------------------------------

  logic signed [17:0] taps [PAIRS];

  for (genvar k = 0; k < PAIRS; k++) begin : g_tap
    if (PAIRS == 3) begin : g_hb1
      assign taps[k] = HB1_TAPS[k];
    end else begin : g_hb2
      assign taps[k] = HB2_TAPS[k];
    end
  end

  // --------------------------------------------------------------------------
  // Polyphase write side
  // --------------------------------------------------------------------------

  // Odd inputs feed the tap pairs and even inputs only the centre tap from a
  // short register line.

  localparam int DEPTH_BITS = $clog2(LENGTH + 1);

  logic [3:0]            odd_newest;
  logic [DEPTH_BITS-1:0] odd_count;
  logic signed [15:0]    even_i [PAIRS];
  logic signed [15:0]    even_q [PAIRS];

  logic                  odd_next;
  logic                  first_pending;
  logic                  trigger;

  assign trigger = in_valid && !in_first && odd_next;

  always_ff @(posedge clk) begin
    if (in_valid && (in_first || !odd_next)) begin
      even_i[0] <= in_i;
      even_q[0] <= in_q;
      for (int k = 1; k < PAIRS; k++) begin
        even_i[k] <= in_first ? '0 : even_i[k-1];
        even_q[k] <= in_first ? '0 : even_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      odd_next      <= 1'b0;
      odd_newest    <= '0;
      odd_count     <= '0;
      first_pending <= 1'b0;
    end else if (in_valid) begin
      odd_next <= in_first || !odd_next;
      if (in_first) begin
        odd_count     <= '0;
        first_pending <= 1'b1;
      end else if (odd_next) begin
        odd_newest    <= odd_newest + 4'd1;
        first_pending <= 1'b0;
        if (odd_count != DEPTH_BITS'(LENGTH))
          odd_count <= odd_count + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Job capture
  // --------------------------------------------------------------------------

  logic signed [15:0]    centre_i;
  logic signed [15:0]    centre_q;
  logic [3:0]            job_newest;
  logic [DEPTH_BITS-1:0] job_depth;
  logic                  job_first;
  logic                  job_run;
  logic [1:0]            job_rate;
  logic [47:0]           job_count;

  always_ff @(posedge clk) begin
    if (trigger) begin
      centre_i   <= even_i[PAIRS-1];
      centre_q   <= even_q[PAIRS-1];
      job_newest <= odd_newest + 4'd1;
      job_depth  <= (odd_count == DEPTH_BITS'(LENGTH)) ? odd_count : odd_count + 1'b1;
      job_first  <= first_pending;
      job_run    <= in_run;
      job_rate   <= in_rate;
      job_count  <= in_count;
    end
  end

  // --------------------------------------------------------------------------
  // Step sequencer
  // --------------------------------------------------------------------------

  logic                 running;
  logic [PAIR_BITS-1:0] pair;
  logic                 rail;
  logic                 pair_last;

  assign pair_last = (pair == PAIR_BITS'(PAIRS - 1));

  always_ff @(posedge clk) begin
    if (flush) begin
      running <= 1'b0;
      pair    <= '0;
      rail    <= 1'b0;
    end else if (trigger) begin
      running <= 1'b1;
      pair    <= '0;
      rail    <= 1'b0;
    end else if (running) begin
      pair <= pair_last ? '0 : pair + 1'b1;
      if (pair_last) begin
        rail <= !rail;
        if (!SHARED || rail)
          running <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap pair read
  // --------------------------------------------------------------------------

  logic [3:0]         near_addr;
  logic [3:0]         far_addr;
  logic               near_ok;
  logic               far_ok;

  logic               s0_valid, s0_start, s0_last, s0_rail;
  logic [31:0]        s0_near, s0_far;
  logic signed [17:0] s0_coef;

  assign near_addr = job_newest - 4'(pair);
  assign far_addr  = job_newest - 4'(LENGTH - 1) + 4'(pair);
  assign near_ok   = DEPTH_BITS'(pair) < job_depth;
  assign far_ok    = DEPTH_BITS'(LENGTH - 1 - int'(pair)) < job_depth;

  if (PAIRS == 3) begin : g_register_line
    // Six odd words in two register chains, each read at its head so that
    // no read multiplexer is needed. The near ring holds the three newest
    // words and a spare, and turns once a step, so it is back in place with
    // the spare at the head after a job and the next word replaces it. The
    // far chain holds the three oldest and shifts once a step, taking in its
    // own middle word and at the last step the head of the near ring, so it
    // ends each job holding the far words of the next. The first odd word of
    // a run clears both in place of the depth mask.
    logic [31:0] near_ring [PAIRS+1];
    logic [31:0] far_chain [PAIRS];
    logic        clear_pending;

    always_ff @(posedge clk) begin
      if (flush || (in_valid && in_first))
        clear_pending <= 1'b1;
      else if (trigger)
        clear_pending <= 1'b0;

      if (trigger) begin
        near_ring[0] <= {in_i, in_q};
        if (clear_pending) begin
          for (int k = 1; k <= PAIRS; k++)
            near_ring[k] <= '0;
        end
      end else if (running) begin
        for (int k = 0; k < PAIRS; k++)
          near_ring[k] <= near_ring[k+1];
        near_ring[PAIRS] <= near_ring[0];
      end

      if (trigger && clear_pending) begin
        for (int k = 0; k < PAIRS; k++)
          far_chain[k] <= '0;
      end else if (running) begin
        far_chain[0] <= far_chain[1];
        far_chain[1] <= far_chain[2];
        far_chain[2] <= pair_last ? near_ring[0] : far_chain[1];
      end
    end

    always_ff @(posedge clk) begin
      s0_near <= near_ring[0];
      s0_far  <= far_chain[0];
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{near_addr, far_addr, near_ok, far_ok};
    /* verilator lint_on UNUSEDSIGNAL */

  end else if (SHARED) begin : g_rail_ram
    // One rail per word, I at even and Q at odd addresses, so each port of
    // the block RAM reads one 16-bit operand. Both ports write at a trigger,
    // when no job reads.
    (* ram_style = "block", no_rw_check *)
    logic [15:0] rail_ram [32];
    logic [4:0]  port_a_addr;
    logic [4:0]  port_b_addr;

    assign port_a_addr = trigger ? {odd_newest + 4'd1, 1'b0} : {near_addr, rail};
    assign port_b_addr = trigger ? {odd_newest + 4'd1, 1'b1} : {far_addr, rail};

    always_ff @(posedge clk) begin
      if (trigger) begin
        rail_ram[port_a_addr] <= in_i;
        rail_ram[port_b_addr] <= in_q;
      end
    end

    // Words older than the restart read as zero through the output reset.
    // The reset stays off while a port writes because it would block the
    // write, and the operand of that cycle is not used.
    always_ff @(posedge clk) begin
      if (!near_ok && !trigger)
        s0_near <= '0;
      else
        s0_near <= {rail_ram[port_a_addr], 16'd0};
      if (!far_ok && !trigger)
        s0_far <= '0;
      else
        s0_far <= {rail_ram[port_b_addr], 16'd0};
    end

  end else begin : g_block_line
    // Two read ports, so two block RAMs holding the same words
    (* ram_style = "block", no_rw_check *)
    logic [31:0] odd_ram [16];

    always_ff @(posedge clk) begin
      if (trigger)
        odd_ram[odd_newest + 4'd1] <= {in_i, in_q};
    end

    // words older than the restart read as zero through the output reset
    always_ff @(posedge clk) begin
      if (!near_ok)
        s0_near <= '0;
      else
        s0_near <= odd_ram[near_addr];
      if (!far_ok)
        s0_far <= '0;
      else
        s0_far <= odd_ram[far_addr];
    end
  end

  logic                 tail_first;
  logic                 tail_run;
  logic [1:0]           tail_rate;
  logic [47:0]          tail_count;

  always_ff @(posedge clk) begin
    s0_valid <= running && !flush;
    s0_start <= (pair == '0);
    s0_last  <= pair_last && (!SHARED || rail);
    s0_rail  <= rail;
    s0_coef  <= taps[pair];

    if (s0_valid && s0_last) begin
      tail_first <= job_first;
      tail_run   <= job_run;
      tail_rate  <= job_rate;
      tail_count <= job_count;
    end
  end

  // --------------------------------------------------------------------------
  // Pre-add, multiply, accumulate
  // --------------------------------------------------------------------------

  logic                 s1_valid, s1_start, s1_last, s1_rail;
  logic signed [16:0]   s1_pre_a, s1_pre_b;
  logic signed [17:0]   s1_coef;
  logic                 s2_valid, s2_start, s2_last, s2_rail;
  logic signed [33:0]   s2_prod_a, s2_prod_b;
  logic                 s3_done;
  logic signed [33:0]   acc_i, acc_q;
  logic signed [15:0]   sum_centre_i, sum_centre_q;

  always_ff @(posedge clk) begin
    s1_valid <= s0_valid && !flush;
    s1_start <= s0_start;
    s1_last  <= s0_last;
    s1_rail  <= s0_rail;
    s1_coef  <= s0_coef;
    s1_pre_a <= 17'($signed(s0_near[31:16])) + 17'($signed(s0_far[31:16]));
    s1_pre_b <= 17'($signed(s0_near[15:0])) + 17'($signed(s0_far[15:0]));
  end

  always_ff @(posedge clk) begin
    s2_valid  <= s1_valid && !flush;
    s2_start  <= s1_start;
    s2_last   <= s1_last;
    s2_rail   <= s1_rail;
    s2_prod_a <= s1_pre_a * s1_coef;
    s2_prod_b <= s1_pre_b * s1_coef;
  end

  // The accumulators restart from 2^16, the rounding of rnd(., 17), in the
  // cycle the result is taken. Jobs never overlap, so that cycle falls
  // before the first product of the next job.
  always_ff @(posedge clk) begin
    s3_done <= s2_valid && s2_last && !flush;
    if (s2_valid && s2_start) begin
      sum_centre_i <= centre_i;
      sum_centre_q <= centre_q;
    end
    if (flush || s3_done) begin
      acc_i <= 34'sh1_0000;
      acc_q <= 34'sh1_0000;
    end else if (s2_valid) begin
      if (SHARED) begin
        if (s2_rail)
          acc_q <= acc_q + s2_prod_a;
        else
          acc_i <= acc_i + s2_prod_a;
      end else begin
        acc_i <= acc_i + s2_prod_a;
        acc_q <= acc_q + s2_prod_b;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  // The centre tap, weight 2^16, joins the sum above bit 16. The sum stays
  // within 2^32 for both tap sets, so 18 bits hold the total.
  function automatic logic signed [15:0] sat16(input logic signed [33:0] sum,
                                               input logic signed [15:0] centre);
    logic signed [17:0] total;
    logic signed [16:0] shifted;
    total   = 18'(sum >>> 16) + 18'(centre);
    shifted = 17'(total >>> 1);
    if (shifted[16] == shifted[15])
      return shifted[15:0];
    else
      return shifted[16] ? 16'sh8000 : 16'sh7fff;
  endfunction

  always_ff @(posedge clk) begin
    out_valid <= s3_done && !flush;
    if (s3_done) begin
      out_i <= sat16(acc_i, sum_centre_i);
      out_q <= sat16(acc_q, sum_centre_q);
    end
  end

  assign out_first = tail_first;
  assign out_run   = tail_run;
  assign out_rate  = tail_rate;
  assign out_count = tail_count;

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // The odd line and job registers hold still only while jobs never overlap
  always_ff @(posedge clk) begin
    if (!flush && trigger && running)
      $error("%m: half-band job started before the previous one ended");
    if (!flush && s3_done && s2_valid)
      $error("%m: product arrived while the accumulators restart");
  end
`endif

endmodule
